#!/usr/bin/env python3
"""Writes the pad centres, edge pitches and die size of doc/pads.rst from a chip DEF.

Usage: tests/pad_table.py build/vtx_chip/final.def
"""
import os
import re
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
from check_floorplan import PLATFORM, ROOT, box_of, read_def, read_lef  # noqa: E402

EDGE_NAMES = {"bottom": "Bottom", "left": "Left", "top": "Top", "right": "Right"}


def main():
    if len(sys.argv) != 2 or not os.path.exists(sys.argv[1]):
        print("usage: tests/pad_table.py DEF (an existing file)")
        return 1
    masters = {}
    read_lef(os.path.join(PLATFORM, "lef", "sg13g2_io.lef"), masters)
    die, _, components, _, _, _ = read_def(sys.argv[1])

    # centre of each pad along its edge
    centres = {}
    sides = {side: [] for side in EDGE_NAMES}
    for name, component in components.items():
        if not component[0].startswith("sg13g2_IOPad"):
            continue
        box = box_of(component, masters)
        centre = ((box[0] + box[2]) / 2, (box[1] + box[3]) / 2)
        distances = {"bottom": centre[1] - die[1], "top": die[3] - centre[1],
                     "left": centre[0] - die[0], "right": die[2] - centre[0]}
        side = min(distances, key=distances.get)
        centres[name] = centre[0] if side in ("bottom", "top") else centre[1]
        sides[side].append(centres[name])
    if len(centres) != 53:
        print(f"error: {len(centres)} pads in {sys.argv[1]}, expected 53")
        return 1

    path = os.path.join(ROOT, "doc", "pads.rst")
    text = open(path).read()
    head, pads = text.split("\nPads\n----", 1)

    # pad list
    def centre_of(match):
        name = match.group(2)
        if name not in centres:
            raise SystemExit(f"error: {name} of the pad table is not in the layout")
        return f"{match.group(1)}{centres[name]:g}"
    pads, count = re.subn(r"(- ``(u_pad_\w+)``\n(?:\s+- .*\n){2}\s+- )(\d+(?:\.\d+)?)", centre_of, pads)
    if count != 53:
        print(f"error: {count} pad rows in {path}, expected 53")
        return 1

    # edge pitches and die size
    width, height = die[2] - die[0], die[3] - die[1]
    head = re.sub(r"Edge pitches for the [\d,]+ x [\d,]+ um die",
                  f"Edge pitches for the {width:,.0f} x {height:,.0f} um die", head)
    for side, title in EDGE_NAMES.items():
        positions = sorted(sides[side])
        pitches = {round(b - a, 3) for a, b in zip(positions, positions[1:])}
        if len(pitches) != 1:
            print(f"error: the {side} edge has pitches {sorted(pitches)}")
            return 1
        length = (width if side in ("bottom", "top") else height) - 2 * 320
        head = re.sub(rf"(\* - {title}\n\s+- \d+\n\s+- )[\d,]+(\n\s+- )\d+",
                      lambda m: f"{m.group(1)}{length:,.0f}{m.group(2)}{pitches.pop():g}", head)
    open(path, "w").write(head + "\nPads\n----" + pads)
    print(f"wrote {path}: die {width:g} x {height:g} um, 53 pad centres")
    return 0


if __name__ == "__main__":
    sys.exit(main())
