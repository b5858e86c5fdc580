#!/usr/bin/env python3
"""Minimum metal area of a whole layout, its hardened blocks and their vias included.

The kit's rules M1.d (0.09 um2) and M2.d to M5.d (0.144 um2) on the drawn metal
(datatype 0), merged through every level of the hierarchy, as the kit's deck
defines them. Run with a Python that has the klayout module:

    $PYTHON_EXE tests/min_area.py GDS [--top CELL] [--out DIR] [--threads N]

Every polygon below its minimum is written to DIR/min_area.tsv; any one fails
the check, and so does a layout with none of the layers.
"""

import argparse
import os
import sys

try:
    import klayout.db as db
except ImportError:
    print("FAIL setup: no klayout module in this Python; run it with $PYTHON_EXE")
    sys.exit(1)

# kit rule, GDS layer, minimum area in um2
RULES = [
    ("M1.d", "Metal1", 8, 0.09),
    ("M2.d", "Metal2", 10, 0.144),
    ("M3.d", "Metal3", 30, 0.144),
    ("M4.d", "Metal4", 50, 0.144),
    ("M5.d", "Metal5", 67, 0.144),
]


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("gds")
    parser.add_argument("--top", default="vtx_chip")
    parser.add_argument("--out", default="build/own/min_area")
    parser.add_argument("--threads", type=int, default=4)
    args = parser.parse_args()

    if not os.path.isfile(args.gds):
        print(f"FAIL input: {args.gds} does not exist")
        return 1
    layout = db.Layout()
    layout.read(args.gds)
    top = layout.cell(args.top)
    if top is None:
        print(f"FAIL input: {args.gds} has no cell {args.top}")
        return 1
    os.makedirs(args.out, exist_ok=True)
    store = db.DeepShapeStore()
    store.threads = args.threads
    failures = 0
    rows = []
    for rule, name, number, limit in RULES:
        index = layout.find_layer(number, 0)
        if index is None:
            print(f"FAIL {rule}: the layout has no {name} ({number}/0)")
            failures += 1
            continue
        metal = db.Region(top.begin_shapes_rec(index), store).merged()
        count = metal.count()
        if count == 0:
            print(f"FAIL {rule}: no {name} shapes")
            failures += 1
            continue
        small = metal.with_area(0, int(round(limit / layout.dbu ** 2)), False)
        found = 0
        for polygon in small.each():
            found += 1
            box = polygon.bbox().to_dtype(layout.dbu)
            rows.append(f"{rule}\t{polygon.area() * layout.dbu ** 2:.4f}\t{box.left:.3f}\t{box.bottom:.3f}"
                        f"\t{box.right:.3f}\t{box.top:.3f}")
        verdict = "PASS" if found == 0 else "FAIL"
        print(f"{verdict} {rule}: {found} of {count} {name} polygons below {limit} um2")
        if found:
            failures += 1
    with open(os.path.join(args.out, "min_area.tsv"), "w") as handle:
        handle.write("rule\tarea_um2\tleft\tbottom\tright\ttop\n")
        for row in rows:
            handle.write(row + "\n")
    print(f"min area: {failures} of {len(RULES)} rules failed ({args.gds}, cell {args.top})")
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
