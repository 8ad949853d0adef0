#!/usr/bin/env python3
# ============================================================================
# latency_check.py : same ring read latency in every bank
# ============================================================================

import re
import sys

LINE = re.compile(r"^LATENCY bank (\d+) \((u_bank_\w+)\) tile0 (\S+) tile1 (\S+) as line bank, "
                  r"tile0 (\S+) tile1 (\S+) as table bank$")
INSTANCES = ["u_bank_nw", "u_bank_ne", "u_bank_sw", "u_bank_se"]
COLUMNS = ["tile0 as line bank", "tile1 as line bank", "tile0 as table bank", "tile1 as table bank"]


def verdict(passed, text):
    print(f"LATENCY-CHECK {'PASS' if passed else 'FAIL'}: {text}")
    sys.exit(0 if passed else 1)


def main():
    if len(sys.argv) not in (2, 3):
        sys.exit("usage: latency_check.py LOG [LIMIT]")
    limit = int(sys.argv[2]) if len(sys.argv) == 3 else 8
    try:
        with open(sys.argv[1]) as handle:
            lines = [line.rstrip("\n") for line in handle]
    except OSError as error:
        verdict(False, f"log can't be read ({error.strerror})")

    # Per-bank lines
    banks = {}
    for line in lines:
        if not line.startswith("LATENCY "):
            continue
        match = LINE.match(line)
        if not match:
            verdict(False, f"unparsed line '{line}'")
        bank = int(match.group(1))
        if bank > 3 or match.group(2) != INSTANCES[bank]:
            verdict(False, f"bank {bank} named {match.group(2)}")
        if bank in banks:
            verdict(False, f"bank {bank} reported twice")
        banks[bank] = match.groups()[2:]
        print(line)
    missing = [str(bank) for bank in range(4) if bank not in banks]
    if missing:
        verdict(False, f"no latency line for bank {', '.join(missing)}")

    # One latency everywhere, within the limit
    figures = set()
    by_bank = []
    for bank in range(4):
        for column, value in zip(COLUMNS, banks[bank]):
            if not value.isdigit():
                verdict(False, f"bank {bank} {column} varies or is missing ({value} cycles)")
        values = sorted({int(value) for value in banks[bank]})
        figures.update(values)
        by_bank.append(f"bank {bank} {'/'.join(str(v) for v in values)}")
    if len(figures) != 1:
        verdict(False, f"banks differ ({', '.join(by_bank)} cycles)")
    latency = figures.pop()
    if latency > limit:
        verdict(False, f"every bank gives {latency} cycles, over the limit of {limit}")

    # The figures count only from a run whose other checks held
    ends = [line for line in lines if line.startswith("BENCH ")]
    if ends != ["BENCH PASS"]:
        verdict(False, f"the latency run did not end with BENCH PASS ({ends[-1] if ends else 'no verdict'})")
    verdict(True, f"every bank gives {latency} cycles for both readers, limit {limit}")


if __name__ == "__main__":
    main()
