#!/usr/bin/env python3
"""Writes the input margins that margins.tcl times with the lane's OCV into
the setup and hold arcs of the timing model, as tables over the slew at the
input."""

import re
import sys

TEMPLATE = "vtx_lane_input_slew"


def read_margins(path):
    margins = {}
    slews = []
    with open(path) as handle:
        for number, line in enumerate(handle, 1):
            fields = line.split()
            if len(fields) != 5 or fields[1] not in ("rise", "fall"):
                sys.exit(f"{path}:{number}: unparsed line: {line.rstrip()}")
            port, edge, slew, setup, hold = fields
            if slew not in slews:
                slews.append(slew)
            margins.setdefault((port, edge, "setup"), {})[slew] = float(setup)
            margins.setdefault((port, edge, "hold"), {})[slew] = float(hold)
    for key, values in margins.items():
        if list(values) != slews:
            sys.exit(f"{path}: {key[0]} {key[1]} has margins at {list(values)}, not at every slew {slews}")
    return slews, margins


def main():
    if len(sys.argv) != 4:
        sys.exit("usage: check_arcs.py MODEL_LIB MARGINS OUTPUT_LIB")
    model, margins_path, output = sys.argv[1:]
    slews, margins = read_margins(margins_path)
    index = ", ".join(slews)
    used = set()
    pin = None
    check = None
    key = None
    templated = False
    lines = []
    with open(model) as handle:
        for line in handle:
            if re.match(r'\s*cell\s*\("?vtx_lane"?\)', line) and not templated:
                lines += [f"  lu_table_template({TEMPLATE}) {{\n",
                          "    variable_1 : constrained_pin_transition;\n",
                          f'    index_1("{index}");\n', "  }\n"]
                templated = True
            match = re.match(r'\s*pin\("([^"]+)"\)', line)
            if match:
                pin = match.group(1)
                check = None
            match = re.match(r"\s*timing_type : (\w+)\s*;", line)
            if match:
                kind = match.group(1)
                if kind in ("setup_rising", "hold_rising"):
                    check = kind.split("_")[0]
                elif kind.startswith(("setup", "hold", "recovery", "removal")):
                    sys.exit(f"{model}: {pin} has a {kind} arc, which is not written here")
                else:
                    check = None
            match = re.match(r"(\s*)(rise|fall)_constraint\(scalar\)(.*)", line, re.S)
            if match and check:
                key = (pin, match.group(2), check)
                line = f"{match.group(1)}{match.group(2)}_constraint({TEMPLATE}){match.group(3)}"
            match = re.match(r'(\s*)values\("[-\d.eE+]+"\);', line)
            if match and key:
                if key not in margins:
                    sys.exit(f"{margins_path}: no {key[2]} margin for {key[0]} {key[1]}")
                values = ", ".join(f"{margins[key][slew]:.5f}" for slew in slews)
                line = f'{match.group(1)}index_1("{index}");\n{match.group(1)}values("{values}");\n'
                used.add(key)
                key = None
            lines.append(line)
    if not templated:
        sys.exit(f"{model}: no vtx_lane cell")
    unused = sorted(set(margins) - used)
    if unused:
        sys.exit(f"{margins_path}: {len(unused)} margins without an arc in {model}, such as {unused[0]}")
    with open(output, "w") as handle:
        handle.writelines(lines)
    print(f"{output}: {len(used)} check arcs written from {margins_path} at slews of {index} ns")


if __name__ == "__main__":
    main()
