#!/usr/bin/env python3
"""Insertion delay, skew and structure of the chip's core clock tree.

The tree is traced in one OpenROAD session at one corner with propagated
clocks, from a database after the tree (parasitics estimated from placement)
or after routing (an extracted SPEF). The report gives the late arrival of
every sink by region of the core, the SRAM and lane clock pins, the trunk from
the pad to the first branching points, the cells from the pad to each sink,
and the pessimism that 5% OCV leaves on a path between two regions after
common path removal.
"""

import argparse
import csv
import os
import re
import statistics
import subprocess
import sys
from pathlib import Path

ROOT = Path(__file__).resolve().parent.parent
SESSION = ROOT / "tests" / "clock_tree.tcl"

COLUMNS = ["left", "centre", "right"]
ROWS = ["lower", "upper"]

FATAL = [
    re.compile(r"^Error"),
    re.compile(r"\[ERROR"),
    re.compile(r"\[WARNING STA-\d+\].*(not found|no valid objects)", re.I),
]


def parse_result(path):
    tree = {"boxes": {}, "nodes": {}, "sinks": [], "clock": None, "blocked": None}
    ended = False
    with open(path) as handle:
        for number, line in enumerate(handle, 1):
            fields = line.rstrip("\n").split("\t")
            if fields == ["end"]:
                ended = True
            elif fields[0] == "box" and len(fields) == 6:
                tree["boxes"][fields[1]] = tuple(float(value) for value in fields[2:])
            elif fields[0] == "clock" and len(fields) == 3:
                tree["clock"] = (fields[1], float(fields[2]))
            elif fields[0] == "node" and len(fields) == 13:
                name, master, x, y, parent, edge, late, early, net, loads, length, source = fields[1:]
                tree["nodes"][name] = {"name": name, "master": master, "x": float(x), "y": float(y),
                                       "parent": None if parent == "-" else parent, "edge": edge,
                                       "late": float(late), "early": float(early), "net": net,
                                       "loads": int(loads), "length": float(length), "source": source,
                                       "children": []}
            elif fields[0] == "sink" and len(fields) == 10:
                pin, kind, master, x, y, parent, edge, late, early = fields[1:]
                tree["sinks"].append({"pin": pin, "kind": kind, "master": master, "x": float(x),
                                      "y": float(y), "parent": parent, "edge": edge,
                                      "late": float(late), "early": float(early)})
            elif fields[0] == "blocked" and len(fields) == 2:
                tree["blocked"] = int(fields[1])
            else:
                raise ValueError(f"{path}:{number}: unparsed line: {line.rstrip()}")
    if not ended:
        raise ValueError(f"{path}: result ends early")
    if set(tree["boxes"]) != {"die", "core"} or tree["clock"] is None or tree["blocked"] is None:
        raise ValueError(f"{path}: box, clock or blocked line missing")
    for node in tree["nodes"].values():
        if node["parent"] is not None:
            if node["parent"] not in tree["nodes"]:
                raise ValueError(f"{path}: parent {node['parent']} of {node['name']} not in the tree")
            tree["nodes"][node["parent"]]["children"].append(node["name"])
    for sink in tree["sinks"]:
        if sink["parent"] not in tree["nodes"]:
            raise ValueError(f"{path}: driver {sink['parent']} of {sink['pin']} not in the tree")
    return tree


def ancestors(tree, name):
    chain = []
    while name is not None:
        chain.append(name)
        name = tree["nodes"][name]["parent"]
    return chain[::-1]


def common_node(tree, names):
    common = None
    for name in names:
        chain = ancestors(tree, name)
        if common is None:
            common = chain
            continue
        length = 0
        while length < min(len(common), len(chain)) and common[length] == chain[length]:
            length += 1
        common = common[:length]
    return common[-1]


def region_of(sink, core):
    x0, y0, x1, y1 = core
    column = min(int(3 * (sink["x"] - x0) / (x1 - x0)), 2)
    row = min(int(2 * (sink["y"] - y0) / (y1 - y0)), 1)
    return f"{ROWS[max(row, 0)]} {COLUMNS[max(column, 0)]}"


def statistics_of(sinks):
    late = [sink["late"] for sink in sinks]
    spread = [sink["late"] - sink["early"] for sink in sinks]
    return {"sinks": len(sinks), "min": min(late), "mean": statistics.fmean(late), "max": max(late),
            "skew": max(late) - min(late), "spread": statistics.fmean(spread)}


def trunk(tree, start):
    """Cells from start down to the first cell that drives more than one load."""
    chain = [start]
    while True:
        node = tree["nodes"][chain[-1]]
        if node["loads"] != 1 or len(node["children"]) != 1:
            return chain
        chain.append(node["children"][0])


def print_table(title, header, rows, out_lines):
    widths = [max(len(str(row[index])) for row in [header] + rows) for index in range(len(header))]
    out_lines.append(title)
    for row in [header] + rows:
        out_lines.append("  ".join(str(value).rjust(width) if index else str(value).ljust(width)
                                   for index, (value, width) in enumerate(zip(row, widths))))
    out_lines.append("")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--db", default="build/vtx_chip/cts.odb")
    parser.add_argument("--spef", help="extracted parasitics, for a routed database")
    parser.add_argument("--estimate", default="placement", choices=["placement", "global_route"],
                        help="parasitics without a SPEF: from placement, or from the global route stored in the database")
    parser.add_argument("--corner", default="slow", choices=["slow", "fast"])
    parser.add_argument("--clock", default="clk")
    parser.add_argument("--sdc", default="constraints/func.sdc")
    parser.add_argument("--lane-build", default="build/vtx_lane")
    parser.add_argument("--threads", type=int, default=2)
    parser.add_argument("--out", default="build/clock_tree")
    args = parser.parse_args()

    os.chdir(ROOT)
    database = Path(args.db)
    spef = Path(args.spef) if args.spef else None
    lane_view = Path(args.lane_build) / f"vtx_lane_{args.corner}.lib"
    needed = [database, Path(args.sdc), lane_view, SESSION] + ([spef] if spef else [])
    missing = [str(path) for path in needed if not path.exists()]
    if missing:
        print("FAIL missing input: " + ", ".join(missing))
        return 1

    out = Path(args.out)
    out.mkdir(parents=True, exist_ok=True)
    stem = f"{database.stem}_{args.clock}_{args.corner}"
    if args.spef:
        stem += "_spef"
    result = out / f"{stem}.tsv"
    log = out / f"{stem}.log"
    result.unlink(missing_ok=True)
    environment = dict(os.environ)
    environment.update({
        "TREE_CORNER": args.corner,
        "TREE_CLOCK": args.clock,
        "TREE_DB": str(database),
        "TREE_SDC": args.sdc,
        "TREE_SPEF": str(spef) if spef else "",
        "TREE_ESTIMATE": args.estimate,
        "TREE_BLOCK_LIBS": str(lane_view),
        "TREE_RESULT": str(result),
        "TREE_THREADS": str(args.threads),
    })
    command = ["openroad", "-no_splash", "-no_init", "-exit", str(SESSION)]
    with open(log, "w") as handle:
        status = subprocess.run(command, stdout=handle, stderr=subprocess.STDOUT, env=environment).returncode
    text = log.read_text()
    fatal = [line for line in text.splitlines() if any(rule.search(line) for rule in FATAL)]
    if status != 0 or fatal or not result.exists():
        reason = fatal[0] if fatal else f"openroad exited with {status}"
        print(f"FAIL {reason}, see {log}")
        return 1
    try:
        tree = parse_result(result)
    except ValueError as error:
        print(f"FAIL {error}")
        return 1

    failures = []
    core = tree["boxes"]["core"]
    registers = [sink for sink in tree["sinks"] if sink["kind"] == "register"]
    gated = [sink for sink in registers
             if any("gcp" in tree["nodes"][name]["master"] for name in ancestors(tree, sink["parent"]))]
    gated_pins = {sink["pin"] for sink in gated}
    free = [sink for sink in registers if sink["pin"] not in gated_pins]
    srams = [sink for sink in tree["sinks"] if sink["kind"] == "sram"]
    blocks = [sink for sink in tree["sinks"] if sink["kind"] == "block"]
    if not registers:
        print(f"FAIL no register is clocked by {args.clock} from its pad, see {result}")
        return 1
    if spef is None and any(node["source"] == "routed" for node in tree["nodes"].values()):
        failures.append("routed clock nets timed without a SPEF")

    lines = []
    name, period = tree["clock"]
    parasitics = str(spef) if spef else f"estimated from {args.estimate.replace('_', ' ')}"
    lines.append(f"clock {name}, period {period:.3f} ns, {args.corner} corner, {database}, parasitics {parasitics}")
    lines.append("late arrival at the sink less the source edge, in ns; spread is late less early arrival")
    lines.append("")

    # insertion delay by region
    groups = {}
    for sink in free:
        groups.setdefault(region_of(sink, core), []).append(sink)
    region_rows = []
    csv_rows = []
    for row in ROWS[::-1]:
        for column in COLUMNS:
            region = f"{row} {column}"
            if region not in groups:
                continue
            figures = statistics_of(groups[region])
            region_rows.append([region, figures["sinks"], f"{figures['min']:.3f}", f"{figures['mean']:.3f}",
                                f"{figures['max']:.3f}", f"{figures['skew']:.3f}", f"{figures['spread']:.3f}"])
            csv_rows.append({"group": region, **figures})
    for label, members in (("gated registers", gated), ("all registers", registers),
                           ("SRAM pins", srams), ("lane pins", blocks)):
        if members:
            figures = statistics_of(members)
            region_rows.append([label, figures["sinks"], f"{figures['min']:.3f}", f"{figures['mean']:.3f}",
                                f"{figures['max']:.3f}", f"{figures['skew']:.3f}", f"{figures['spread']:.3f}"])
            csv_rows.append({"group": label, **figures})
    print_table("registers by region of the core (3 x 2), those behind clock gates apart, SRAM and lane clock pins",
                ["group", "sinks", "min", "mean", "max", "skew", "spread"], region_rows, lines)

    macro_rows = []
    for sink in sorted(srams + blocks, key=lambda item: item["pin"]):
        macro_rows.append([sink["pin"], f"{sink['x']:.0f}, {sink['y']:.0f}", f"{sink['late']:.3f}",
                           len(ancestors(tree, sink["parent"])) - 1])
    print_table("macro clock pins", ["pin", "x, y (um)", "late", "cells"], macro_rows, lines)

    # trunk from the pad
    root = next(node for node in tree["nodes"].values() if node["parent"] is None)
    chains = [trunk(tree, root["name"])]
    branch = tree["nodes"][chains[0][-1]]
    for child in branch["children"]:
        chains.append(trunk(tree, child))
    for index, chain in enumerate(chains):
        trunk_rows = []
        total = 0.0
        parent = tree["nodes"][chain[0]]["parent"]
        previous = tree["nodes"][parent] if parent else None
        for cell in chain:
            node = tree["nodes"][cell]
            step = abs(node["x"] - previous["x"]) + abs(node["y"] - previous["y"]) if previous else 0.0
            total += step
            trunk_rows.append([cell, node["master"], f"{node['x']:.0f}, {node['y']:.0f}", f"{step:.0f}",
                               f"{node['late']:.3f}", node["loads"], f"{node['length']:.0f}"])
            previous = node
        title = ("trunk from the pad to the first branching point" if index == 0
                 else f"branch {index} from there to its own first branching point")
        print_table(f"{title} ({total:.0f} um between cells, Manhattan)",
                    ["cell", "master", "x, y (um)", "from last", "late out", "loads", "net length"],
                    trunk_rows, lines)

    # cells from the pad to each sink
    depth_rows = []
    for label, members in (("registers", registers), ("SRAM pins", srams), ("lane pins", blocks)):
        if not members:
            continue
        depths = [len(ancestors(tree, sink["parent"])) - 1 for sink in members]
        histogram = ", ".join(f"{depth}: {depths.count(depth)}" for depth in sorted(set(depths)))
        depth_rows.append([label, min(depths), max(depths), histogram])
    print_table("cells between the pad and a sink (pad not counted)",
                ["sinks", "min", "max", "sinks by count of cells"], depth_rows, lines)

    masters = {}
    for node in tree["nodes"].values():
        if node["parent"] is not None:
            masters[node["master"]] = masters.get(node["master"], 0) + 1
    count_rows = [[master, count] for master, count in sorted(masters.items())]
    count_rows.append(["total", sum(masters.values())])
    print_table(f"clock cells below the pad ({tree['blocked']} loads where the clock is blocked)",
                ["master", "cells"], count_rows, lines)
    buffer_count = sum(count for master, count in masters.items() if re.match(r"sg13g2_(buf|inv)", master))

    # pessimism left by OCV on a path between two regions, after common path removal
    named = dict(groups)
    if gated:
        named["gated registers"] = gated
    if srams:
        named["SRAM pins"] = srams
    if blocks:
        named["lane pins"] = blocks
    tops = {label: common_node(tree, {sink["parent"] for sink in members}) for label, members in named.items()}
    half_spread = {label: statistics.fmean(sink["late"] - sink["early"] for sink in members) / 2
                   for label, members in named.items()}
    labels = list(named)
    ocv_rows = []
    worst = 0.0
    for first_index, first in enumerate(labels):
        for second in labels[first_index:]:
            common = common_node(tree, [tops[first], tops[second]])
            credit = tree["nodes"][common]["late"] - tree["nodes"][common]["early"]
            cost = half_spread[first] + half_spread[second] - credit
            worst = max(worst, cost)
            ocv_rows.append([first, second, common, f"{tree['nodes'][common]['late']:.3f}", f"{cost:.3f}"])
    print_table("OCV pessimism between groups: half spread of each, less the spread at the last common cell",
                ["from", "to", "last common cell", "its late out", "pessimism"], ocv_rows, lines)

    mean_register = statistics.fmean(sink["late"] for sink in registers)
    summary = (f"summary: registers {len(registers)}, insertion delay mean {mean_register:.3f} ns, "
               f"skew {max(s['late'] for s in registers) - min(s['late'] for s in registers):.3f} ns")
    if srams:
        summary += f", SRAM pins lead the register mean by {mean_register - statistics.fmean(s['late'] for s in srams):.3f} ns"
    summary += f", clock buffers and inverters {buffer_count}, worst OCV pessimism between groups {worst:.3f} ns"
    lines.append(summary)

    with open(out / f"{stem}.csv", "w", newline="") as handle:
        writer = csv.DictWriter(handle, fieldnames=["group", "sinks", "min", "mean", "max", "skew", "spread"])
        writer.writeheader()
        for row in csv_rows:
            writer.writerow({key: f"{value:.4f}" if isinstance(value, float) else value for key, value in row.items()})
    (out / f"{stem}.txt").write_text("\n".join(lines) + "\n")
    print("\n".join(lines))
    for failure in failures:
        print("FAIL " + failure)
    print(f"clock tree: {'FAIL' if failures else 'PASS'}, report in {out / (stem + '.txt')}")
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
