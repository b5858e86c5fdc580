#!/usr/bin/env python3
"""Writes the pad table of the integration notes, and the pad centres, edge
pitches and die size of doc/pads.rst, from a chip DEF. With --level naming a
chip level of its own pad ring, it writes that level's pad table instead.

Usage: tests/pad_table.py [--check] build/vtx_chip/final.def
       tests/pad_table.py [--check] --level vtx_chip3 build/vtx_chip3/place.def
"""
import argparse
import os
import re
import sys
import textwrap

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
from check_floorplan import (BOTTOM_PITCH, PAD_TABLES, PLATFORM, ROOT, box_of, pads_section, read_def,  # noqa: E402
                             read_lef, read_pad_table)

EDGE_NAMES = {"bottom": "Bottom", "left": "Left", "top": "Top", "right": "Right"}
PAD_COUNT = 53
INCLUDE = os.path.join(ROOT, "doc", "pad_table.inc")
DOCUMENT = os.path.join(ROOT, "doc", "pads.rst")
# distance from the die edge to the start of a pad row: seal ring, bond pad and corner cell
ROW_START = 320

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


def pad_list(sides):
    """The list-table of every pad with its bond pad centre, edge by edge."""
    lines = [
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
    return lines


def edge_pitches(sides):
    """The one pitch of each edge, or None where an edge has several."""
    pitches = {}
    for side in EDGE_NAMES:
        positions = [pad["along"] for pad in sides[side]]
        found = {round(b - a, 3) for a, b in zip(positions, positions[1:])}
        pitches[side] = found.pop() if len(found) == 1 else None
    return pitches


def write_level_table(level, source, sides, die, pitches):
    """The pad table of a chip level with a pad ring of its own, and its die
    size in the section of doc/pads.rst that includes it."""
    width, height = die[2] - die[0], die[3] - die[1]
    include = os.path.join(ROOT, PAD_TABLES[level])
    text = open(DOCUMENT).read()
    directive = f".. include:: {os.path.basename(include)}\n"
    if text.count(directive) != 1:
        print(f"error: {DOCUMENT} includes {os.path.basename(include)} {text.count(directive)} times, expected once")
        return 1
    section_start = text.rfind("\n\n", 0, text.rfind("\n---", 0, text.index(directive)))
    section = text[section_start:text.index(directive)]
    section, count = re.subn(r"[\d,]+ x [\d,]+ um die", f"{width:,.0f} x {height:,.0f} um die", section)
    if count != 1:
        print(f"error: {count} die sizes in the section of {DOCUMENT} that includes {os.path.basename(include)}")
        return 1

    note = (f"This table is written by ``tests/pad_table.py`` from ``{source}``. Pad positions are fixed at "
            f"the floorplan, so the placed and the final DEF give the same table. The script fails unless every "
            f"pad of the pad list above is placed on its edge, in its order and with its cell, the bottom pitch "
            f"is {BOTTOM_PITCH:g} um and the bottom row is centred on the die. The centre is that of the "
            f"70 x 70 um bond pad, measured from the die's lower left corner.")
    lines = [".. Written by tests/pad_table.py. Edit the script, not this file.", ""]
    lines += textwrap.wrap(note, 79, break_on_hyphens=False) + [""]
    lines += [
        ".. list-table:: Edge pitches",
        "   :header-rows: 1",
        "",
        "   * - Edge",
        "     - Pads",
        "     - Row length (um)",
        "     - Pitch (um)",
        "     - Order",
    ]
    for side, title in EDGE_NAMES.items():
        length = (width if side in ("bottom", "top") else height) - 2 * ROW_START
        lines += [f"   * - {title}", f"     - {len(sides[side])}", f"     - {length:,.0f}",
                  f"     - {pitches[side]:g}", f"     - {'left to right' if side in ('bottom', 'top') else 'bottom to top'}"]
    lines += [""] + pad_list(sides)
    open(include, "w").write("\n".join(lines) + "\n")
    open(DOCUMENT, "w").write(text[:section_start] + section + text[text.index(directive):])
    print(f"wrote {os.path.relpath(include, ROOT)} and the die size in {os.path.relpath(DOCUMENT, ROOT)}: "
          f"die {width:g} x {height:g} um, {sum(len(pads) for pads in sides.values())} pad centres")
    return 0


def main():
    parser = argparse.ArgumentParser(description="pad table of the integration notes and doc/pads.rst")
    parser.add_argument("def_path", metavar="DEF")
    parser.add_argument("--check", action="store_true", help="check the DEF and write nothing")
    parser.add_argument("--level", default="vtx_chip",
                        help=f"chip level; {', '.join(sorted(PAD_TABLES))} have pad tables of their own")
    args = parser.parse_args()
    if not os.path.exists(args.def_path):
        print(f"error: {args.def_path} does not exist")
        return 1
    own_table = args.level in PAD_TABLES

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
    table = read_pad_table(DOCUMENT)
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

    # A level with a pad ring of its own keeps the pad list's edges, order and
    # cells, and only its centres and pitches are written.
    pitches = edge_pitches(sides)
    if own_table:
        for edge, order, name, cell, _ in table:
            found = [pad for pad in sides[edge] if pad["name"] == name]
            if name in pads and (not found or sides[edge].index(found[0]) + 1 != order or found[0]["cell"] != cell):
                errors.append(f"pad {name} is not {cell} at position {order} of the {edge} edge")
        for side, pitch in pitches.items():
            if pitch is None:
                errors.append(f"the {side} edge has more than one pitch")
        if pitches["bottom"] is not None and pitches["bottom"] != BOTTOM_PITCH:
            errors.append(f"bottom pitch {pitches['bottom']:g} um, required {BOTTOM_PITCH:g} um")
        if sides["bottom"]:
            row_centre = (sides["bottom"][0]["along"] + sides["bottom"][-1]["along"]) / 2
            if abs(row_centre - (die[0] + die[2]) / 2) > 0.5:
                errors.append(f"bottom row centred at {row_centre:g} um, die centre {(die[0] + die[2]) / 2:g} um")

    if errors:
        for error in errors:
            print(f"error: {error}")
        print(f"pad_table: FAIL ({len(errors)} {'error' if len(errors) == 1 else 'errors'}), nothing written")
        return 1
    print(f"pad_table: {len(pads)} pads, the bottom edge's {len(bottom)} pads in the inherited bond-finger order")
    if args.check:
        return 0
    source = os.path.relpath(os.path.abspath(args.def_path), ROOT)
    if own_table:
        return write_level_table(args.level, source, sides, die, pitches)

    # pad table of the integration notes
    width, height = die[2] - die[0], die[3] - die[1]
    note = (f"This table is written by ``tests/pad_table.py`` from the chip's final database "
            f"(``{source}``, a {width:,.0f} x {height:,.0f} um die). The script fails unless every pad of the "
            "pad table is placed and the 28 bottom pads, left to right, carry the previous part's bond-finger "
            "order. The centre is that of the 70 x 70 um bond pad, measured from the die's lower left corner.")
    lines = [".. Written by tests/pad_table.py. Edit the script, not this file.", ""]
    lines += textwrap.wrap(note, 79, break_on_hyphens=False) + [""]
    lines += pad_list(sides)
    open(INCLUDE, "w").write("\n".join(lines) + "\n")

    # pad list of doc/pads.rst, whose later sections are kept as they are
    text = open(DOCUMENT).read()
    start, end = pads_section(text)
    head, rows, tail = text[:start], text[start:end], text[end:]

    def centre_of(match):
        return f"{match.group(1)}{pads[match.group(2)]['along']:g}"

    rows, count = re.subn(r"(- ``(u_pad_\w+)``\n(?:\s+- .*\n){2}\s+- )(\d+(?:\.\d+)?)", centre_of, rows)
    if count != PAD_COUNT:
        print(f"error: {count} pad rows in {DOCUMENT}, expected {PAD_COUNT}")
        return 1

    # edge pitches and die size
    head = re.sub(r"Edge pitches for the [\d,]+ x [\d,]+ um die",
                  f"Edge pitches for the {width:,.0f} x {height:,.0f} um die", head)
    for side, title in EDGE_NAMES.items():
        if pitches[side] is None:
            print(f"error: the {side} edge has more than one pitch")
            return 1
        length = (width if side in ("bottom", "top") else height) - 2 * ROW_START
        head = re.sub(rf"(\* - {title}\n\s+- \d+\n\s+- )[\d,]+(\n\s+- )\d+",
                      lambda m: f"{m.group(1)}{length:,.0f}{m.group(2)}{pitches[side]:g}", head)
    open(DOCUMENT, "w").write(head + rows + tail)
    print(f"wrote {os.path.relpath(INCLUDE, ROOT)} and {os.path.relpath(DOCUMENT, ROOT)}: "
          f"die {width:g} x {height:g} um, {len(pads)} pad centres")
    return 0


if __name__ == "__main__":
    sys.exit(main())
