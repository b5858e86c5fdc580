#!/usr/bin/env python3
"""Writes the input margins that views.tcl times with the lane's OCV into the
setup and hold arcs of the timing model."""

import re
import sys


def read_margins(path):
    margins = {}
    with open(path) as handle:
        for number, line in enumerate(handle, 1):
            fields = line.split()
            if len(fields) != 4 or fields[1] not in ("rise", "fall"):
                sys.exit(f"{path}:{number}: unparsed line: {line.rstrip()}")
            margins[(fields[0], fields[1], "setup")] = float(fields[2])
            margins[(fields[0], fields[1], "hold")] = float(fields[3])
    return margins


def main():
    if len(sys.argv) != 4:
        sys.exit("usage: check_arcs.py MODEL_LIB MARGINS OUTPUT_LIB")
    model, margins_path, output = sys.argv[1:]
    margins = read_margins(margins_path)
    used = set()
    pin = None
    check = None
    edge_of_value = None
    lines = []
    with open(model) as handle:
        for line in handle:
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
            match = re.match(r"\s*(rise|fall)_constraint\(scalar\)", line)
            if match and check:
                edge = match.group(1)
                edge_of_value = (pin, edge, check)
            match = re.match(r'(\s*values\(")([-\d.eE+]+)("\);.*)', line, re.S)
            if match and check and edge_of_value:
                key = edge_of_value
                if key not in margins:
                    sys.exit(f"{margins_path}: no {key[2]} margin for {key[0]} {key[1]}")
                line = f"{match.group(1)}{margins[key]:.5f}{match.group(3)}"
                used.add(key)
                edge_of_value = None
            lines.append(line)
    unused = sorted(set(margins) - used)
    if unused:
        sys.exit(f"{margins_path}: {len(unused)} margins without an arc in {model}, such as {unused[0]}")
    with open(output, "w") as handle:
        handle.writelines(lines)
    print(f"{output}: {len(used)} check arcs written from {margins_path}")


if __name__ == "__main__":
    main()
