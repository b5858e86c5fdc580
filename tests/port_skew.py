#!/usr/bin/env python3
"""Insertion delay and skew of the port registers of a routed level, by clock and port group.

Each mode of the level's sign-off configuration is timed at the slow and the
fast corner with propagated clocks, one OpenROAD session each. Every port
register's late clock arrival must lie within the allowance of the mean of its
clock's port registers: the larger of a share of the clock period and a fixed
margin, which are wider for a layout with macros.
"""

import argparse
import csv
import os
import re
import statistics
import subprocess
import sys
import tomllib
from pathlib import Path

ROOT = Path(__file__).resolve().parent.parent
SESSION = ROOT / "tests" / "port_skew.tcl"

# allowance around the mean: share of the period and floor in ns
ALLOWANCE = {"macros": (0.03, 0.5), "cells": (0.02, 0.3)}

FATAL = [
    re.compile(r"^Error"),
    re.compile(r"\[ERROR"),
    re.compile(r"\[WARNING STA-\d+\].*(not found|no valid objects)", re.I),
]


def load_toml(path):
    with open(path, "rb") as handle:
        return tomllib.load(handle)


def clock_period(limits, clock, mode):
    # the first entry that matches binds, as in the limits file
    for entry in limits.get("timing", {}).get("clock", []):
        if entry["name"] not in (clock, "*"):
            continue
        if "modes" in entry and mode not in entry["modes"]:
            continue
        if "period_ns" in entry:
            return entry["period_ns"]
    return None


def port_group(port):
    return re.sub(r"\[\d+\]$", "", port)


def parse_result(path):
    registers = []
    areas = {}
    ended = False
    with open(path) as handle:
        for number, line in enumerate(handle, 1):
            fields = line.rstrip("\n").split("\t")
            if fields == ["end"]:
                ended = True
            elif fields[0] == "register" and len(fields) == 7:
                port, direction, register, clock, early, late = fields[1:]
                registers.append({"port": port, "direction": direction, "register": register,
                                  "clock": clock, "early": float(early), "late": float(late)})
            elif fields[0] == "area" and len(fields) == 3:
                areas[fields[1]] = float(fields[2])
            else:
                raise ValueError(f"{path}:{number}: unparsed line: {line.rstrip()}")
    if not ended:
        raise ValueError(f"{path}: result ends early")
    if set(areas) != {"core", "cells", "macros", "fill"}:
        raise ValueError(f"{path}: area lines missing")
    return registers, areas


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--design", default="vtx_chip", choices=["vtx_chip", "vtx_lane"])
    parser.add_argument("--config", help="sign-off configuration of the level, signoff/DESIGN.toml by default; "
                        "its limits are the file it includes")
    parser.add_argument("--db", help="database, the level's final.odb by default")
    parser.add_argument("--spef", help="parasitics, the level's final.spef by default; 'none' estimates from placement")
    parser.add_argument("--modes", nargs="+", help="modes of the configuration, all by default")
    parser.add_argument("--corners", nargs="+", default=["slow", "fast"], choices=["slow", "fast"])
    parser.add_argument("--threads", type=int, default=2)
    parser.add_argument("--out", default="build/h4/port_skew")
    args = parser.parse_args()

    os.chdir(ROOT)
    build = Path("build") / args.design
    database = Path(args.db) if args.db else build / "final.odb"
    spef = None if args.spef == "none" else Path(args.spef) if args.spef else build / "final.spef"
    configuration = Path(args.config) if args.config else Path("signoff") / f"{args.design}.toml"
    if not configuration.exists():
        print(f"FAIL missing input: {configuration}")
        return 1
    limits_file = load_toml(configuration).get("include")
    if not isinstance(limits_file, str):
        print(f"FAIL {configuration} does not include exactly one limits file: {limits_file!r}")
        return 1
    limits_file = Path(limits_file)
    block_libs = {}
    if args.design == "vtx_chip":
        block_libs = {corner: Path("build/vtx_lane") / f"vtx_lane_{corner}.lib" for corner in args.corners}

    needed = [database, configuration, limits_file, SESSION] + ([spef] if spef else [])
    needed += list(block_libs.values()) if block_libs else []
    missing = [str(path) for path in needed if not path.exists()]
    if missing:
        print("FAIL missing input: " + ", ".join(missing))
        return 1

    limits = load_toml(limits_file)
    modes = {entry["name"]: entry["sdc"] for entry in load_toml(configuration).get("mode", [])}
    if args.modes:
        unknown = set(args.modes) - set(modes)
        if unknown:
            print(f"FAIL modes not in {configuration}: {', '.join(sorted(unknown))}")
            return 1
        modes = {name: modes[name] for name in args.modes}
    if not modes:
        print(f"FAIL no mode in {configuration}")
        return 1

    out = Path(args.out)
    out.mkdir(parents=True, exist_ok=True)
    failures = []
    rows = []
    areas = None
    for mode, sdc_files in modes.items():
        if len(sdc_files) != 1:
            failures.append(f"{mode}: expected one SDC, found {sdc_files}")
            continue
        for corner in args.corners:
            stem = f"{args.design}_{mode}_{corner}"
            result = out / f"{stem}.tsv"
            log = out / f"{stem}.log"
            result.unlink(missing_ok=True)
            environment = dict(os.environ)
            environment.update({
                "SIGNOFF_MODE": mode,
                "SKEW_CORNER": corner,
                "SKEW_DB": str(database),
                "SKEW_SDC": sdc_files[0],
                "SKEW_SPEF": str(spef) if spef else "",
                "SKEW_BLOCK_LIBS": str(block_libs[corner]) if block_libs else "",
                "SKEW_RESULT": str(result),
                "SKEW_THREADS": str(args.threads),
            })
            command = ["openroad", "-no_splash", "-no_init", "-exit", str(SESSION)]
            with open(log, "w") as handle:
                status = subprocess.run(command, stdout=handle, stderr=subprocess.STDOUT,
                                        env=environment).returncode
            text = log.read_text()
            fatal = [line for line in text.splitlines() if any(rule.search(line) for rule in FATAL)]
            if status != 0 or fatal or not result.exists():
                reason = fatal[0] if fatal else f"openroad exited with {status}"
                failures.append(f"{mode}/{corner}: {reason}, see {log}")
                continue
            try:
                registers, areas = parse_result(result)
            except ValueError as error:
                failures.append(f"{mode}/{corner}: {error}")
                continue
            if not registers:
                failures.append(f"{mode}/{corner}: no port registers found")
                continue
            share, floor = ALLOWANCE["macros" if areas["macros"] > 0 else "cells"]

            unclocked = sorted({entry["register"] for entry in registers if entry["clock"] == "none"})
            if unclocked:
                print(f"{mode}/{corner}: {len(unclocked)} port registers see no clock, "
                      f"for example {unclocked[0]}")

            clocks = sorted({entry["clock"] for entry in registers if entry["clock"] != "none"})
            for clock in clocks:
                period = clock_period(limits, clock, mode)
                if period is None:
                    failures.append(f"{mode}/{corner}: no period for clock {clock} in {limits_file}")
                    continue
                allowance = max(share * period, floor)
                members = [entry for entry in registers if entry["clock"] == clock]
                mean = statistics.fmean(entry["late"] for entry in members)
                groups = {}
                for entry in members:
                    groups.setdefault(port_group(entry["port"]), {})[entry["register"]] = entry["late"]
                for group, arrivals in sorted(groups.items()):
                    values = list(arrivals.values())
                    deviation = max(abs(value - mean) for value in values)
                    status = "pass" if deviation <= allowance else "FAIL"
                    row = {"mode": mode, "corner": corner, "clock": clock, "group": group,
                           "registers": len(values), "min": min(values),
                           "mean": statistics.fmean(values), "max": max(values),
                           "skew": max(values) - min(values), "clock_mean": mean,
                           "deviation": deviation, "allowance": allowance, "status": status}
                    rows.append(row)
                    if status == "FAIL":
                        worst = max(arrivals, key=lambda name: abs(arrivals[name] - mean))
                        failures.append(f"{mode}/{corner} {clock} {group}: {worst} at "
                                        f"{arrivals[worst]:.3f} ns, {deviation:.3f} ns from the mean "
                                        f"{mean:.3f} ns, allowance {allowance:.3f} ns")

    fields = ["mode", "corner", "clock", "group", "registers", "min", "mean", "max", "skew",
              "clock_mean", "deviation", "allowance", "status"]
    with open(out / f"{args.design}_port_skew.csv", "w", newline="") as handle:
        writer = csv.DictWriter(handle, fieldnames=fields)
        writer.writeheader()
        for row in rows:
            writer.writerow({key: f"{value:.3f}" if isinstance(value, float) else value
                             for key, value in row.items()})

    print(f"{'mode':6} {'corner':6} {'clock':9} {'group':14} {'regs':>5} {'min':>7} {'mean':>7} "
          f"{'max':>7} {'skew':>7} {'from mean':>9} {'allowed':>8}  status  (ns, late arrival)")
    for row in rows:
        print(f"{row['mode']:6} {row['corner']:6} {row['clock']:9} {row['group']:14} {row['registers']:5d} "
              f"{row['min']:7.3f} {row['mean']:7.3f} {row['max']:7.3f} {row['skew']:7.3f} "
              f"{row['deviation']:9.3f} {row['allowance']:8.3f}  {row['status']}")

    if areas:
        logic = areas["cells"] + areas["macros"]
        print(f"core {areas['core']:.0f} um2, standard cells {areas['cells']:.0f} um2, macros "
              f"{areas['macros']:.0f} um2, filler {areas['fill']:.0f} um2")
        print(f"utilization {100 * logic / areas['core']:.1f}% of the core, standard cells "
              f"{100 * areas['cells'] / (areas['core'] - areas['macros']):.1f}% of the area outside macros")
    for failure in failures:
        print("FAIL " + failure)
    print(f"port skew: {'FAIL' if failures else 'PASS'}, table in {out / (args.design + '_port_skew.csv')}")
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
