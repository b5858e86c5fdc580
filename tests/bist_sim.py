#!/usr/bin/env python3
"""Memory BIST of the chip from SPI in Icarus, fault free and with a stuck-at
cell in each macro in turn."""

import argparse
import re
import sys
import time
from pathlib import Path

from four_state import ROOT, Failure, kit_models, need, rtl_sources, run

BENCH = "tb/vtx_bist_tb.sv"
TOP = "vtx_bist_tb"
MACROS = ["u_win0", "u_win1", "u_trk", "u_bank0", "u_bank1", "u_bank2", "u_bank3"]
WORDS = [256, 256, 256, 512, 512, 512, 512]
WIDTH = [32, 32, 64, 32, 32, 32, 32]
ROW = re.compile(r"^(u_\w+)\s+(pass|fail)\s+(\d+)\s+(\d+)$")


def simulate(program, out, name, plusargs, timeout):
    code, text = run(["vvp", "-n", program, *plusargs], out / f"{name}.log", timeout)
    lines = text.splitlines()
    fails = [line for line in lines if line.startswith("BIST FAIL")]
    results = {match[1]: match[2] for match in map(ROW.match, lines) if match}
    if code:
        return f"vvp exit {code}", results, lines
    if fails:
        return fails[0], results, lines
    if lines.count("BIST PASS") != 1:
        return f"no verdict in {out / name}.log", results, lines
    if sorted(results) != sorted(MACROS):
        return f"the result table in {out / name}.log is incomplete", results, lines
    return None, results, lines


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--rtl", default=str(ROOT / "rtl"), help="folder of the RTL files")
    parser.add_argument("--out", default=str(ROOT / "build" / "bist_sim"), help="build folder")
    parser.add_argument("--timeout", type=int, default=600, help="time-out of each simulation in seconds")
    args = parser.parse_args()

    out = Path(args.out).resolve()
    out.mkdir(parents=True, exist_ok=True)
    started = time.time()
    problems = []
    try:
        sources = [need(ROOT / BENCH, "bench"), *rtl_sources(args.rtl, out), *kit_models(out)]
        program = out / "bist.vvp"
        code, text = run(["iverilog", "-g2012", "-DSYNTHESIS", "-DFUNCTIONAL", "-s", TOP, "-o", program, *sources],
                         out / "build.log", 1200)
        errors = [line for line in text.splitlines() if re.search(r"\berror\b", line, re.I)]
        if code or errors or not program.is_file():
            raise Failure(f"iverilog: {errors[0] if errors else f'exit {code}'}; see {out / 'build.log'}")

        # fault free, with the full table shown
        problem, results, lines = simulate(program, out, "fault_free", [], args.timeout)
        for line in lines:
            if ROW.match(line) or line.startswith(("macro ", "run:", "BIST")):
                print(line)
        if problem:
            problems.append(f"fault free: {problem}")

        # one stuck-at cell per run, alternating the stuck value, spread over words and bits
        print(f"{'stuck macro':<12} {'word':>5} {'bit':>4} {'value':>6}  failing macros")
        for index, macro in enumerate(MACROS):
            word = (37 + 61 * index) % WORDS[index]
            bit = (5 + 9 * index) % WIDTH[index]
            value = index % 2
            plusargs = [f"+stuck={macro}", f"+stuck_address={word}", f"+stuck_bit={bit}", f"+stuck_value={value}"]
            problem, results, lines = simulate(program, out, f"stuck_{macro}", plusargs, args.timeout)
            failing = [name for name in MACROS if results.get(name) == "fail"]
            print(f"{macro:<12} {word:>5} {bit:>4} {value:>6}  {' '.join(failing) or 'none'}")
            if problem:
                problems.append(f"stuck in {macro}: {problem}")
            elif failing != [macro]:
                problems.append(f"stuck in {macro}: failing macros {failing or 'none'}")
    except Failure as problem:
        problems.append(str(problem))

    seconds = time.time() - started
    if problems:
        for problem in problems[1:]:
            print(f"  {problem}")
        print(f"bist_sim: FAIL: {problems[0]} ({seconds:.0f} s)")
        return 1
    print(f"bist_sim: PASS: all seven macros pass fault free, and a stuck-at cell fails exactly its own macro "
          f"in each of seven runs ({seconds:.0f} s)")
    return 0


if __name__ == "__main__":
    sys.exit(main())
