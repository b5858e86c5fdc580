#!/usr/bin/env python3
"""Flat setup and hold timing of the chip with its lane instances read as netlists.

Every mode is timed at the slow and the fast corner, one OpenSTA session each,
and every path group must have a worst slack of at least zero.
"""

import argparse
import csv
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


def parse_result(path):
    rows = []
    ended = False
    with open(path) as handle:
        for number, line in enumerate(handle, 1):
            fields = line.rstrip("\n").split("\t")
            if fields == ["end"]:
                ended = True
            elif fields[0] == "path" and len(fields) == 7:
                check, group, slack, start, end, failing = fields[1:]
                rows.append({"check": check, "group": group, "slack": float(slack),
                             "failing": int(failing), "startpoint": start, "endpoint": end})
            elif fields[0] == "none" and len(fields) == 3:
                rows.append({"check": fields[1], "group": fields[2], "slack": None,
                             "failing": 0, "startpoint": "", "endpoint": ""})
            else:
                raise ValueError(f"{path}:{number}: unparsed line: {line.rstrip()}")
    if not ended:
        raise ValueError(f"{path}: result ends early")
    return rows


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
    parser.add_argument("--modes", nargs="+", help="modes of the chip's sign-off configuration, all by default")
    parser.add_argument("--sdc", nargs=2, action="append", default=[], metavar=("MODE", "FILE"),
                        help="SDC of a mode in place of the one in the sign-off configuration")
    parser.add_argument("--corners", nargs="+", default=["slow", "fast"], choices=["slow", "fast"])
    parser.add_argument("--threads", type=int, default=2)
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
    needed = [chip_netlist, lane_netlist, SESSION]
    needed += [spef_for(args.lane_spef, corner, lane, LANE_SPEF) for corner in args.corners]
    with open(CONFIGURATION, "rb") as handle:
        modes = {entry["name"]: entry["sdc"] for entry in tomllib.load(handle).get("mode", [])}
    for mode, sdc in args.sdc:
        if mode not in modes:
            print(f"FAIL mode {mode} of --sdc is not in {CONFIGURATION}")
            return 1
        modes[mode] = [sdc]
    if args.modes:
        unknown = sorted(set(args.modes) - set(modes))
        if unknown:
            print(f"FAIL modes not in {CONFIGURATION}: {', '.join(unknown)}")
            return 1
        modes = {name: modes[name] for name in args.modes}
    if not modes or any(len(files) != 1 for files in modes.values()):
        print(f"FAIL expected one SDC for each mode in {CONFIGURATION}: {modes}")
        return 1
    needed += [Path(files[0]) for files in modes.values()]
    if not args.synthesized_top:
        needed += [spef_for(args.chip_spef, corner, chip, CHIP_SPEF) for corner in args.corners]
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
                "FLAT_CHIP_SPEF": "" if args.synthesized_top else str(spef_for(args.chip_spef, corner, chip, CHIP_SPEF)),
                "FLAT_LANE_NETLIST": str(lane_netlist),
                "FLAT_LANE_SPEF": str(spef_for(args.lane_spef, corner, lane, LANE_SPEF)),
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

    fields = ["mode", "corner", "check", "group", "slack", "failing", "status", "startpoint", "endpoint"]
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
        print("note: synthesized chip netlist with ideal clocks, not the routed chip")
    for failure in failures:
        print("FAIL " + failure)
    print(f"flat timing: {'FAIL' if failures else 'PASS'}, table in {out / 'flat_timing.csv'}")
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
