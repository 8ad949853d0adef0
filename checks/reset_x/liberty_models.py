#!/usr/bin/env python3
# ============================================================================
# liberty_models.py : four-state cell models from Liberty functions
# ============================================================================

import argparse
import gzip
import re
import sys

INSTANCE = re.compile(r"^\s*([A-Za-z_][\w$]*)\s+(\\\S+|[A-Za-z_][\w$]*)\s*\(", re.M)
MODULE = re.compile(r"^\s*module\s+([A-Za-z_][\w$]*)", re.M)
CELL_START = re.compile(r"\bcell\s*\(\s*\"?([\w$]+)\"?\s*\)\s*\{")
KEYWORDS = {"module", "input", "output", "inout", "wire", "reg", "assign", "endmodule"}


def fail(text):
    sys.exit(f"liberty_models: {text}")


def read_text(path):
    opener = gzip.open if path.endswith(".gz") else open
    with opener(path, "rt") as handle:
        text = handle.read()
    text = re.sub(r"/\*.*?\*/", "", text, flags=re.S)
    return text.replace("\\\n", " ")


def block_end(text, start):
    """Index just past the brace that closes the one opened before start."""
    depth = 1
    index = start
    while depth:
        open_at = text.find("{", index)
        close_at = text.find("}", index)
        if close_at < 0:
            fail("unbalanced braces")
        if 0 <= open_at < close_at:
            depth += 1
            index = open_at + 1
        else:
            depth -= 1
            index = close_at + 1
    return index


def groups(text, kind):
    """Top-level groups of one kind in a cell body: (arguments, body)."""
    found = []
    pattern = re.compile(r"\b" + kind + r"\s*\(([^)]*)\)\s*\{")
    index = 0
    depth_map = depth_at(text)
    for match in pattern.finditer(text):
        if match.start() < index or depth_map(match.start()) != 0:
            continue
        end = block_end(text, match.end())
        found.append((match.group(1).replace('"', "").strip(), text[match.end():end - 1]))
        index = end
    return found


def depth_at(text):
    def depth(position):
        return text.count("{", 0, position) - text.count("}", 0, position)
    return depth


def attribute(body, name):
    """A simple attribute at the top level of a group body, or None."""
    depth = depth_at(body)
    for match in re.finditer(r"\b" + name + r"\s*:\s*(\"[^\"]*\"|[^;]*);", body):
        if depth(match.start()) == 0:
            return match.group(1).strip().strip('"').strip()
    return None


# ==========================================================================
# Boolean functions
# ==========================================================================
def verilog_expression(function, names):
    tokens = re.findall(r"[A-Za-z_]\w*|[01]|\S", function)
    output = []
    previous_ends = False
    for token in tokens:
        value = bool(re.match(r"[A-Za-z_]|[01]$", token))
        if previous_ends and (value or token in ("(", "!")):
            fail(f"implicit AND in '{function}' is not supported")
        if re.match(r"[A-Za-z_]", token):
            if token not in names:
                fail(f"'{token}' in '{function}' is not a pin or state")
            output.append(token)
        elif token in ("0", "1"):
            output.append("1'b" + token)
        elif token == "!":
            output.append("~")
        elif token in ("*", "&"):
            output.append("&")
        elif token in ("+", "|"):
            output.append("|")
        elif token in ("^", "(", ")"):
            output.append(token)
        else:
            fail(f"operator '{token}' in '{function}' is not supported")
        previous_ends = value or token == ")"
    return " ".join(output).replace("( ", "(").replace(" )", ")").replace("~ ", "~")


# ==========================================================================
# One cell
# ==========================================================================
def cell_model(name, body):
    pins = []
    functions = {}
    names = set()
    gate_roles = {}
    for pin_name, pin_body in groups(body, "pin"):
        direction = attribute(pin_body, "direction")
        if direction == "internal":
            names.add(pin_name)
            continue
        if direction not in ("input", "output"):
            fail(f"{name}: pin {pin_name} has direction {direction}")
        pins.append((pin_name, direction))
        names.add(pin_name)
        function = attribute(pin_body, "function") or attribute(pin_body, "state_function")
        if direction == "output":
            if function is None:
                fail(f"{name}: output {pin_name} has no function")
            functions[pin_name] = function
        for role in ("clock_gate_clock_pin", "clock_gate_enable_pin", "clock_gate_test_pin"):
            if attribute(pin_body, role) == "true":
                gate_roles[role] = pin_name

    lines = [f"module {name} ({', '.join(p for p, _ in pins)});"]
    for pin_name, direction in pins:
        lines.append(f"  {direction} {pin_name};")

    # flip-flops
    for arguments, ff_body in groups(body, "ff"):
        state, inverse = [a.strip() for a in arguments.split(",")]
        names.update((state, inverse))
        clock = attribute(ff_body, "clocked_on")
        next_state = attribute(ff_body, "next_state")
        clear = attribute(ff_body, "clear")
        preset = attribute(ff_body, "preset")
        both = attribute(ff_body, "clear_preset_var1") or "X"
        if clock is None or next_state is None:
            fail(f"{name}: ff group without clocked_on or next_state")
        both_value = {"L": "1'b0", "H": "1'b1"}.get(both, "1'bx")
        lines.append(f"  reg {state};")
        lines.append(f"  wire {inverse} = ~{state};")
        lines.append(f"  wire clock_ = {verilog_expression(clock, names)};")
        lines.append(f"  wire next_ = {verilog_expression(next_state, names)};")
        clear_expression = verilog_expression(clear, names) if clear else "1'b0"
        preset_expression = verilog_expression(preset, names) if preset else "1'b0"
        lines.append(f"  wire clear_ = {clear_expression};")
        lines.append(f"  wire preset_ = {preset_expression};")
        lines.append("  always @(posedge clock_ or posedge clear_ or posedge preset_) begin")
        lines.append(f"    if (clear_ === 1'b1 && preset_ === 1'b1) {state} <= {both_value};")
        lines.append(f"    else if (clear_ === 1'b1) {state} <= 1'b0;")
        lines.append(f"    else if (preset_ === 1'b1) {state} <= 1'b1;")
        lines.append(f"    else if (clear_ !== 1'b0 || preset_ !== 1'b0) {state} <= 1'bx;")
        lines.append(f"    else {state} <= next_;")
        lines.append("  end")

    # latches
    for arguments, latch_body in groups(body, "latch"):
        state, inverse = [a.strip() for a in arguments.split(",")]
        names.update((state, inverse))
        enable = attribute(latch_body, "enable")
        data = attribute(latch_body, "data_in")
        if enable is None or data is None or attribute(latch_body, "clear") or attribute(latch_body, "preset"):
            fail(f"{name}: latch group with other than enable and data_in")
        lines.append(f"  reg {state};")
        lines.append(f"  wire {inverse} = ~{state};")
        lines.append(f"  always @* if ({verilog_expression(enable, names)} === 1'b1) "
                     f"{state} = {verilog_expression(data, names)};")

    # integrated clock gate, enable latched while the clock is low
    gating = attribute(body, "clock_gating_integrated_cell")
    if gating is not None:
        if gating != "latch_posedge_precontrol" and gating != "latch_posedge":
            fail(f"{name}: clock gate of kind {gating} is not supported")
        table = re.search(r"statetable\s*\(\s*\"[^\"]*\"\s*,\s*\"(\w+)\"\s*\)", body)
        if table is None or "clock_gate_clock_pin" not in gate_roles or "clock_gate_enable_pin" not in gate_roles:
            fail(f"{name}: clock gate without its statetable or pins")
        state = table.group(1)
        names.add(state)
        enable = gate_roles["clock_gate_enable_pin"]
        if "clock_gate_test_pin" in gate_roles:
            enable = f"{enable} | {gate_roles['clock_gate_test_pin']}"
        lines.append(f"  reg {state};")
        lines.append(f"  always @* if ({gate_roles['clock_gate_clock_pin']} === 1'b0) {state} = {enable};")

    for pin_name, function in functions.items():
        lines.append(f"  assign {pin_name} = {verilog_expression(function, names)};")
    lines.append("endmodule")
    return "\n".join(lines) + "\n"


# ==========================================================================
# Cells used by the netlists
# ==========================================================================
def used_cells(netlists, skip):
    defined = set()
    used = set()
    for path in netlists:
        with open(path) as handle:
            text = handle.read()
        defined.update(MODULE.findall(text))
        used.update(match.group(1) for match in INSTANCE.finditer(text))
    return sorted(used - defined - KEYWORDS - skip)


# Models are written under the build folder at run time and never committed
def main():
    parser = argparse.ArgumentParser(description="zero-delay cell models for the cells that netlists use")
    parser.add_argument("output")
    parser.add_argument("--netlist", nargs="+", required=True)
    parser.add_argument("--liberty", nargs="+", required=True)
    parser.add_argument("--skip", nargs="*", default=[], help="modules given elsewhere, such as SRAM models")
    arguments = parser.parse_args()

    needed = used_cells(arguments.netlist, set(arguments.skip))
    models = {}
    for path in arguments.liberty:
        text = read_text(path)
        for match in CELL_START.finditer(text):
            cell = match.group(1)
            if cell in needed and cell not in models:
                models[cell] = cell_model(cell, text[match.end():block_end(text, match.end()) - 1])
    missing = [cell for cell in needed if cell not in models]
    if missing:
        fail(f"no Liberty cell for {', '.join(missing)}")
    with open(arguments.output, "w") as handle:
        handle.write("// Generated by checks/reset_x/liberty_models.py from the kit's Liberty files\n")
        handle.write("`timescale 1ns/1ps\n")
        for cell in needed:
            handle.write(models[cell])
    print(f"liberty_models: {len(needed)} cell models written to {arguments.output}")


if __name__ == "__main__":
    main()
