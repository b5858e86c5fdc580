#!/usr/bin/env python3
"""Flat setup and hold timing of the chip with its lane instances read as netlists.

Every mode is timed at the slow and the fast corner, one OpenSTA session each,
and every path group must have a worst slack of at least zero. The figures are
then held to sign-off's, which times the lanes by their Liberty views.
"""

import argparse
import csv
import json
import os
import re
import subprocess
import sys
import tomllib
from pathlib import Path

ROOT = Path(__file__).resolve().parent.parent
CONFIGURATION = ROOT / "signoff" / "vtx_chip.toml"
SESSION = ROOT / "tests" / "flat_timing.tcl"
MIN_SLACK_NS = 0.0

# The lanes' views may be optimistic at their edge by 0.020 ns at most, and
# flat timing may gain up to 0.150 ns where a view's arcs are pessimistic.
BELOW_SIGNOFF_NS = 0.020
ABOVE_SIGNOFF_NS = 0.150
# sign-off's reports give four decimals
SAME_GROUP_NS = 0.001

# The lane's corner SPEFs come from its view step, final.spef being nominal.
CHIP_SPEF = "final_{corner}.spef"
LANE_SPEF = "views_{corner}.spef"

# lines of the session log that stop the run
FATAL = [
    re.compile(r"^Error"),
    re.compile(r"Warning.*(not found|not connected|no name map|no valid objects|black box|unannotated|failed|"
               r"cannot|could not|unknown|illegal)", re.I),
]


def lane_instances(netlist):
    names = []
    pattern = re.compile(r"^\s*vtx_lane\s+(\\\S+|\S+)\s*\(")
    with open(netlist) as handle:
        for line in handle:
            match = pattern.match(line)
            if match:
                names.append(match.group(1).lstrip("\\"))
    return names


def spef_for(template, corner, folder, name):
    return Path(template.format(corner=corner)) if template else folder / name.format(corner=corner)


def ground_boundary_couplings(source, target, instances=(), ports=False):
    """Copies a SPEF with each coupling capacitor at a lane boundary node grounded.

    In a flat session the lane's ports and the chip's lane pins become
    hierarchical pins, and OpenSTA drops a coupling capacitor whose node on the
    net being read is such a pin. It grounds every other coupling capacitor,
    so the copy grounds these on the net's own node, as the views' sessions do.
    Boundary nodes are the lane instances' pins in the chip's SPEF, or the
    ports in the lane's. Returns the number of capacitors changed.
    """
    boundary = set()
    wanted = {name.replace("\\", "") for name in instances}
    found = set()
    section = None
    net = None
    own = set()
    changed = 0
    with open(source) as reader, open(target, "w") as writer:
        for number, line in enumerate(reader, 1):
            fields = line.split()
            first = fields[0] if fields else ""
            if section == "*CONN" and first in ("*P", "*I"):
                own.add(fields[1])
            elif re.fullmatch(r"\*[A-Z_]+", first):
                section = first
                if first == "*D_NET":
                    net = fields[1]
                    own = set()
            elif section == "*NAME_MAP" and len(fields) == 2:
                name = fields[1].replace("\\", "")
                if name in wanted:
                    boundary.add(first)
                    found.add(name)
            elif section == "*PORTS" and ports and fields:
                boundary.add(first)
            elif section == "*CAP" and len(fields) == 4:
                nodes = fields[1:3]
                if any(node in boundary or node.split(":")[0] in boundary and node.split(":")[0] != net
                       for node in nodes):
                    mine = [node for node in nodes if node in own or node.startswith(net + ":")]
                    if len(mine) != 1:
                        raise ValueError(f"{source}:{number}: no single node of net {net} in: {line.strip()}")
                    line = f"{fields[0]} {mine[0]} {fields[3]}\n"
                    changed += 1
            writer.write(line)
    if found != wanted:
        raise ValueError(f"{source}: no name map entry for {', '.join(sorted(wanted - found))}")
    if ports and not boundary:
        raise ValueError(f"{source}: no ports")
    return changed


def parse_result(path):
    rows = []
    ended = False
    with open(path) as handle:
        for number, line in enumerate(handle, 1):
            fields = line.rstrip("\n").split("\t")
            if fields == ["end"]:
                ended = True
            elif fields[0] == "path" and len(fields) == 9:
                check, group, slack, start, end, failing, lane_pin, lane_net = fields[1:]
                rows.append({"check": check, "group": group, "slack": float(slack), "failing": int(failing),
                             "startpoint": start, "endpoint": end, "lane_pin": "" if lane_pin == "-" else lane_pin,
                             "lane_net": "" if lane_net == "-" else lane_net})
            elif fields[0] == "none" and len(fields) == 3:
                rows.append({"check": fields[1], "group": fields[2], "slack": None,
                             "failing": 0, "startpoint": "", "endpoint": "", "lane_pin": "", "lane_net": ""})
            else:
                raise ValueError(f"{path}:{number}: unparsed line: {line.rstrip()}")
    if not ended:
        raise ValueError(f"{path}: result ends early")
    return rows


def signoff_corners(configuration):
    """Sign-off's corner name for slow and for fast."""
    with open(configuration, "rb") as handle:
        names = [entry["name"] for entry in tomllib.load(handle).get("corner", [])]
    corners = {}
    for corner in ("slow", "fast"):
        found = [name for name in names if name.startswith(corner + "_")]
        if len(found) != 1:
            raise ValueError(f"expected one {corner} corner in {configuration}, found {found}")
        corners[corner] = found[0]
    return corners


HEADER = re.compile(r"^(Startpoint|Endpoint|Path Group|Path Type): (.+)$")
SLACK = re.compile(r"^\s+(-?\d+\.\d+)\s+slack \((MET|VIOLATED)\)$")


def signoff_paths(path, side, lanes):
    """Paths of a report_checks report, each with its group, slack and ends."""
    paths = []
    current = None
    with open(path) as handle:
        for number, line in enumerate(handle, 1):
            line = line.rstrip("\n")
            header = HEADER.match(line)
            slack = SLACK.match(line)
            if current is None:
                if not line.strip():
                    continue
                if not header or header.group(1) != "Startpoint":
                    raise ValueError(f"{path}:{number}: expected a Startpoint line: {line.strip()}")
                current = {"startpoint": header.group(2).split(" (")[0], "lane": False}
                expected = ["Endpoint", "Path Group", "Path Type"]
            elif expected and header:
                if header.group(1) != expected[0]:
                    raise ValueError(f"{path}:{number}: expected {expected[0]}, found {header.group(1)}")
                key = {"Endpoint": "endpoint", "Path Group": "group", "Path Type": "type"}[expected.pop(0)]
                current[key] = header.group(2).split(" (")[0] if key == "endpoint" else header.group(2)
                if key == "type" and current["type"] != side:
                    raise ValueError(f"{path}:{number}: path type {current['type']} in a {side} report")
            elif expected:
                if not line.startswith(" ") or "(" not in line:
                    raise ValueError(f"{path}:{number}: unparsed line in a path header: {line.strip()}")
            elif header:
                raise ValueError(f"{path}:{number}: path without a slack line before it")
            elif slack:
                current["slack"] = float(slack.group(1))
                paths.append(current)
                current = None
            elif any(f" {lane}/" in line for lane in lanes):
                current["lane"] = True
    if current is not None:
        raise ValueError(f"{path}: ends inside a path")
    return paths


def signoff_groups(folder, side, lanes):
    """Worst slack and its path for each group that sign-off reports."""
    report = folder / ("setup.rpt" if side == "max" else "hold.rpt")
    facts = folder / "sta.tsv"
    for needed in (report, facts):
        if not needed.exists():
            raise ValueError(f"missing {needed}")
    groups = {}
    for path in signoff_paths(report, side, lanes):
        if path["group"] not in groups or path["slack"] < groups[path["group"]]["slack"]:
            groups[path["group"]] = path

    # the session's own worst slack, so that a group left out of the report shows
    worst = None
    with open(facts) as handle:
        for line in handle:
            if line.startswith("worst\t"):
                fields = line.rstrip("\n").split("\t")
                if len(fields) != 3:
                    raise ValueError(f"{facts}: unparsed line: {line.strip()}")
                if fields[1] == side:
                    worst = float(fields[2])
    if worst is None:
        raise ValueError(f"{facts}: no worst {side} slack")
    if not groups:
        raise ValueError(f"{report}: no paths")
    lowest = min(path["slack"] for path in groups.values())
    if abs(lowest - worst) > 0.00006:
        raise ValueError(f"{report}: worst path {lowest:.4f} ns, but {facts.name} gives {worst:.6f} ns")
    return groups


def compare(table, timed, figures, signoff, corner_names, lanes):
    """Rows of the comparison with sign-off, and the failures among them."""
    worst_rows = []
    group_rows = []
    failures = []
    for mode, corner in timed:
        where = f"{mode}/{corner}"
        folder = signoff / "timing" / mode / corner_names[corner]
        for check, side in (("setup", "max"), ("hold", "min")):
            rows = [row for row in table if row["mode"] == mode and row["corner"] == corner
                    and row["check"] == check]
            slacks = [row["slack"] for row in rows if row["slack"] is not None]
            flat = min(slacks) if slacks else None
            key = f"{check}_slack_{mode}_{corner_names[corner]}_ns"
            figure = figures.get(key)
            if not isinstance(figure, (int, float)) or isinstance(figure, bool):
                figure = None
            entry = {"mode": mode, "corner": corner, "check": f"{check} worst", "flat": flat, "signoff": figure,
                     "bound": f"-{BELOW_SIGNOFF_NS:.3f} .. +{ABOVE_SIGNOFF_NS:.3f}"}
            if flat is None or figure is None:
                entry["verdict"] = "FAIL"
                failures.append(f"{where} worst {check}: " + ("no flat paths" if flat is None else
                                f"no figure {key} in {signoff / 'report.json'}"))
            else:
                entry["difference"] = flat - figure
                inside = -BELOW_SIGNOFF_NS <= entry["difference"] <= ABOVE_SIGNOFF_NS
                entry["verdict"] = "pass" if inside else "FAIL"
                if not inside:
                    failures.append(f"{where} worst {check}: flat {flat:.6f} ns, sign-off {figure:.6f} ns, "
                                    f"difference {entry['difference']:+.6f} ns outside {entry['bound']} ns")
            worst_rows.append(entry)
            if not rows:
                continue

            try:
                groups = signoff_groups(folder, side, lanes)
            except (OSError, ValueError) as error:
                failures.append(f"{where} {check} groups of sign-off: {error}")
                groups = None
            for row in rows:
                reported = groups.get(row["group"]) if groups else None
                entry = {"mode": mode, "corner": corner, "check": check, "group": row["group"], "flat": row["slack"],
                         "signoff": reported["slack"] if reported else None,
                         "lane_pin": row["lane_pin"], "lane_net": row["lane_net"],
                         "signoff_lane": reported["lane"] if reported else None,
                         "bound": f"+-{SAME_GROUP_NS:.3f}"}
                if row["slack"] is None:
                    entry["verdict"] = "no paths" if groups is not None and not reported else "FAIL"
                    if reported:
                        failures.append(f"{where} {check} {row['group']}: no flat paths, "
                                        f"sign-off {reported['slack']:.4f} ns")
                elif row["lane_pin"] or row["lane_net"]:
                    entry["verdict"] = "lane"
                    if reported:
                        entry["difference"] = row["slack"] - reported["slack"]
                elif reported is None:
                    entry["verdict"] = "FAIL"
                    if groups is not None:
                        failures.append(f"{where} {check} {row['group']}: flat {row['slack']:.6f} ns, "
                                        f"no path of the group in sign-off's report")
                else:
                    entry["difference"] = row["slack"] - reported["slack"]
                    same = abs(entry["difference"]) <= SAME_GROUP_NS
                    entry["verdict"] = "pass" if same else "FAIL"
                    if not same:
                        failures.append(f"{where} {check} {row['group']}: flat {row['slack']:.6f} ns at "
                                        f"{row['endpoint']}, sign-off {reported['slack']:.4f} ns at "
                                        f"{reported['endpoint']}, difference {entry['difference']:+.4f} ns")
                group_rows.append(entry)
            for group in sorted(set(groups or {}) - {row["group"] for row in rows}):
                failures.append(f"{where} {check} {group}: sign-off's group is not a flat path group")
    return worst_rows, group_rows, failures


def number(value, digits):
    return "-" if value is None else f"{value:.{digits}f}"


def level_name(configuration):
    """The level's name at sign-off: its configuration's name key, or else the file's name."""
    with open(configuration, "rb") as handle:
        return tomllib.load(handle).get("name") or Path(configuration).stem


def signoff_comparison(table, timed, signoff, configuration, lanes, out):
    """Prints both tables of the comparison and returns its failures."""
    try:
        corner_names = signoff_corners(configuration)
        level = level_name(configuration)
        report = json.loads((signoff / "report.json").read_text())
        if report.get("top") != "vtx_chip" or not isinstance(report.get("figures"), dict):
            raise ValueError(f"{signoff / 'report.json'} holds no figures of vtx_chip")
        if report.get("name") != level:
            raise ValueError(f"{signoff / 'report.json'} is the report of {report.get('name')!r}, not of {level}")
    except (OSError, ValueError, KeyError) as error:
        return [f"sign-off comparison: {error}"]
    worst_rows, group_rows, failures = compare(table, timed, report["figures"], signoff, corner_names, lanes)

    fields = ["mode", "corner", "check", "group", "flat", "signoff", "difference", "bound", "lane_pin", "lane_net",
              "signoff_lane", "verdict"]
    with open(out / "signoff_comparison.csv", "w", newline="") as handle:
        writer = csv.DictWriter(handle, fieldnames=fields, restval="")
        writer.writeheader()
        for row in worst_rows + group_rows:
            writer.writerow({key: "" if row.get(key) is None else row.get(key, "") for key in fields})

    print()
    print(f"worst slack against sign-off ({signoff / 'report.json'})")
    print(f"{'mode':6} {'corner':6} {'check':12} {'flat ns':>10} {'sign-off ns':>12} {'difference':>11} "
          f"{'bound ns':>14}  verdict")
    for row in worst_rows:
        print(f"{row['mode']:6} {row['corner']:6} {row['check']:12} {number(row['flat'], 6):>10} "
              f"{number(row['signoff'], 6):>12} {number(row.get('difference'), 6):>11} {row['bound']:>14}  "
              f"{row['verdict']}")

    print()
    print(f"worst slack of each path group against sign-off ({signoff / 'timing'}, setup.rpt and hold.rpt)")
    print(f"{'mode':6} {'corner':6} {'check':6} {'group':13} {'flat ns':>10} {'sign-off ns':>12} {'difference':>11} "
          f"{'bound ns':>9}  {'lane':5} verdict")
    for row in group_rows:
        touches = "-" if row["flat"] is None else "pin" if row["lane_pin"] else "net" if row["lane_net"] else "no"
        print(f"{row['mode']:6} {row['corner']:6} {row['check']:6} {row['group']:13} {number(row['flat'], 6):>10} "
              f"{number(row['signoff'], 4):>12} {number(row.get('difference'), 4):>11} {row['bound']:>9}  "
              f"{touches:5} {row['verdict']}")
    print("lane: pin where the worst flat path starts, ends or runs inside a lane, net where a net of its data or "
          "clock paths also reaches a lane, and only groups with neither are held to sign-off's figure")
    for row in group_rows:
        if row["lane_pin"] or row["lane_net"]:
            reason = f"runs through {row['lane_pin']}" if row["lane_pin"] else f"shares a net with {row['lane_net']}"
            print(f"note: {row['mode']}/{row['corner']} {row['check']} {row['group']} {reason}")
    return failures


def annotation(log_text):
    found = re.findall(r"Found (\d+) (unannotated|partially unannotated) drivers", log_text)
    return {kind: int(count) for count, kind in found}


def unexplained(log_text):
    """Drivers without parasitics that are not expected to have any.

    Ports and bond pads join their pads by abutment and carry no wire, and an
    SRAM output that nothing reads has no net. Every other driver must be
    fully annotated, a net that crosses a lane's edge included.
    """
    left = []
    section = re.search(r"Found \d+ unannotated drivers\.\n(.*?)(?=^Found |\Z)", log_text, re.S | re.M)
    for line in section.group(1).splitlines() if section else []:
        name = line.strip()
        if not name or "/" not in name or name.startswith(("IO_BOND_", "u_pad_")) or re.match(r"u_core\.u_\w+\.u_mem/[AB]_DOUT", name):
            continue
        left.append(name)
    section = re.search(r"Found \d+ partially unannotated drivers\.\n(.*?)(?=^Found |^\S|\Z)", log_text, re.S | re.M)
    driver = None
    for line in section.group(1).splitlines() if section else []:
        if line.startswith("  ") and driver:
            left.append(f"{driver} to {line.strip()}")
        elif line.startswith(" ") and not line.startswith("  "):
            driver = line.strip()
    return left


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--chip", default="build/vtx_chip", help="chip build folder")
    parser.add_argument("--lane", default="build/vtx_lane", help="lane build folder")
    parser.add_argument("--synthesized-top", action="store_true",
                        help="time the chip's synthesized netlist with ideal clocks and no chip SPEF")
    parser.add_argument("--chip-netlist", help="chip netlist in place of the chip folder's")
    parser.add_argument("--chip-spef", help="chip SPEF, {corner} standing for slow or fast; "
                        "final_CORNER.spef in the chip folder by default")
    parser.add_argument("--lane-spef", help="lane SPEF, {corner} standing for slow or fast; "
                        "views_CORNER.spef in the lane folder by default")
    parser.add_argument("--config", default=str(CONFIGURATION), help="sign-off configuration of the chip level")
    parser.add_argument("--modes", nargs="+", help="modes of the chip's sign-off configuration, all by default")
    parser.add_argument("--sdc", nargs=2, action="append", default=[], metavar=("MODE", "FILE"),
                        help="SDC of a mode in place of the one in the sign-off configuration")
    parser.add_argument("--corners", nargs="+", default=["slow", "fast"], choices=["slow", "fast"])
    parser.add_argument("--threads", type=int, default=2)
    parser.add_argument("--signoff", default="build/signoff/vtx_chip",
                        help="sign-off output folder of the chip, with report.json and timing/")
    parser.add_argument("--keep-boundary-coupling", action="store_true",
                        help="read the SPEF files unchanged, so that coupling at the lanes' boundary nodes is lost")
    parser.add_argument("--out", default="build/h4/flat_timing")
    args = parser.parse_args()

    os.chdir(ROOT)
    chip = Path(args.chip)
    lane = Path(args.lane)
    out = Path(args.out)
    out.mkdir(parents=True, exist_ok=True)

    chip_netlist = chip / ("synth.v" if args.synthesized_top else "final.v")
    if args.chip_netlist:
        chip_netlist = Path(args.chip_netlist)
    lane_netlist = lane / "final.v"
    configuration = Path(args.config)
    needed = [chip_netlist, lane_netlist, SESSION]
    needed += [spef_for(args.lane_spef, corner, lane, LANE_SPEF) for corner in args.corners]
    if not configuration.exists():
        print(f"FAIL missing input: {configuration}")
        return 1
    with open(configuration, "rb") as handle:
        modes = {entry["name"]: entry["sdc"] for entry in tomllib.load(handle).get("mode", [])}
    for mode, sdc in args.sdc:
        if mode not in modes:
            print(f"FAIL mode {mode} of --sdc is not in {configuration}")
            return 1
        modes[mode] = [sdc]
    if args.modes:
        unknown = sorted(set(args.modes) - set(modes))
        if unknown:
            print(f"FAIL modes not in {configuration}: {', '.join(unknown)}")
            return 1
        modes = {name: modes[name] for name in args.modes}
    if not modes or any(len(files) != 1 for files in modes.values()):
        print(f"FAIL expected one SDC for each mode in {configuration}: {modes}")
        return 1
    needed += [Path(files[0]) for files in modes.values()]
    if not args.synthesized_top:
        needed += [spef_for(args.chip_spef, corner, chip, CHIP_SPEF) for corner in args.corners]
    signoff = Path(args.signoff)
    if not args.synthesized_top:
        needed.append(signoff / "report.json")
    missing = [str(path) for path in needed if not path.exists()]
    if missing:
        print("FAIL missing input: " + ", ".join(missing))
        return 1

    lanes = lane_instances(chip_netlist)
    if not lanes:
        print(f"FAIL no vtx_lane instance in {chip_netlist}")
        return 1
    print(f"lane instances: {', '.join(lanes)}")

    # Pad-ring fillers, corners and bond pads have no timing view, so empty
    # cells stand in for them.
    physical = {}
    for master, pins in re.findall(r"^\s*((?:bondpad_|sg13g2_Corner|sg13g2_Filler)\w*)\s+\S+\s*\((.*?)\);",
                                   chip_netlist.read_text(), re.M | re.S):
        physical[master] = sorted(set(re.findall(r"\.(\w+)\(", pins)))
    stubs = out / "physical_cells.lib"
    with open(stubs, "w") as handle:
        handle.write("library (vtx_physical) {\n")
        for master, pins in sorted(physical.items()):
            handle.write(f"  cell ({master}) {{\n")
            for pin in pins:
                handle.write(f"    pin ({pin}) {{\n      direction : inout ;\n    }}\n")
            handle.write("  }\n")
        handle.write("}\n")

    chip_spefs = {}
    lane_spefs = {}
    for corner in args.corners:
        chip_spefs[corner] = "" if args.synthesized_top else str(spef_for(args.chip_spef, corner, chip, CHIP_SPEF))
        lane_spefs[corner] = str(spef_for(args.lane_spef, corner, lane, LANE_SPEF))
        if args.keep_boundary_coupling:
            continue
        try:
            if chip_spefs[corner]:
                target = out / f"chip_{corner}.spef"
                count = ground_boundary_couplings(chip_spefs[corner], target, instances=lanes)
                print(f"{chip_spefs[corner]}: {count} coupling capacitors at lane pins grounded")
                chip_spefs[corner] = str(target)
            target = out / f"lane_{corner}.spef"
            count = ground_boundary_couplings(lane_spefs[corner], target, ports=True)
            print(f"{lane_spefs[corner]}: {count} coupling capacitors at lane ports grounded")
            lane_spefs[corner] = str(target)
        except ValueError as error:
            print(f"FAIL {error}")
            return 1

    failures = []
    table = []
    for mode, sdc_files in modes.items():
        for corner in args.corners:
            result = out / f"{mode}_{corner}.tsv"
            log = out / f"{mode}_{corner}.log"
            result.unlink(missing_ok=True)
            environment = dict(os.environ)
            environment.update({
                "SIGNOFF_MODE": mode,
                "FLAT_SDC": sdc_files[0],
                "FLAT_CORNER": corner,
                "FLAT_CHIP_NETLIST": str(chip_netlist),
                "FLAT_CHIP_SPEF": chip_spefs[corner],
                "FLAT_LANE_NETLIST": str(lane_netlist),
                "FLAT_LANE_SPEF": lane_spefs[corner],
                "FLAT_LANES": "\n".join(lanes),
                "FLAT_RESULT": str(result),
                "FLAT_THREADS": str(args.threads),
                "FLAT_STUBS": str(stubs),
            })
            command = ["sta", "-no_splash", "-no_init", "-exit", str(SESSION)]
            with open(log, "w") as handle:
                status = subprocess.run(command, stdout=handle, stderr=subprocess.STDOUT,
                                        env=environment).returncode
            text = log.read_text()
            if status != 0:
                failures.append(f"{mode}/{corner}: sta exited with {status}, see {log}")
                continue
            fatal = [line for line in text.splitlines() if any(rule.search(line) for rule in FATAL)]
            if fatal:
                failures.append(f"{mode}/{corner}: {fatal[0]} (and {len(fatal) - 1} more) in {log}")
                continue
            if not result.exists():
                failures.append(f"{mode}/{corner}: no result from {log}")
                continue
            try:
                rows = parse_result(result)
            except ValueError as error:
                failures.append(f"{mode}/{corner}: {error}")
                continue

            # every net of the chip and the lanes carries extracted wires
            counts = annotation(text)
            if len(counts) != 2:
                failures.append(f"{mode}/{corner}: no parasitic annotation report in {log}")
            elif not args.synthesized_top and unexplained(text):
                left = unexplained(text)
                failures.append(f"{mode}/{corner}: {len(left)} drivers without parasitics, such as {', '.join(left[:3])}")
            checks = {row["check"] for row in rows if row["slack"] is not None}
            if checks != {"setup", "hold"}:
                failures.append(f"{mode}/{corner}: no {' or '.join({'setup', 'hold'} - checks)} paths")

            for row in rows:
                row.update(mode=mode, corner=corner)
                if row["slack"] is None:
                    row["status"] = "no paths"
                elif row["slack"] < MIN_SLACK_NS:
                    row["status"] = "FAIL"
                    failures.append(f"{mode}/{corner} {row['check']} {row['group']}: "
                                    f"{row['slack']:.3f} ns at {row['endpoint']}, {row['failing']} failing endpoints")
                else:
                    row["status"] = "pass"
                table.append(row)

    fields = ["mode", "corner", "check", "group", "slack", "failing", "status", "startpoint", "endpoint", "lane_pin",
              "lane_net"]
    with open(out / "flat_timing.csv", "w", newline="") as handle:
        writer = csv.DictWriter(handle, fieldnames=fields)
        writer.writeheader()
        for row in table:
            writer.writerow({key: row[key] if row[key] is not None else "" for key in fields})

    print(f"{'mode':6} {'corner':6} {'check':6} {'group':13} {'slack ns':>10} {'failing':>8}  status")
    for row in table:
        if row["slack"] is None:
            continue
        slack = f"{row['slack']:.3f}"
        print(f"{row['mode']:6} {row['corner']:6} {row['check']:6} {row['group']:13} "
              f"{slack:>10} {row['failing']:>8}  {row['status']}")
    if args.synthesized_top:
        print("note: synthesized chip netlist with ideal clocks, not the routed chip, so not compared with sign-off")
    else:
        failures += signoff_comparison(table, [(mode, corner) for mode in modes for corner in args.corners],
                                       signoff, configuration, lanes, out)
    for failure in failures:
        print("FAIL " + failure)
    print(f"flat timing: {'FAIL' if failures else 'PASS'}, table in {out / 'flat_timing.csv'}")
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
