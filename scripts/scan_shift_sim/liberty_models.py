#!/usr/bin/env python3
"""Write zero-delay Verilog models of the ASAP7 cells that a netlist uses, from the kit's Liberty.

The platform carries Verilog models of its RVT cells only, while the flow places LVT and SLVT
cells. Every model written here is generated from the cell's Liberty functions, so one source
serves every threshold voltage.
"""

import argparse
import glob
import gzip
import os
import re
import sys

FLOW_HOME = os.environ.get("FLOW_HOME", "/opt/orfs/flow")
LIBERTY_DIR = os.path.join(FLOW_HOME, "platforms", "asap7", "lib", "NLDM")
PHYSICAL = re.compile(r"^(TAPCELL|FILLER|DECAP)")


def liberty_files():
    files = sorted(glob.glob(os.path.join(LIBERTY_DIR, "asap7sc7p5t_*_TT_nldm_*.lib*")))
    return [name for name in files if "_SRAM_" not in name and "FAKE" not in name]


def read_cells(path, wanted):
    """Pins, functions and state of each wanted cell in one Liberty file."""
    opener = gzip.open if path.endswith(".gz") else open
    with opener(path, "rt") as handle:
        text = handle.read()
    cells = {}
    for match in re.finditer(r"^\s*cell\s*\(\s*\"?([A-Za-z0-9_]+)\"?\s*\)\s*\{", text, re.M):
        name = match.group(1)
        if name not in wanted:
            continue
        body = block(text, match.end() - 1)
        cell = {"pins": [], "functions": {}, "ff": None, "gate": None}
        for pin in re.finditer(r"^\s*pin\s*\(\s*\"?([A-Za-z0-9_]+)\"?\s*\)\s*\{", body, re.M):
            pin_body = block(body, pin.end() - 1)
            direction = re.search(r"direction\s*:\s*\"?(\w+)", pin_body)
            if direction is None or direction.group(1) == "internal":
                continue
            cell["pins"].append((pin.group(1), direction.group(1)))
            function = re.search(r"^\s*(?:function|state_function)\s*:\s*\"([^\"]*)\"", pin_body, re.M)
            if function and direction.group(1) == "output":
                cell["functions"][pin.group(1)] = function.group(1)
        ff = re.search(r"^\s*ff\s*\(\s*\"?(\w+)\"?\s*,\s*\"?(\w+)\"?\s*\)\s*\{", body, re.M)
        if ff:
            ff_body = block(body, ff.end() - 1)
            clocked_on = re.search(r"clocked_on\s*:\s*\"([^\"]*)\"", ff_body).group(1)
            next_state = re.search(r"next_state\s*:\s*\"([^\"]*)\"", ff_body).group(1)
            cell["ff"] = (ff.group(1), ff.group(2), clocked_on, next_state)
        gate = re.search(r"clock_gating_integrated_cell\s*:\s*\"?(\w+)", body)
        if gate:
            cell["gate"] = gate.group(1)
        cells[name] = cell
    return cells


def block(text, start):
    depth = 0
    for index in range(start, len(text)):
        if text[index] == "{":
            depth += 1
        elif text[index] == "}":
            depth -= 1
            if depth == 0:
                return text[start + 1:index]
    raise ValueError("unbalanced Liberty group")


def expression(function):
    text = function.strip()
    text = re.sub(r"\s+", " ", text)
    text = text.replace("!", "~").replace("*", "&").replace("+", "|")
    text = re.sub(r"\b1\b", "1'b1", text)
    text = re.sub(r"\b0\b", "1'b0", text)
    if re.search(r"[A-Za-z0-9_)] +[~(A-Za-z]", text):
        raise ValueError("implicit AND in '%s'" % function)
    return text


def model(name, cell):
    ports = [pin for pin, direction in cell["pins"]]
    lines = ["module %s (%s);" % (name, ", ".join(ports))]
    for pin, direction in cell["pins"]:
        lines.append("  %s %s;" % (direction, pin))
    if cell["gate"] is not None:
        if cell["gate"] != "latch_posedge_precontrol":
            raise ValueError("%s: clock gate style %s" % (name, cell["gate"]))
        inputs = [pin for pin, direction in cell["pins"] if direction == "input"]
        enables = [pin for pin in inputs if pin != "CLK"]
        outputs = [pin for pin, direction in cell["pins"] if direction == "output"]
        lines.append("  reg enable_latched;")
        lines.append("  always @(CLK or %s) if (!CLK) enable_latched = %s;" % (
            " or ".join(enables), " | ".join(enables)))
        for pin in outputs:
            lines.append("  assign %s = CLK & enable_latched;" % pin)
    elif cell["ff"] is not None:
        state, state_inverse, clocked_on, next_state = cell["ff"]
        if not re.fullmatch(r"\w+", clocked_on):
            raise ValueError("%s: clocked_on '%s'" % (name, clocked_on))
        lines.append("  reg %s;" % state)
        lines.append("  wire %s = ~%s;" % (state_inverse, state))
        lines.append("  always @(posedge %s) %s <= %s;" % (clocked_on, state, expression(next_state)))
        for pin, function in cell["functions"].items():
            lines.append("  assign %s = %s;" % (pin, expression(function)))
    else:
        for pin, function in cell["functions"].items():
            lines.append("  assign %s = %s;" % (pin, expression(function)))
        missing = [pin for pin, direction in cell["pins"] if direction == "output" and pin not in cell["functions"]]
        if missing:
            raise ValueError("%s: no function for %s" % (name, ", ".join(missing)))
    lines.append("endmodule")
    return "\n".join(lines)


def masters_of(netlists):
    masters = set()
    for path in netlists:
        with open(path) as handle:
            for line in handle:
                match = re.match(r"^\s*([A-Za-z0-9]+_ASAP7_75t_(?:L|SL|R))\s", line)
                if match:
                    masters.add(match.group(1))
    return masters


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--output", required=True)
    parser.add_argument("netlists", nargs="+")
    options = parser.parse_args()

    masters = masters_of(options.netlists)
    logic = {name for name in masters if not PHYSICAL.match(name)}
    cells = {}
    for path in liberty_files():
        cells.update(read_cells(path, logic - set(cells)))
    missing = sorted(logic - set(cells))
    if missing:
        print("liberty_models: no Liberty cell for %s" % ", ".join(missing[:8]))
        return 1

    text = ["// Generated by scripts/scan_shift_sim/liberty_models.py from the ASAP7 TT Liberty files. Do not edit.",
            "`timescale 1ps/1ps"]
    for name in sorted(masters):
        if PHYSICAL.match(name):
            text.append("module %s ();\nendmodule" % name)
        else:
            try:
                text.append(model(name, cells[name]))
            except ValueError as problem:
                print("liberty_models: %s" % problem)
                return 1
    with open(options.output, "w") as handle:
        handle.write("\n\n".join(text) + "\n")
    print("liberty_models: %d cell models written to %s" % (len(masters), options.output))
    return 0


if __name__ == "__main__":
    sys.exit(main())
