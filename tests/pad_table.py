#!/usr/bin/env python3
"""Writes the pad table of the integration notes, and the pad centres, edge
pitches and die size of doc/pads.rst, from a chip DEF.

Usage: tests/pad_table.py [--check] build/vtx_chip/final.def
"""
import argparse
import os
import re
import sys
import textwrap

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
from check_floorplan import PLATFORM, ROOT, box_of, read_def, read_lef, read_pad_table  # noqa: E402

EDGE_NAMES = {"bottom": "Bottom", "left": "Left", "top": "Top", "right": "Right"}
PAD_COUNT = 53
INCLUDE = os.path.join(ROOT, "doc", "pad_table.inc")

# The previous part's bond-finger order of the bottom edge, left to right, as
# the requirements give it (Requirements, section Pads), with the I/O supplies
# under the kit's net names.
INHERITED_BOTTOM = (["IOVSS", "IOVDD", "rx_clk", "rx_valid"]
                    + [f"rx_data[{bit}]" for bit in range(12)]
                    + ["IOVDD", "IOVSS"]
                    + [f"tx_data[{bit}]" for bit in range(8)]
                    + ["tx_valid", "tx_clk"])

SUPPLY_OF_CELL = {"sg13g2_IOPadVdd": "VDD", "sg13g2_IOPadVss": "VSS",
                  "sg13g2_IOPadIOVdd": "IOVDD", "sg13g2_IOPadIOVss": "IOVSS"}


def read_ports(path):
    """Direction of each port, and the port that each pad or bond pad instance connects to."""
    text = open(path).read()
    directions = {}
    section = re.search(r"^PINS \d+ ;(.*?)^END PINS", text, re.S | re.M)
    if section is None:
        raise SystemExit(f"error: {path} has no PINS section")
    for name, direction, use in re.findall(r"^\s*- (\S+) \+ NET \S+.*?\+ DIRECTION (\w+)(?: \+ USE (\w+))?",
                                           section.group(1), re.M):
        directions[name.replace("\\", "")] = "supply" if use in ("POWER", "GROUND") else direction.lower()
    port_of = {}
    for title in ("SPECIALNETS", "NETS"):
        section = re.search(rf"^{title} \d+ ;(.*?)^END {title}", text, re.S | re.M)
        if section is None:
            continue
        for entry in re.split(r"^\s*- ", section.group(1), flags=re.M)[1:]:
            head = entry.split("+", 1)[0]
            pins = re.findall(r"\(\s*(\S+)\s+(\S+)\s*\)", head)
            ports = [pin for inst, pin in pins if inst == "PIN"]
            if not ports:
                continue
            for inst, pin in pins:
                inst = inst.replace("\\", "")
                if pin == "pad" and re.match(r"(IO_BOND_)?u_pad_", inst):
                    port_of.setdefault(inst.replace("IO_BOND_", ""), ports[0].replace("\\", ""))
    return directions, port_of


def main():
    parser = argparse.ArgumentParser(description="pad table of the integration notes and doc/pads.rst")
    parser.add_argument("def_path", metavar="DEF")
    parser.add_argument("--check", action="store_true", help="check the DEF and write nothing")
    args = parser.parse_args()
    if not os.path.exists(args.def_path):
        print(f"error: {args.def_path} does not exist")
        return 1

    masters = {}
    read_lef(os.path.join(PLATFORM, "lef", "sg13g2_io.lef"), masters)
    read_lef(os.path.join(ROOT, "flow", "lib", "bondpad_70x70.lef"), masters)
    die, _, components, _, _, _ = read_def(args.def_path)
    directions, port_of = read_ports(args.def_path)
    errors = []

    # edge and centre of each pad cell and its bond pad
    pads = {}
    for name, component in components.items():
        if not component[0].startswith("sg13g2_IOPad"):
            continue
        box = box_of(component, masters)
        centre = ((box[0] + box[2]) / 2, (box[1] + box[3]) / 2)
        distances = {"bottom": centre[1] - die[1], "top": die[3] - centre[1],
                     "left": centre[0] - die[0], "right": die[2] - centre[0]}
        side = min(distances, key=distances.get)
        along = centre[0] if side in ("bottom", "top") else centre[1]
        bond = components.get("IO_BOND_" + name)
        if bond is None:
            errors.append(f"pad {name} has no bond pad (IO_BOND_{name})")
            continue
        bond_box = box_of(bond, masters)
        bond_centre = ((bond_box[0] + bond_box[2]) / 2, (bond_box[1] + bond_box[3]) / 2)
        if abs((bond_centre[0] if side in ("bottom", "top") else bond_centre[1]) - along) > 0.5:
            errors.append(f"bond pad of {name} is off its pad cell's centre")
        signal = port_of.get(name) or SUPPLY_OF_CELL.get(component[0])
        if signal is None:
            errors.append(f"pad {name} ({component[0]}) connects to no port")
            continue
        direction = directions.get(signal, "supply" if component[0] in SUPPLY_OF_CELL else "")
        pads[name] = {"name": name, "cell": component[0], "side": side, "along": along, "centre": bond_centre,
                      "signal": signal, "direction": direction}

    # every pad of the pad table, and no other
    table = read_pad_table(os.path.join(ROOT, "doc", "pads.rst"))
    listed = {row[2] for row in table}
    for name in sorted(listed - set(pads)):
        errors.append(f"pad {name} of the pad table is missing from {args.def_path}")
    for name in sorted(set(pads) - listed):
        errors.append(f"pad {name} is in {args.def_path} but not in the pad table")
    if len(pads) != PAD_COUNT:
        errors.append(f"{len(pads)} pads with their bond pads in {args.def_path}, expected {PAD_COUNT}")
    unpadded = sorted(port for port, direction in directions.items()
                      if direction != "supply" and port not in {pad["signal"] for pad in pads.values()})
    if unpadded:
        errors.append(f"ports without a pad: {' '.join(unpadded)}")

    # bottom edge against the previous part's bond-finger order
    sides = {side: sorted((pad for pad in pads.values() if pad["side"] == side), key=lambda pad: pad["along"])
             for side in EDGE_NAMES}
    bottom = [pad["signal"] for pad in sides["bottom"]]
    if bottom != INHERITED_BOTTOM:
        wrong = [f"{position + 1}: {bottom[position] if position < len(bottom) else 'no pad'}"
                 f" where {INHERITED_BOTTOM[position] if position < len(INHERITED_BOTTOM) else 'no pad'} belongs"
                 for position in range(max(len(bottom), len(INHERITED_BOTTOM)))
                 if position >= len(bottom) or position >= len(INHERITED_BOTTOM)
                 or bottom[position] != INHERITED_BOTTOM[position]]
        errors.append(f"bottom edge differs from the previous part's bond-finger order ({len(bottom)} pads, "
                      f"{len(INHERITED_BOTTOM)} inherited) at position " + ", ".join(wrong[:8]))

    if errors:
        for error in errors:
            print(f"error: {error}")
        print(f"pad_table: FAIL ({len(errors)} {'error' if len(errors) == 1 else 'errors'}), nothing written")
        return 1
    print(f"pad_table: {len(pads)} pads, the bottom edge's {len(bottom)} pads in the inherited bond-finger order")
    if args.check:
        return 0

    # pad table of the integration notes
    source = os.path.relpath(os.path.abspath(args.def_path), ROOT)
    width, height = die[2] - die[0], die[3] - die[1]
    note = (f"This table is written by ``tests/pad_table.py`` from the chip's final database "
            f"(``{source}``, a {width:,.0f} x {height:,.0f} um die). The script fails unless every pad of the "
            "pad table is placed and the 28 bottom pads, left to right, carry the previous part's bond-finger "
            "order. The centre is that of the 70 x 70 um bond pad, measured from the die's lower left corner.")
    lines = [".. Written by tests/pad_table.py. Edit the script, not this file.", ""]
    lines += textwrap.wrap(note, 79, break_on_hyphens=False) + [""]
    lines += [
        ".. list-table::",
        "   :header-rows: 1",
        "",
        "   * - Pad",
        "     - Signal",
        "     - Dir",
        "     - Cell",
        "     - Edge",
        "     - Pos",
        "     - x (um)",
        "     - y (um)",
    ]
    for side, title in EDGE_NAMES.items():
        for position, pad in enumerate(sides[side], 1):
            signal = pad["signal"] if pad["direction"] == "supply" else f"``{pad['signal']}``"
            lines += [f"   * - ``{pad['name']}``", f"     - {signal}", f"     - {pad['direction']}",
                      f"     - ``{pad['cell']}``", f"     - {title.lower()}", f"     - {position}",
                      f"     - {pad['centre'][0]:g}", f"     - {pad['centre'][1]:g}"]
    open(INCLUDE, "w").write("\n".join(lines) + "\n")

    # pad list of doc/pads.rst
    path = os.path.join(ROOT, "doc", "pads.rst")
    text = open(path).read()
    head, rows = text.split("\nPads\n----", 1)

    def centre_of(match):
        return f"{match.group(1)}{pads[match.group(2)]['along']:g}"

    rows, count = re.subn(r"(- ``(u_pad_\w+)``\n(?:\s+- .*\n){2}\s+- )(\d+(?:\.\d+)?)", centre_of, rows)
    if count != PAD_COUNT:
        print(f"error: {count} pad rows in {path}, expected {PAD_COUNT}")
        return 1

    # edge pitches and die size
    head = re.sub(r"Edge pitches for the [\d,]+ x [\d,]+ um die",
                  f"Edge pitches for the {width:,.0f} x {height:,.0f} um die", head)
    for side, title in EDGE_NAMES.items():
        positions = [pad["along"] for pad in sides[side]]
        pitches = {round(b - a, 3) for a, b in zip(positions, positions[1:])}
        if len(pitches) != 1:
            print(f"error: the {side} edge has pitches {sorted(pitches)}")
            return 1
        length = (width if side in ("bottom", "top") else height) - 2 * 320
        head = re.sub(rf"(\* - {title}\n\s+- \d+\n\s+- )[\d,]+(\n\s+- )\d+",
                      lambda m: f"{m.group(1)}{length:,.0f}{m.group(2)}{pitches.pop():g}", head)
    open(path, "w").write(head + "\nPads\n----" + rows)
    print(f"wrote {os.path.relpath(INCLUDE, ROOT)} and {os.path.relpath(path, ROOT)}: "
          f"die {width:g} x {height:g} um, {len(pads)} pad centres")
    return 0


if __name__ == "__main__":
    sys.exit(main())
