#!/usr/bin/env python3
# ============================================================================
# rewrite_check.py : rewrite run reaches buffered rows and passes
# ============================================================================

import re
import sys

LINE = re.compile(r"^REWRITE bank (\d+) \((u_bank_\w+)\) (\d+) writes, longest hold (\d+) cycles$")
INSTANCES = ["u_bank_nw", "u_bank_ne", "u_bank_sw", "u_bank_se"]


def verdict(passed, text):
    print(f"REWRITE-CHECK {'PASS' if passed else 'FAIL'}: {text}")
    sys.exit(0 if passed else 1)


def main():
    if len(sys.argv) != 2:
        sys.exit("usage: rewrite_check.py LOG")
    try:
        with open(sys.argv[1]) as handle:
            lines = [line.rstrip("\n") for line in handle]
    except OSError as error:
        verdict(False, f"log can't be read ({error.strerror})")

    # Testbench verdict
    errors = [line for line in lines if line.startswith("ERROR") or line.startswith("%Error")]
    ends = [line for line in lines if line.startswith("BENCH ")]
    if errors:
        verdict(False, f"{len(errors)} error lines printed ({ends[-1] if ends else 'no verdict'}), the first '{errors[0]}'")
    if ends != ["BENCH PASS"]:
        verdict(False, f"the run did not end with BENCH PASS ({ends[-1] if ends else 'no verdict'})")

    # Per-bank counts
    counts = {}
    for line in (line for line in lines if line.startswith("REWRITE ")):
        match = LINE.match(line)
        if not match or match.group(2) not in INSTANCES:
            verdict(False, f"unparsed line '{line}'")
        bank = INSTANCES.index(match.group(2))
        if int(match.group(1)) != bank or bank in counts:
            verdict(False, f"count of {match.group(2)} given twice or under bank {match.group(1)}")
        counts[bank] = (int(match.group(3)), int(match.group(4)))
        print(line)
    missing = [INSTANCES[bank] for bank in range(4) if bank not in counts]
    if missing:
        verdict(False, f"no count for {', '.join(missing)}")

    total = sum(count for count, _ in counts.values())
    if total == 0:
        verdict(False, "no ring row was written again while a line of it waited in the buffer")
    by_bank = ", ".join(f"bank {bank} {counts[bank][0]}" for bank in range(4))
    longest = max(hold for _, hold in counts.values())
    verdict(True, f"{total} rewrites ({by_bank}), longest hold {longest} cycles, BENCH PASS")


if __name__ == "__main__":
    main()
