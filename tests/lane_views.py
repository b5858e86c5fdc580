#!/usr/bin/env python3
"""Bounds the lane's timing views against flat timing at the lane's edge.

Every mode is timed at the slow and the fast corner twice, once with each lane
instance linked to its timing view and once flat, and the slack at every lane
pin must agree within the bound. The extracted clock edge at each lane's clock
pin must match the one the views were written with.
"""

import argparse
import csv
import os
import re
import subprocess
import sys
import time
import tomllib
from concurrent.futures import ThreadPoolExecutor
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent))
from flat_timing import (CHIP_SPEF, CONFIGURATION, FATAL, LANE_SPEF, annotation, ground_boundary_couplings,
                         lane_instances, spef_for, unexplained)

ROOT = Path(__file__).resolve().parent.parent
SESSION = ROOT / "tests" / "lane_views.tcl"

# view slack minus flat slack, in ns
MOST_PESSIMISTIC = -0.150
MOST_OPTIMISTIC = 0.020
SLEW_TOLERANCE = 0.020
# pF, between the view's and the flat total on each chip net at a lane pin
CAPACITANCE_TOLERANCE = 0.001

CLASSES = ["link inputs", "result outputs", "clk", "scan and reset"]
CHECKS = {"setup": "max", "hold": "min"}


def lane_ports(lef, netlist):
    """Signal pins of the lane's abstract, which must match its netlist."""
    ports = {}
    name = None
    for line in lef.read_text().splitlines():
        fields = line.split()
        if fields[:1] == ["PIN"] and len(fields) == 2:
            name = fields[1]
            ports[name] = {}
        elif name and fields[:1] in (["DIRECTION"], ["USE"]):
            ports[name][fields[0]] = fields[1]
        elif name and fields == ["END", name]:
            name = None
    signals = {port: entry.get("DIRECTION", "").lower() for port, entry in ports.items()
               if entry.get("USE", "SIGNAL") in ("SIGNAL", "CLOCK")}

    declared = {}
    header = re.search(r"^module vtx_lane\s*\(.*?\);(.*?)^\s*(?:wire|sg13g2_|endmodule)", netlist.read_text(), re.S | re.M)
    for direction, width, names in re.findall(r"^\s*(input|output)\s+(\[\d+:\d+\])?\s*([^;]+);",
                                              header.group(1) if header else "", re.M):
        for base in names.replace(",", " ").split():
            if width:
                high, low = map(int, width.strip("[]").split(":"))
                for bit in range(min(high, low), max(high, low) + 1):
                    declared[f"{base}[{bit}]"] = direction
            else:
                declared[base] = direction
    return signals, declared


def timed_pins(liberty):
    """Lane pins that carry a timing group in the view."""
    timed = set()
    pin = None
    for line in liberty.read_text().splitlines():
        match = re.match(r'\s*pin\s*\(\s*"?([^")]+)"?\s*\)', line)
        if match:
            pin = match.group(1)
        elif pin and re.match(r"\s*timing\s*\(", line):
            timed.add(pin)
    return timed


def expected_slew(views):
    path = views / "views_clock_slew.txt"
    if not path.exists():
        return None, path
    slews = {}
    for number, line in enumerate(path.read_text().splitlines(), 1):
        fields = line.split()
        if not fields:
            continue
        if len(fields) != 2:
            raise ValueError(f"{path}:{number}: unparsed line: {line}")
        slews[fields[0]] = float(fields[1])
    return slews, path


def parse_result(path, way):
    pins = {}
    slews = {}
    ended = False
    with open(path) as handle:
        for number, line in enumerate(handle, 1):
            fields = line.rstrip("\n").split("\t")
            try:
                if fields == ["end"]:
                    ended = True
                elif fields[0] == "pin" and len(fields) == 11:
                    lane, port, direction, loads, value, setup, setup_at, hold, hold_at, capacitance = fields[1:]
                    pins[(lane, port)] = {
                        "direction": direction, "loads": int(loads), "value": value,
                        "setup": None if setup == "-" else float(setup), "setup_at": setup_at,
                        "hold": None if hold == "-" else float(hold), "hold_at": hold_at,
                        "capacitance": None if capacitance == "-" else float(capacitance)}
                elif fields[0] == "slew" and len(fields) == 4 and way == "view":
                    slews[fields[1]] = max(float(fields[2]), float(fields[3]))
                else:
                    raise ValueError
            except ValueError:
                raise ValueError(f"{path}:{number}: unparsed line: {line.rstrip()}")
    if not ended:
        raise ValueError(f"{path}: result ends early")
    return pins, slews


def pin_class(port, direction):
    if port == "clk":
        return "clk"
    if re.match(r"(scan_|rst_n|test)", port):
        return "scan and reset"
    return "link inputs" if direction == "input" else "result outputs"


def physical_stubs(netlist, target):
    # Pad-ring fillers, corners and bond pads have no timing view, so empty
    # cells stand in for them.
    physical = {}
    for master, pins in re.findall(r"^\s*((?:bondpad_|sg13g2_Corner|sg13g2_Filler)\w*)\s+\S+\s*\((.*?)\);",
                                   netlist.read_text(), re.M | re.S):
        physical[master] = sorted(set(re.findall(r"\.(\w+)\(", pins)))
    with open(target, "w") as handle:
        handle.write("library (vtx_physical) {\n")
        for master, pins in sorted(physical.items()):
            handle.write(f"  cell ({master}) {{\n")
            for pin in pins:
                handle.write(f"    pin ({pin}) {{\n      direction : inout ;\n    }}\n")
            handle.write("  }\n")
        handle.write("}\n")


def run_session(session):
    log = session["log"]
    result = session["result"]
    result.unlink(missing_ok=True)
    started = time.time()
    command = ["sta", "-no_splash", "-no_init", "-exit", str(SESSION)]
    with open(log, "w") as handle:
        status = subprocess.run(command, stdout=handle, stderr=subprocess.STDOUT, env=session["environment"],
                                cwd=ROOT).returncode
    session["seconds"] = time.time() - started
    name = f"{session['mode']}/{session['corner']}/{session['way']}"
    text = log.read_text(errors="replace")
    if status != 0:
        return f"{name}: sta exited with {status}, see {log}"
    fatal = [line for line in text.splitlines() if any(rule.search(line) for rule in FATAL)]
    if fatal:
        return f"{name}: {fatal[0]} (and {len(fatal) - 1} more) in {log}"
    if len(annotation(text)) != 2:
        return f"{name}: no parasitic annotation report in {log}"
    left = unexplained(text)
    if left:
        return f"{name}: {len(left)} drivers without parasitics, such as {', '.join(left[:3])}"
    if not result.exists():
        return f"{name}: no result from {log}"
    try:
        session["pins"], session["slews"] = parse_result(result, session["way"])
    except ValueError as error:
        return f"{name}: {error}"
    return None


def untimed_reason(port, direction, view, flat, timed):
    if direction == "input" and flat["loads"] == 0:
        return "no load inside the lane"
    if direction == "output" and flat["loads"] == 0:
        return "no load in the chip"
    if port not in timed:
        return "no arc in the view"
    value = view["value"] if view["value"] != "-" else flat["value"]
    if value != "-":
        return f"constant {value} in this mode"
    return "no constrained path in this mode"


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--chip", default="build/vtx_chip", help="chip build folder")
    parser.add_argument("--lane", default="build/vtx_lane", help="lane build folder")
    parser.add_argument("--views", help="folder of vtx_lane_CORNER.lib and views_clock_slew.txt, "
                        "the lane folder by default")
    parser.add_argument("--chip-spef", help="chip SPEF, {corner} standing for slow or fast; "
                        "final_CORNER.spef in the chip folder by default")
    parser.add_argument("--lane-spef", help="lane SPEF, {corner} standing for slow or fast; "
                        "views_CORNER.spef in the lane folder by default")
    parser.add_argument("--config", default=str(CONFIGURATION), help="sign-off configuration of the chip level")
    parser.add_argument("--modes", nargs="+", help="modes of the chip's sign-off configuration, all by default")
    parser.add_argument("--corners", nargs="+", default=["slow", "fast"], choices=["slow", "fast"])
    parser.add_argument("--threads", type=int, default=2, help="threads of each session")
    parser.add_argument("--jobs", type=int, default=2, help="sessions at once")
    parser.add_argument("--keep-boundary-coupling", action="store_true",
                        help="read the SPEF files unchanged in the flat way, so that coupling at the lanes' "
                        "boundary nodes is lost")
    parser.add_argument("--out", default="build/own/lane_views")
    args = parser.parse_args()

    os.chdir(ROOT)
    chip = Path(args.chip)
    lane = Path(args.lane)
    views = Path(args.views) if args.views else lane
    out = Path(args.out)
    out.mkdir(parents=True, exist_ok=True)

    chip_netlist = chip / "final.v"
    lane_netlist = lane / "final.v"
    lef = lane / "vtx_lane.lef"
    configuration = Path(args.config)
    if not configuration.exists():
        print(f"FAIL missing input: {configuration}")
        return 1
    with open(configuration, "rb") as handle:
        modes = {entry["name"]: entry["sdc"] for entry in tomllib.load(handle).get("mode", [])}
    if args.modes:
        unknown = sorted(set(args.modes) - set(modes))
        if unknown:
            print(f"FAIL modes not in {configuration}: {', '.join(unknown)}")
            return 1
        modes = {name: modes[name] for name in args.modes}
    if not modes or any(len(files) != 1 for files in modes.values()):
        print(f"FAIL expected one SDC for each mode in {configuration}: {modes}")
        return 1
    needed = [chip_netlist, lane_netlist, lef, SESSION] + [Path(files[0]) for files in modes.values()]
    for corner in args.corners:
        needed += [views / f"vtx_lane_{corner}.lib", spef_for(args.chip_spef, corner, chip, CHIP_SPEF),
                   spef_for(args.lane_spef, corner, lane, LANE_SPEF)]
    missing = [str(path) for path in needed if not path.exists()]
    if missing:
        print("FAIL missing input: " + ", ".join(missing))
        return 1

    lanes = lane_instances(chip_netlist)
    if not lanes:
        print(f"FAIL no vtx_lane instance in {chip_netlist}")
        return 1
    ports, declared = lane_ports(lef, lane_netlist)
    if not ports or ports != declared:
        differ = sorted(set(ports.items()) ^ set(declared.items()))
        print(f"FAIL the lane's abstract and netlist disagree on its ports: {differ[:5]}")
        return 1
    try:
        expected, slew_file = expected_slew(views)
    except ValueError as error:
        print(f"FAIL {error}")
        return 1
    if expected is not None and any(corner not in expected for corner in args.corners):
        print(f"FAIL {slew_file} gives no slew for {', '.join(c for c in args.corners if c not in expected)}")
        return 1
    print(f"lane instances: {', '.join(lanes)}; {len(ports)} signal pins each")

    stubs = out / "physical_cells.lib"
    physical_stubs(chip_netlist, stubs)

    # The flat way reads the SPEF files with the coupling at the boundary
    # nodes grounded, as flat_timing.py does.
    spefs = {}
    for corner in args.corners:
        chip_spef = spef_for(args.chip_spef, corner, chip, CHIP_SPEF)
        lane_spef = spef_for(args.lane_spef, corner, lane, LANE_SPEF)
        spefs[("view", corner)] = (chip_spef, lane_spef)
        if args.keep_boundary_coupling:
            spefs[("flat", corner)] = (chip_spef, lane_spef)
            continue
        try:
            chip_flat = out / f"chip_{corner}.spef"
            lane_flat = out / f"lane_{corner}.spef"
            chip_count = ground_boundary_couplings(chip_spef, chip_flat, instances=lanes)
            lane_count = ground_boundary_couplings(lane_spef, lane_flat, ports=True)
        except ValueError as error:
            print(f"FAIL {error}")
            return 1
        print(f"{corner}: coupling capacitors grounded for the flat way, {chip_count} at lane pins of the chip, "
              f"{lane_count} at lane ports")
        spefs[("flat", corner)] = (chip_flat, lane_flat)

    sessions = []
    for mode, sdc_files in modes.items():
        for corner in args.corners:
            for way in ("view", "flat"):
                name = f"{mode}_{corner}_{way}"
                environment = dict(os.environ)
                environment.update({
                    "SIGNOFF_MODE": mode,
                    "VIEWS_WAY": way,
                    "VIEWS_CORNER": corner,
                    "VIEWS_SDC": sdc_files[0],
                    "VIEWS_CHIP_NETLIST": str(chip_netlist),
                    "VIEWS_CHIP_SPEF": str(spefs[(way, corner)][0]),
                    "VIEWS_LANE_NETLIST": str(lane_netlist),
                    "VIEWS_LANE_SPEF": str(spefs[(way, corner)][1]),
                    "VIEWS_LIBERTY": str(views / f"vtx_lane_{corner}.lib"),
                    "VIEWS_LANES": "\n".join(lanes),
                    "VIEWS_PORTS": "\n".join(f"{port} {direction}" for port, direction in sorted(ports.items())),
                    "VIEWS_RESULT": str(out / f"{name}.tsv"),
                    "VIEWS_THREADS": str(args.threads),
                    "VIEWS_STUBS": str(stubs),
                })
                sessions.append({"mode": mode, "corner": corner, "way": way, "environment": environment,
                                 "log": out / f"{name}.log", "result": out / f"{name}.tsv"})

    failures = []
    with ThreadPoolExecutor(max_workers=args.jobs) as pool:
        for session, failure in zip(sessions, pool.map(run_session, sessions)):
            print(f"session {session['mode']}/{session['corner']}/{session['way']}: "
                  f"{session['seconds']:.0f} s{', ' + failure if failure else ''}", flush=True)
            if failure:
                failures.append(failure)
    done = {(s["mode"], s["corner"], s["way"]): s for s in sessions if "pins" in s}

    rows = []
    untimed = {}
    mismatched = {}
    for mode in modes:
        for corner in args.corners:
            if (mode, corner, "view") not in done or (mode, corner, "flat") not in done:
                continue
            view = done[(mode, corner, "view")]["pins"]
            flat = done[(mode, corner, "flat")]["pins"]
            timed = timed_pins(views / f"vtx_lane_{corner}.lib")
            for instance in lanes:
                for port, direction in sorted(ports.items()):
                    key = (instance, port)
                    if key not in view or key not in flat:
                        failures.append(f"{mode}/{corner}: no result for {instance}/{port}")
                        continue
                    # Both ways must load the chip net at the pin alike.
                    loads = [view[key]["capacitance"], flat[key]["capacitance"]]
                    if None in loads:
                        failures.append(f"{mode}/{corner}: no net capacitance at {instance}/{port}")
                    elif abs(loads[0] - loads[1]) > CAPACITANCE_TOLERANCE:
                        mismatched.setdefault((mode, corner), []).append((abs(loads[0] - loads[1]), instance, port,
                                                                          loads[0], loads[1]))
                    if port == "clk":
                        continue
                    for check in CHECKS:
                        rows.append({"mode": mode, "corner": corner, "check": check, "lane": instance,
                                     "pin": port, "class": pin_class(port, direction),
                                     "view": view[key][check], "flat": flat[key][check],
                                     "view_at": view[key][f"{check}_at"], "flat_at": flat[key][f"{check}_at"]})
                    if all(view[key][check] is None and flat[key][check] is None for check in CHECKS):
                        reason = untimed_reason(port, direction, view[key], flat[key], timed)
                        untimed.setdefault((mode, corner, reason), []).append(f"{instance}/{port}")

                # Every path across the lane's edge is launched or captured on
                # its clock tree, so clk stands for the lane's worst pin.
                for check in CHECKS:
                    pins = [row for row in rows if row["mode"] == mode and row["corner"] == corner
                            and row["check"] == check and row["lane"] == instance and row["class"] != "clk"]
                    slacks = {}
                    for way in ("view", "flat"):
                        timed_rows = [row for row in pins if row[way] is not None]
                        slacks[way] = min(timed_rows, key=lambda row: row[way]) if timed_rows else None
                    rows.append({"mode": mode, "corner": corner, "check": check, "lane": instance, "pin": "clk",
                                 "class": "clk",
                                 "view": slacks["view"]["view"] if slacks["view"] else None,
                                 "flat": slacks["flat"]["flat"] if slacks["flat"] else None,
                                 "view_at": slacks["view"]["pin"] if slacks["view"] else "-",
                                 "flat_at": slacks["flat"]["pin"] if slacks["flat"] else "-"})

    for row in rows:
        row["difference"] = None
        if row["view"] is None and row["flat"] is None:
            row["status"] = "untimed"
        elif row["view"] is None or row["flat"] is None:
            row["status"] = "FAIL"
            row["note"] = "timed only " + ("view" if row["view"] is not None else "flat")
        else:
            row["difference"] = row["view"] - row["flat"]
            inside = MOST_PESSIMISTIC <= row["difference"] <= MOST_OPTIMISTIC
            row["status"] = "pass" if inside else "FAIL"
        # distance to the nearer end of the bound, negative outside it
        if row["difference"] is not None:
            row["margin"] = min(MOST_OPTIMISTIC - row["difference"], row["difference"] - MOST_PESSIMISTIC)
        else:
            row["margin"] = -1e9 if row["status"] == "FAIL" else None

    fields = ["mode", "corner", "check", "class", "lane", "pin", "view", "flat", "difference", "status", "note",
              "view_at", "flat_at"]
    with open(out / "lane_views.csv", "w", newline="") as handle:
        writer = csv.DictWriter(handle, fieldnames=fields, extrasaction="ignore")
        writer.writeheader()
        for row in rows:
            writer.writerow({key: ("" if row.get(key) is None else f"{row[key]:.4f}" if isinstance(row[key], float)
                                   else row[key]) for key in fields})

    print(f"\n{'mode':6} {'corner':6} {'check':6} {'class':15} {'worst pin':38} {'view':>8} {'flat':>8} "
          f"{'diff':>8}  status")
    for mode in modes:
        for corner in args.corners:
            for check in CHECKS:
                for kind in CLASSES:
                    group = [row for row in rows if row["mode"] == mode and row["corner"] == corner
                             and row["check"] == check and row["class"] == kind and row["margin"] is not None]
                    if not group:
                        print(f"{mode:6} {corner:6} {check:6} {kind:15} {'no timed pin':38}")
                        continue
                    row = min(group, key=lambda row: row["margin"])
                    failing = sum(entry["status"] == "FAIL" for entry in group)
                    if failing:
                        one_way = sum("note" in entry for entry in group)
                        where = (f"{row['lane']}/{row['pin']} {row['note']}" if "note" in row else
                                 f"{row['lane']}/{row['pin']} {row['difference']:+.3f} ns")
                        failures.append(f"{mode}/{corner} {check} {kind}: {failing} of {len(group)} pins out of "
                                        f"bound{f' ({one_way} timed one way only)' if one_way else ''}, worst {where}")
                    numbers = [f"{row[key]:.3f}" if row[key] is not None else "-" for key in ("view", "flat")]
                    difference = f"{row['difference']:+.3f}" if row["difference"] is not None else "-"
                    print(f"{mode:6} {corner:6} {check:6} {kind:15} {row['lane'] + '/' + row['pin']:38} "
                          f"{numbers[0]:>8} {numbers[1]:>8} {difference:>8}  "
                          f"{'FAIL (' + str(failing) + ' pins)' if failing else 'pass'}")
    for (mode, corner, reason), names in sorted(untimed.items()):
        print(f"untimed {mode}/{corner}: {len(names)} pins, {reason}: {compress(names)}")

    for (mode, corner), entries in sorted(mismatched.items()):
        difference, instance, port, view_load, flat_load = max(entries)
        failures.append(f"{mode}/{corner}: net capacitance at {len(entries)} lane pins differs by over "
                        f"{CAPACITANCE_TOLERANCE} pF between the ways, worst {instance}/{port} {view_load:.4f} pF "
                        f"with the view, {flat_load:.4f} pF flat")

    # clock edge at each lane's clock pin, the worst over the modes
    print()
    if expected is None:
        print(f"no {slew_file}: the views were written with an ideal clock edge, expected slew 0.000 ns")
    for corner in args.corners:
        for instance in lanes:
            seen = [done[(mode, corner, "view")]["slews"].get(instance) for mode in modes
                    if (mode, corner, "view") in done]
            seen = [slew for slew in seen if slew is not None]
            if not seen:
                failures.append(f"{corner}: no clock slew read at {instance}/clk")
                continue
            slew = max(seen)
            target = expected[corner] if expected is not None else 0.0
            good = abs(slew - target) <= SLEW_TOLERANCE
            print(f"clock slew {corner:4} {instance}/clk: {slew:.3f} ns extracted, {target:.3f} ns in the views "
                  f"{'pass' if good else 'FAIL'}")
            if not good:
                failures.append(f"{corner} clock slew at {instance}/clk: {slew:.3f} ns extracted, "
                                f"{target:.3f} ns in the views")

    for failure in failures:
        print("FAIL " + failure)
    print(f"lane views: {'FAIL' if failures else 'PASS'}, {len(failures)} failures, table in {out / 'lane_views.csv'}")
    return 1 if failures else 0


def compress(names):
    """Bus bits listed as ranges."""
    buses = {}
    single = []
    for name in names:
        match = re.match(r"(.+)\[(\d+)\]$", name)
        if match:
            buses.setdefault(match.group(1), []).append(int(match.group(2)))
        else:
            single.append(name)
    for bus, bits in buses.items():
        bits.sort()
        spans = []
        for bit in bits:
            if spans and bit == spans[-1][1] + 1:
                spans[-1][1] = bit
            else:
                spans.append([bit, bit])
        single.append(bus + "[" + ",".join(f"{a}:{b}" if a != b else str(a) for a, b in spans) + "]")
    return " ".join(single)


if __name__ == "__main__":
    sys.exit(main())
