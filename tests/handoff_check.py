#!/usr/bin/env python3
"""Reads the hand-off views of both levels back, times every mode at the slow and the fast corner, and holds
each worst setup and hold slack to sign-off's within 1 ps.

--fault spoils a copy of one view, or of one sign-off figure, first, which the check must then reject.
"""

import argparse
import json
import math
import os
import re
import shutil
import subprocess
import sys
import time
import tomllib
from pathlib import Path

ROOT = Path(__file__).resolve().parent.parent
SESSION = ROOT / "tests" / "handoff_check.tcl"
PLATFORM = Path(os.environ.get("FLOW_HOME", "/opt/orfs/flow")) / "platforms" / "ihp-sg13g2"
KIT = Path(os.environ.get("PDK_ROOT", "/opt/pdk")) / "ihp-sg13g2" / "libs.ref"
SRAMS = ["RM_IHPSG13_2P_256x32_c2_bm_bist", "RM_IHPSG13_1P_256x64_c2_bm_bist", "RM_IHPSG13_1P_512x32_c2_bm_bist"]

# the kit's fast SRAM views are characterized at -55 C, the nearest to -40 C
CORNERS = {
    "slow": {"cells": "slow_1p08V_125C", "pads": "slow_1p08V_3p0V_125C", "srams": "slow_1p08V_125C"},
    "fast": {"cells": "fast_1p32V_m40C", "pads": "fast_1p32V_3p6V_m40C", "srams": "fast_1p32V_m55C"},
}

# The lane's port delays refer to a register picked at each corner, so its SDC
# comes once per mode and corner.
CORNER_SDC = {"vtx_lane"}
TOLERANCE_NS = 0.001

# The chip's views are named after its top, whichever chip level they were
# written from.
CHIP_TOP = "vtx_chip"
LANE = "vtx_lane"

# the one session that a fault is timed in, "chip" standing for the chip level
FAULTED = {"spef": ("chip", "func", "slow"), "nets": ("chip", "func", "slow"),
           "sdc": ("chip", "func", "slow"), "figure": (LANE, "func", "slow"),
           "chip-figure": ("chip", "func", "slow")}

# Warnings that the views cause by design. The bond pads are metal alone and
# have no timing view, so OpenSTA links them as black boxes.
EXPECTED = [re.compile(r"module bondpad_70x70 not found\. Creating black box")]


def views_of(views, top, configuration):
    folder = views if top == CHIP_TOP else views / top
    with open(configuration, "rb") as handle:
        modes = [entry["name"] for entry in tomllib.load(handle)["mode"]]
    found = {
        "gds": folder / f"{top}.gds",
        "lef": folder / f"{top}.lef",
        "netlist": folder / f"{top}.v",
        "supply netlist": folder / f"{top}.pg.v",
    }
    for role in ("slow", "typ", "fast"):
        found[f"{role} liberty"] = folder / f"{top}_{role}.lib"
    for role in CORNERS:
        found[f"{role} spef"] = folder / f"{top}_{role}.spef"
    for mode in modes:
        if top in CORNER_SDC:
            for role in CORNERS:
                found[f"{mode} {role} sdc"] = folder / f"{top}_{mode}_{role}.sdc"
        else:
            found[f"{mode} sdc"] = folder / f"{top}_{mode}.sdc"
    return modes, found


def signoff_slacks(folder, level, modes):
    """Sign-off's worst setup and hold slack of each mode at the slow and the fast corner, in ns, and what is
    missing."""
    path = folder / "report.json"
    try:
        report = json.loads(path.read_text())
        figures = report["figures"]
    except (OSError, ValueError, KeyError, TypeError) as error:
        return {}, [f"{level}: no sign-off figures in {path} ({error.__class__.__name__}: {error})"]
    if report.get("name") != level:
        return {}, [f"{level}: {path} is the report of {report.get('name')!r}"]
    slacks = {}
    problems = []
    for mode in modes:
        for role, names in CORNERS.items():
            for side in ("setup", "hold"):
                key = f"{side}_slack_{mode}_{names['cells']}_ns"
                value = figures.get(key)
                if isinstance(value, bool) or not isinstance(value, (int, float)) or not math.isfinite(value):
                    state = "missing" if value is None else repr(value)
                    problems.append(f"{level}: sign-off figure {key} in {path} is {state}")
                    continue
                slacks[(mode, role, side)] = float(value)
    return slacks, problems


def spoil_figure(reports, level, spoiled):
    """Sign-off's reports again, with one level's func setup slack at slow 2 ps better than it was."""
    shutil.rmtree(spoiled, ignore_errors=True)
    key = f"setup_slack_func_{CORNERS['slow']['cells']}_ns"
    copies = {}
    for name, folder in reports.items():
        if not (folder / "report.json").is_file():
            raise SystemExit(f"FAIL no sign-off report {folder / 'report.json'} to copy")
        copies[name] = spoiled / name
        copies[name].mkdir(parents=True)
        shutil.copyfile(folder / "report.json", copies[name] / "report.json")
    path = copies[level] / "report.json"
    report = json.loads(path.read_text())
    if key not in report.get("figures", {}):
        raise SystemExit(f"FAIL {reports[level] / 'report.json'} has no {key} to spoil")
    before = report["figures"][key]
    report["figures"][key] = round(before + 0.002, 6)
    path.write_text(json.dumps(report, indent=1))
    return copies, f"{path} with {key} {before} changed to {report['figures'][key]}"


def run(command, log, environment=None):
    started = time.monotonic()
    with open(log, "w") as handle:
        status = subprocess.run(command, stdout=handle, stderr=subprocess.STDOUT, cwd=ROOT,
                                env={**os.environ, **(environment or {})}).returncode
    return status, log.read_text(), time.monotonic() - started


def complaints(text):
    lines = []
    for line in text.splitlines():
        if re.match(r"(\[)?(Error|ERROR)", line) or (re.match(r"(\[)?(Warning|WARNING)", line)
                                                     and not any(rule.search(line) for rule in EXPECTED)):
            lines.append(line.strip())
    return lines


def tables(path):
    """The delay and constraint tables of a Liberty file, as text."""
    return re.findall(r"values\s*\(([^;]*)\)\s*;", path.read_text())


def setup_findings(report, sources):
    """check_setup's findings, less the output ports that a clock is generated on.

    A forwarded clock's port has no output delay, since it is the reference
    of the data beside it, and check_setup counts it as unconstrained.
    """
    if not sources:
        return ["no clock sources"]
    clocks = set(sources.group(1).split())
    findings = []
    heading = None
    for line in report.splitlines():
        if not line.strip():
            continue
        if not line.startswith(" "):
            heading = line.strip()
            if not re.match(r"Warning: There (is|are) \d+ unconstrained endpoints?\.$", heading):
                findings.append("check_setup: " + heading)
        elif heading and "unconstrained endpoint" in heading and line.strip() not in clocks:
            findings.append("unconstrained endpoint " + line.strip())
    return findings


def unannotated(text):
    """Unannotated drivers inside the design; ports and pad-ring pins have no wire."""
    section = re.search(r"Found (\d+) unannotated drivers\.\n(.*?)^Found (\d+) partially unannotated drivers\.\n(.*?)^\S",
                        text, re.S | re.M)
    if not section:
        return None
    inside = []
    for line in (section.group(2) + section.group(4)).splitlines():
        name = line.strip()
        if not name or "/" not in name or name.startswith(("IO_BOND_", "u_pad_")):
            continue
        # SRAM outputs that nothing reads have no net
        if re.match(r"u_core\.u_\w+\.u_mem/[AB]_DOUT", name):
            continue
        inside.append(name)
    return inside


def spoil(kind, views, spoiled):
    """The views again, with one of them damaged."""
    shutil.rmtree(spoiled, ignore_errors=True)
    for path in views.rglob("*"):
        if path.is_file() and not {"work", "logs"} & set(path.relative_to(views).parts):
            (spoiled / path.relative_to(views)).parent.mkdir(parents=True, exist_ok=True)
            (spoiled / path.relative_to(views)).symlink_to(path)
    name = f"{CHIP_TOP}_func.sdc" if kind == "sdc" else f"{CHIP_TOP}_slow.spef"
    (spoiled / name).unlink()
    if kind == "spef":
        data = (views / name).read_bytes()
        (spoiled / name).write_bytes(data[:len(data) // 2])
        return f"{spoiled / name} cut to its first half"
    if kind == "nets":
        data = (views / name).read_bytes()
        end = data.rfind(b"*END\n", 0, len(data) // 2) + len(b"*END\n")
        (spoiled / name).write_bytes(data[:end])
        return f"{spoiled / name} cut after the last whole net of its first half"
    text = (views / name).read_text()
    spoiled_text = re.sub(r"^create_clock -name rx_clk .*\n", "", text, flags=re.M)
    if spoiled_text == text:
        raise SystemExit("FAIL the func SDC has no rx_clk to remove")
    (spoiled / name).write_text(spoiled_text)
    return f"{spoiled / name} without its rx_clk create_clock"


def main():
    parser = argparse.ArgumentParser(description=__doc__, formatter_class=argparse.RawDescriptionHelpFormatter)
    parser.add_argument("--views", default="build/handoff", help="hand-off folder")
    parser.add_argument("--signoff", default="build/signoff",
                        help="sign-off reports, the lane's in its folder vtx_lane with its report.json")
    parser.add_argument("--chip-level", default=CHIP_TOP, help="chip level whose views were handed off")
    parser.add_argument("--chip-config", help="sign-off configuration of the chip level, "
                        "signoff/LEVEL.toml by default")
    parser.add_argument("--chip-signoff", help="sign-off output folder of the chip level, with its report.json, "
                        "LEVEL in the --signoff folder by default")
    parser.add_argument("--out", default="build/handoff_check", help="logs of the sessions")
    parser.add_argument("--fault", choices=sorted(FAULTED),
                        help="time a spoiled copy: the chip's slow SPEF cut in half (spef) or after a whole net "
                        "(nets), its func SDC without rx_clk (sdc), or the func slow setup slack of sign-off "
                        "2 ps better, the lane's (figure) or the chip level's (chip-figure)")
    parser.add_argument("--threads", type=int, default=4)
    args = parser.parse_args()

    views = (ROOT / args.views).resolve()
    signoff = (ROOT / args.signoff).resolve()
    out = (ROOT / args.out).resolve()
    out.mkdir(parents=True, exist_ok=True)
    chip = args.chip_level
    if chip == LANE:
        print(f"FAIL {LANE} is no chip level")
        return 1
    configurations = {chip: ROOT / (args.chip_config or f"signoff/{chip}.toml"), LANE: ROOT / f"signoff/{LANE}.toml"}
    reports = {chip: (ROOT / args.chip_signoff).resolve() if args.chip_signoff else signoff / chip,
               LANE: signoff / LANE}
    tops = {chip: CHIP_TOP, LANE: LANE}
    missing = [str(path) for path in configurations.values() if not path.is_file()]
    if missing:
        print(f"FAIL missing sign-off configuration: {', '.join(missing)}")
        print("handoff check: FAIL")
        return 1
    faulted = None
    if args.fault:
        faulted = FAULTED[args.fault]
        faulted = (chip if faulted[0] == "chip" else faulted[0],) + faulted[1:]
    failures = []
    if args.fault in ("figure", "chip-figure"):
        reports, text = spoil_figure(reports, faulted[0], out / f"spoiled_{args.fault}")
        print(f"fault: {text}")
    elif args.fault:
        spoiled = out / f"spoiled_{args.fault}"
        print(f"fault: {spoil(args.fault, views, spoiled)}")
        views = spoiled
    print(f"chip level {chip}: views {views}, sign-off report {reports[chip] / 'report.json'}")

    # every view present, and every sign-off figure
    levels = {}
    references = {}
    for level in (chip, LANE):
        modes, found = views_of(views, tops[level], configurations[level])
        levels[level] = (modes, found)
        for kind, path in found.items():
            if not path.is_file() or path.stat().st_size == 0:
                failures.append(f"{level}: {kind} view {path} is missing or empty")
        references[level], problems = signoff_slacks(reports[level], level, modes)
        failures += problems
    if failures:
        for failure in failures:
            print("FAIL " + failure)
        print("handoff check: FAIL")
        return 1

    # each corner's Liberty has its own delays
    for level, (modes, found) in levels.items():
        for first, second in (("slow", "typ"), ("slow", "fast"), ("typ", "fast")):
            if tables(found[f"{first} liberty"]) == tables(found[f"{second} liberty"]):
                failures.append(f"{level}: the {first} and {second} Liberty views have the same tables")

    # LEF abstracts by OpenROAD, Liberty views by OpenSTA, each once
    script = out / "abstracts.tcl"
    lines = [f"read_lef {PLATFORM / 'lef' / 'sg13g2_tech.lef'}"]
    for level, (modes, found) in levels.items():
        top = tops[level]
        lines += [f"read_lef {found['lef']}",
                  f"set master [[ord::get_db] findMaster {top}]",
                  f"if {{$master eq \"NULL\"}} {{ error \"no macro {top} in {found['lef']}\" }}",
                  f"puts \"lef {top} [$master getWidth] [$master getHeight] [llength [$master getMTerms]]\""]
    script.write_text("\n".join(lines) + "\n")
    status, text, seconds = run(["openroad", "-no_splash", "-no_init", "-threads", "1", "-exit", str(script)],
                                out / "abstracts.log")
    if status != 0 or complaints(text):
        failures.append(f"LEF abstracts: exit {status}, {(complaints(text) or ['no message'])[0]}, see {out / 'abstracts.log'}")
    for level, width, height, pins in re.findall(r"^lef (\S+) (\d+) (\d+) (\d+)$", text, re.M):
        print(f"{level}.lef: {int(width) / 1000:.2f} x {int(height) / 1000:.2f} um, {pins} pins")

    script = out / "liberty.tcl"
    lines = []
    for level, (modes, found) in levels.items():
        top = tops[level]
        for role in ("slow", "typ", "fast"):
            lines += [f"read_liberty {found[f'{role} liberty']}",
                      f"set cell [get_lib_cells {top}_{role}/{top}]",
                      f"puts \"liberty {top}_{role} [llength [get_lib_pins -of_objects $cell]]\""]
    script.write_text("\n".join(lines) + "\n")
    status, text, seconds = run(["sta", "-no_splash", "-no_init", "-exit", str(script)], out / "liberty.log")
    if status != 0 or complaints(text):
        failures.append(f"Liberty views: exit {status}, {(complaints(text) or ['no message'])[0]}, see {out / 'liberty.log'}")
    for library, pins in re.findall(r"^liberty (\S+) (\d+)$", text, re.M):
        print(f"{library}.lib: {pins} pins")

    # every mode at the slow and the fast corner
    results = []
    for level, (modes, found) in levels.items():
        for mode in modes:
            for role, names in CORNERS.items():
                # a spoiled view or figure is timed alone
                if faulted and (level, mode, role) != faulted:
                    continue
                libraries = [PLATFORM / "lib" / f"sg13g2_stdcell_{names['cells']}.lib"]
                if level == chip:
                    libraries.append(KIT / "sg13g2_io" / "lib" / f"sg13g2_io_{names['pads']}.lib")
                    libraries += [KIT / "sg13g2_sram" / "lib" / f"{sram}_{names['srams']}.lib" for sram in SRAMS]
                    libraries.append(levels[LANE][1][f"{role} liberty"])
                environment = {
                    "CHECK_LIBERTY": ",".join(str(path) for path in libraries),
                    "CHECK_NETLIST": str(found["netlist"]),
                    "CHECK_TOP": tops[level],
                    "CHECK_SDC": str(found[f"{mode} {role} sdc" if tops[level] in CORNER_SDC else f"{mode} sdc"]),
                    "CHECK_SPEF": str(found[f"{role} spef"]),
                }
                name = f"{level}_{mode}_{role}"
                status, text, seconds = run(["sta", "-no_splash", "-no_init", "-threads", str(args.threads), "-exit",
                                             str(SESSION)], out / f"{name}.log", environment)
                problems = []
                if status != 0:
                    problems.append(f"sta exited with {status}")
                checked = re.search(r"^check_setup:\n(.*?)^unconstrained paths:", text, re.S | re.M)
                problems += complaints(text.replace(checked.group(1), "") if checked else text)
                setup = re.search(r"^worst setup (\S+)$", text, re.M)
                hold = re.search(r"^worst hold (\S+)$", text, re.M)
                if not setup or not hold:
                    problems.append("no worst slack")
                if not checked:
                    problems.append("no check_setup report")
                else:
                    problems += setup_findings(checked.group(1), re.search(r"^clock sources: (.*)$", text, re.M))
                if re.search(r"^Path Group: unconstrained|group unconstrained", text, re.M):
                    problems.append("unconstrained paths reported")
                inside = unannotated(text)
                if inside is None:
                    problems.append("no parasitic annotation report")
                elif inside:
                    problems.append(f"{len(inside)} drivers without parasitics, such as {', '.join(inside[:3])}")
                setup = setup and float(setup.group(1))
                hold = hold and float(hold.group(1))
                for side, slack in (("setup", setup), ("hold", hold)):
                    reference = references[level][(mode, role, side)]
                    if slack is not None and abs(slack - reference) > TOLERANCE_NS:
                        problems.append(f"worst {side} slack {slack:.6f} ns, sign-off's {reference:.6f} ns "
                                        f"(differs by {slack - reference:+.6f} ns, over {TOLERANCE_NS} ns)")
                results.append((level, mode, role, setup, hold, seconds))
                for problem in problems[:5]:
                    failures.append(f"{name}: {problem}")
                if len(problems) > 5:
                    failures.append(f"{name}: and {len(problems) - 5} more, see {out / (name + '.log')}")

    width = max(len(level) for level in levels)
    print(f"{'level':{width}} {'mode':6} {'corner':6} {'setup ns':>10} {'sign-off':>10} {'hold ns':>10} "
          f"{'sign-off':>10} {'seconds':>8}")
    for level, mode, role, setup, hold, seconds in results:
        figures = [f"{value:.6f}" if value is not None else "-" for value in
                   (setup, references[level][(mode, role, "setup")], hold, references[level][(mode, role, "hold")])]
        print(f"{level:{width}} {mode:6} {role:6} {figures[0]:>10} {figures[1]:>10} {figures[2]:>10} {figures[3]:>10} "
              f"{seconds:8.0f}")
    for failure in failures:
        print("FAIL " + failure)
    print(f"handoff check: {'FAIL' if failures else 'PASS'}")
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
