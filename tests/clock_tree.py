#!/usr/bin/env python3
"""Insertion delay, skew and structure of the chip's core clock tree.

The tree is traced in one OpenROAD session at one corner with propagated
clocks, from a database after the tree (parasitics estimated from placement)
or after routing (an extracted SPEF). The report gives the late arrival of
every sink by region of the core, the SRAM and lane clock pins, the trunk from
the pad to the first branching points, the cells from the pad to each sink,
and the pessimism that 5% OCV leaves on a path between two regions after
common path removal. Registers behind clock gates are set against the free
registers of their region, and every clock gate must take its test enable
from the scan enable. Every SRAM clock pin on the clock must arrive a set lead
ahead of the mean of the clock's registers, for the macros' input hold.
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
    tree = {"boxes": {}, "nodes": {}, "sinks": [], "clock": None, "blocked": None, "gates": {},
            "enables": [], "scan_enable": None, "sram_pins": []}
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
            elif fields[0] == "gate" and len(fields) == 9:
                name, master, x, y, parent, late, early, slack = fields[1:]
                tree["gates"][name] = {"name": name, "master": master, "x": float(x), "y": float(y),
                                       "parent": parent, "late": float(late), "early": float(early),
                                       "enable_slack": float(slack)}
            elif fields[0] == "scan_enable" and len(fields) == 3:
                tree["scan_enable"] = (fields[1], fields[2])
            elif fields[0] == "sram_pin" and len(fields) == 5:
                pin, master, net, clocks = fields[1:]
                tree["sram_pins"].append({"pin": pin, "master": master, "net": net,
                                          "clocks": [] if clocks == "-" else clocks.split(",")})
            elif fields[0] == "enable" and len(fields) == 6:
                name, master, verdict, buffers, detail = fields[1:]
                tree["enables"].append({"name": name, "master": master, "verdict": verdict,
                                        "buffers": int(buffers), "detail": detail})
            else:
                raise ValueError(f"{path}:{number}: unparsed line: {line.rstrip()}")
    if not ended:
        raise ValueError(f"{path}: result ends early")
    if (set(tree["boxes"]) != {"die", "core"} or tree["clock"] is None or tree["blocked"] is None
            or tree["scan_enable"] is None):
        raise ValueError(f"{path}: box, clock, blocked or scan_enable line missing")
    for node in tree["nodes"].values():
        if node["parent"] is not None:
            if node["parent"] not in tree["nodes"]:
                raise ValueError(f"{path}: parent {node['parent']} of {node['name']} not in the tree")
            tree["nodes"][node["parent"]]["children"].append(node["name"])
    for sink in tree["sinks"]:
        if sink["parent"] not in tree["nodes"]:
            raise ValueError(f"{path}: driver {sink['parent']} of {sink['pin']} not in the tree")
    for gate in tree["gates"].values():
        if gate["name"] not in tree["nodes"] or gate["parent"] not in tree["nodes"]:
            raise ValueError(f"{path}: clock gate {gate['name']} or its driver not in the tree")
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


def nearest_gate(tree, name, known):
    """Closest clock gate at or above the cell, None on a free branch."""
    passed = []
    found = None
    while name is not None:
        if name in known:
            found = known[name]
            break
        if "gcp" in tree["nodes"][name]["master"]:
            found = name
            break
        passed.append(name)
        name = tree["nodes"][name]["parent"]
    for cell in passed + ([name] if name is not None else []):
        known[cell] = found
    return found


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
    parser.add_argument("--scan-enable-net",
                        help="net that every clock gate's test enable must come from (default: output of u_pad_scan_en)")
    parser.add_argument("--max-gated-offset", type=float, default=0.25,
                        help="bound on |gated mean - free mean| of the registers of any region, ns")
    parser.add_argument("--max-gated-pessimism", type=float, default=0.30,
                        help="bound on the OCV pessimism between a clock gate's registers and the free ones of their region, ns")
    parser.add_argument("--worst-gates", type=int, default=5, help="clock gates listed by name, largest lead first")
    parser.add_argument("--min-sram-lead", type=float, default=0.5,
                        help="least lead of an SRAM clock pin on the mean of its clock's registers, ns")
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
        "TREE_SCAN_ENABLE_NET": args.scan_enable_net or "",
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
    behind = {}
    gate_of = {}
    for sink in registers:
        gate = nearest_gate(tree, sink["parent"], behind)
        if gate is not None:
            gate_of[sink["pin"]] = gate
    gated = [sink for sink in registers if sink["pin"] in gate_of]
    free = [sink for sink in registers if sink["pin"] not in gate_of]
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

    # SRAM clock pins against the registers of their clock
    mean_register = statistics.fmean(sink["late"] for sink in registers)
    traced = {sink["pin"]: sink for sink in srams}
    listed = {entry["pin"]: entry for entry in tree["sram_pins"]}
    if not listed:
        failures.append("no SRAM clock pin found in the design")
    sram_rows = []
    leads = {}
    for pin in sorted(set(traced) | set(listed)):
        if pin in traced:
            sink = traced[pin]
            leads[pin] = mean_register - sink["late"]
            verdict = "under" if leads[pin] < args.min_sram_lead else "ok"
            sram_rows.append([pin, sink["parent"], sink["edge"], f"{sink['late']:.3f}", f"{mean_register:.3f}",
                              f"{leads[pin]:.3f}", verdict])
            continue
        clocks = listed[pin]["clocks"]
        if args.clock in clocks:
            failures.append(f"SRAM clock pin {pin} carries {args.clock} but is not reached from its pad")
            verdict = "not traced"
        elif clocks:
            verdict = "on " + ", ".join(clocks)
        else:
            verdict = "no clock"
            if re.search(r"/[AB]_CLK$", pin):
                failures.append(f"SRAM clock pin {pin} carries no clock (net {listed[pin]['net']})")
        sram_rows.append([pin, "-", "-", "-", "-", "-", verdict])
    print_table(f"SRAM clock pins, late arrival of the rising edge at the pin against the mean of the "
                f"{len(registers)} registers of {args.clock}, lead is that mean less the pin "
                f"(least {args.min_sram_lead:.3f})",
                ["pin", "driver", "source edge", "late", "register mean", "lead", "verdict"], sram_rows, lines)
    if leads:
        worst_pin = min(leads, key=lambda pin: (round(leads[pin], 4), "BIST" in pin))
        under = [pin for pin in leads if leads[pin] < args.min_sram_lead]
        if under:
            failures.append(f"SRAM clock pin {worst_pin} leads the mean of the {args.clock} registers by "
                            f"{leads[worst_pin]:.3f} ns, under {args.min_sram_lead:.3f} ns "
                            f"({len(under)} of {len(leads)} SRAM clock pins under)")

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

    # gated registers against the free ones of their region
    gated_groups = {}
    pieces = {}
    for sink in gated:
        region = region_of(sink, core)
        gated_groups.setdefault(region, []).append(sink)
        pieces.setdefault((region, gate_of[sink["pin"]]), []).append(sink)
    offsets = {}
    offset_rows = []
    for row in ROWS[::-1]:
        for column in COLUMNS:
            region = f"{row} {column}"
            if region not in groups and region not in gated_groups:
                continue
            cells = [region]
            for members in (groups.get(region, []), gated_groups.get(region, [])):
                if members:
                    figures = statistics_of(members)
                    cells += [figures["sinks"], f"{figures['mean']:.3f}", f"{figures['skew']:.3f}",
                              f"{figures['spread']:.3f}"]
                else:
                    cells += [0, "-", "-", "-"]
            if region in groups and region in gated_groups:
                offsets[region] = (statistics.fmean(sink["late"] for sink in gated_groups[region])
                                   - statistics.fmean(sink["late"] for sink in groups[region]))
                cells.append(f"{offsets[region]:+.3f}")
            else:
                cells.append("-")
                if region in gated_groups:
                    failures.append(f"{region}: {len(gated_groups[region])} gated registers and no free one "
                                    f"to compare them with")
            offset_rows.append(cells)
    print_table(f"gated registers against free ones by region, offset is gated mean less free mean "
                f"(bound {args.max_gated_offset:.3f})",
                ["region", "free", "mean", "skew", "spread", "gated", "mean", "skew", "spread", "offset"],
                offset_rows, lines)
    for region, offset in offsets.items():
        if abs(offset) > args.max_gated_offset:
            free_mean = statistics.fmean(sink["late"] for sink in groups[region])
            shifts = {gate: statistics.fmean(sink["late"] for sink in members) - free_mean
                      for (place, gate), members in pieces.items() if place == region}
            farthest = max(shifts, key=lambda gate: shifts[gate] if offset > 0 else -shifts[gate])
            failures.append(f"gated registers of {region} are {offset:+.3f} ns from the free ones, "
                            f"over the bound of {args.max_gated_offset:.3f} ns (farthest clock gate {farthest}, "
                            f"{shifts[farthest]:+.3f} ns)")

    # clock gates: arrival at CLK and lead on their own registers
    members_of = {}
    for sink in gated:
        members_of.setdefault(gate_of[sink["pin"]], []).append(sink)
    unknown = sorted(set(members_of) - set(tree["gates"]))
    if unknown:
        failures.append(f"clock gate {unknown[0]} has registers but no CLK arrival")
    gate_table = []
    for gate_name, gate in sorted(tree["gates"].items()):
        members = members_of.get(gate_name, [])
        mean = statistics.fmean(sink["late"] for sink in members) if members else None
        gate_table.append({"gate": gate_name, "master": gate["master"], "x": gate["x"], "y": gate["y"],
                           "region": region_of(gate, core), "registers": len(members),
                           "clk_late": gate["late"], "clk_early": gate["early"], "register_mean": mean,
                           "lead": None if mean is None else mean - gate["late"],
                           "enable_slack": gate["enable_slack"]})
    led = [entry for entry in gate_table if entry["lead"] is not None]
    if gate_table:
        spread_rows = []
        for label, values in (("CLK arrival", [entry["clk_late"] for entry in gate_table]),
                              ("lead", [entry["lead"] for entry in led]),
                              ("enable setup slack", [entry["enable_slack"] for entry in gate_table])):
            if values:
                spread_rows.append([label, len(values), f"{min(values):.3f}", f"{statistics.fmean(values):.3f}",
                                    f"{max(values):.3f}"])
        print_table("clock gates on the tree, late arrival at CLK and lead (mean of the gate's registers less its CLK)",
                    ["figure", "gates", "min", "mean", "max"], spread_rows, lines)
        worst_rows = []
        for entry in sorted(led, key=lambda item: -item["lead"])[:args.worst_gates]:
            worst_rows.append([entry["gate"], f"{entry['x']:.0f}, {entry['y']:.0f}", entry["region"],
                               entry["registers"], f"{entry['clk_late']:.3f}", f"{entry['register_mean']:.3f}",
                               f"{entry['lead']:.3f}"])
        print_table(f"clock gates with the largest lead ({len(worst_rows)} of {len(led)})",
                    ["gate", "x, y (um)", "region", "registers", "CLK", "registers' mean", "lead"],
                    worst_rows, lines)
        slack_rows = [[entry["gate"], entry["region"], entry["registers"], f"{entry['lead']:.3f}"
                       if entry["lead"] is not None else "-", f"{entry['enable_slack']:.3f}"]
                      for entry in sorted(gate_table, key=lambda item: item["enable_slack"])[:args.worst_gates]]
        print_table(f"clock gates with the least enable setup slack ({len(slack_rows)} of {len(gate_table)})",
                    ["gate", "region", "registers", "lead", "slack"], slack_rows, lines)
        idle = [entry["gate"] for entry in gate_table if entry["lead"] is None]
        if idle:
            lines.append(f"clock gates with no register of their own ({len(idle)}): " + ", ".join(idle[:10])
                         + (", ..." if len(idle) > 10 else ""))
            lines.append("")
    else:
        lines.append("no clock gate on the tree")
        lines.append("")

    # pessimism between a gate's registers and the free registers of their region
    free_tops = {region: common_node(tree, {sink["parent"] for sink in members}) for region, members in groups.items()}
    free_half = {region: statistics.fmean(sink["late"] - sink["early"] for sink in members) / 2
                 for region, members in groups.items()}
    worst_gated = {}
    over = {}
    for (region, gate), members in pieces.items():
        if region not in groups:
            continue
        common = common_node(tree, [gate, free_tops[region]])
        credit = tree["nodes"][common]["late"] - tree["nodes"][common]["early"]
        cost = statistics.fmean(sink["late"] - sink["early"] for sink in members) / 2 + free_half[region] - credit
        if cost > args.max_gated_pessimism:
            over[region] = over.get(region, 0) + 1
        if region not in worst_gated or cost > worst_gated[region]["cost"]:
            worst_gated[region] = {"cost": cost, "gate": gate, "registers": len(members), "common": common}
    pessimism_rows = []
    for row in ROWS[::-1]:
        for column in COLUMNS:
            region = f"{row} {column}"
            if region not in worst_gated:
                continue
            entry = worst_gated[region]
            gates = len({gate for (place, gate) in pieces if place == region})
            pessimism_rows.append([region, gates, entry["gate"], entry["registers"], entry["common"],
                                   f"{tree['nodes'][entry['common']]['late']:.3f}", f"{entry['cost']:.3f}"])
            if entry["cost"] > args.max_gated_pessimism:
                failures.append(f"gated-to-free pessimism in {region} is {entry['cost']:.3f} ns at clock gate "
                                f"{entry['gate']} ({over[region]} of {gates} gates of the region over the bound "
                                f"of {args.max_gated_pessimism:.3f} ns)")
    if pessimism_rows:
        print_table(f"OCV pessimism between a clock gate's registers and the free registers of their region, "
                    f"worst gate (bound {args.max_gated_pessimism:.3f})",
                    ["region", "gates", "worst gate", "its registers", "last common cell", "its late out",
                     "pessimism"], pessimism_rows, lines)
    worst_pessimism = max((entry["cost"] for entry in worst_gated.values()), default=None)

    # test enable of every clock gate in the design
    source, found_as = tree["scan_enable"]
    enable_rows = []
    for master in sorted({entry["master"] for entry in tree["enables"]}):
        entries = [entry for entry in tree["enables"] if entry["master"] == master]
        enabled = [entry for entry in entries if entry["verdict"] == "enabled"]
        depths = [entry["buffers"] for entry in enabled]
        enable_rows.append([master, len(entries), sum(entry["name"] in tree["gates"] for entry in entries),
                            len(enabled), f"{min(depths)} to {max(depths)}" if depths else "-"])
    enable_rows.append(["total", len(tree["enables"]), sum(entry["name"] in tree["gates"] for entry in tree["enables"]),
                        sum(entry["verdict"] == "enabled" for entry in tree["enables"]), ""])
    print_table(f"clock gates in the design, test enable SCE driven through buffers from {source} ({found_as})",
                ["master", "gates", f"on {tree['clock'][0]}", "test-enabled", "buffers"], enable_rows, lines)
    disabled = [entry for entry in tree["enables"] if entry["verdict"] != "enabled"]
    for entry in disabled[:10]:
        where = "" if entry["detail"] == "-" else f" ({entry['detail']})"
        failures.append(f"clock gate {entry['name']} ({entry['master']}) is not test-enabled: "
                        f"{entry['verdict']}{where}")
    if len(disabled) > 10:
        failures.append(f"{len(disabled) - 10} more clock gates are not test-enabled")

    summary = (f"summary: registers {len(registers)}, insertion delay mean {mean_register:.3f} ns, "
               f"skew {max(s['late'] for s in registers) - min(s['late'] for s in registers):.3f} ns")
    if srams:
        summary += f", SRAM pins lead the register mean by {mean_register - statistics.fmean(s['late'] for s in srams):.3f} ns"
        summary += f" (least {leads[worst_pin]:.3f} ns, {worst_pin})"
    summary += f", clock buffers and inverters {buffer_count}, worst OCV pessimism between groups {worst:.3f} ns"
    summary += (f", clock gates {len(tree['enables'])} ({len(tree['enables']) - len(disabled)} test-enabled), "
                f"gated registers {len(gated)}")
    if offsets:
        largest = max(offsets, key=lambda region: abs(offsets[region]))
        summary += f", largest gated offset {offsets[largest]:+.3f} ns ({largest})"
    if led:
        summary += f", largest gate lead {max(entry['lead'] for entry in led):.3f} ns"
    if worst_pessimism is not None:
        summary += f", worst gated-to-free pessimism {worst_pessimism:.3f} ns"
    lines.append(summary)

    with open(out / f"{stem}.csv", "w", newline="") as handle:
        writer = csv.DictWriter(handle, fieldnames=["group", "sinks", "min", "mean", "max", "skew", "spread"])
        writer.writeheader()
        for row in csv_rows:
            writer.writerow({key: f"{value:.4f}" if isinstance(value, float) else value for key, value in row.items()})
    with open(out / f"{stem}_gates.csv", "w", newline="") as handle:
        writer = csv.DictWriter(handle, fieldnames=["gate", "master", "x", "y", "region", "registers", "clk_late",
                                                    "clk_early", "register_mean", "lead", "enable_slack"])
        writer.writeheader()
        for entry in gate_table:
            writer.writerow({key: "" if value is None else f"{value:.4f}" if isinstance(value, float) else value
                             for key, value in entry.items()})
    with open(out / f"{stem}_sram.csv", "w", newline="") as handle:
        writer = csv.writer(handle)
        writer.writerow(["pin", "late", "register_mean", "lead"])
        for pin in sorted(leads):
            writer.writerow([pin, f"{traced[pin]['late']:.4f}", f"{mean_register:.4f}", f"{leads[pin]:.4f}"])
    (out / f"{stem}.txt").write_text("\n".join(lines) + "\n")
    print("\n".join(lines))
    for failure in failures:
        print("FAIL " + failure)
    print(f"clock tree: {'FAIL' if failures else 'PASS'}, report in {out / (stem + '.txt')}")
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
