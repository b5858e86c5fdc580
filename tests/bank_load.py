#!/usr/bin/env python3
"""Write a workload case that sends every pair to one histogram bank."""

import argparse
import math
import random
import sys
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent))
import gen_cases  # noqa: E402
from gen_cases import CaseError, Stream, Track, base_config, make_chip, snapshot, track_clusters  # noqa: E402

LINES = 9
# 1,500 periods of 16 cycles is 200 us
WINDOW_PERIODS = 1500
# The window opens as the first readout starts, so that it holds a whole readout. Readouts then take
# 93% of every frame of 1,100 periods, and a window that opened earlier would see too few of them.
WARM_CYCLES = 17000
# link time left after the last counter read, which ends about 800 cycles after the window
TAIL_CYCLES = 2000


def coplanar_lines(y0, stamp):
    """Lines that cross in pairs at 15 depths 64 units apart, in the plane y = y0."""
    return [Track(1024 + 2 * (i - 4) ** 2, y0, 16 * (i - 4), 0, stamp) for i in range(LINES)]


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("cases", type=Path, help="folder for the workload case files")
    parser.add_argument("--seed", type=int, default=1, help="seed of the track order")
    parser.add_argument("--y0", type=int, default=0)
    parser.add_argument("--stamp", type=int, default=0)
    arguments = parser.parse_args()

    config = base_config(frame_len=1100, pair_win=7, expiry=255, dist_cut=64, vol_x0=0, vol_y0=-1024,
                         vol_z0=-456, shift_xy=8, shift_z=4)
    lines = coplanar_lines(arguments.y0, arguments.stamp)
    if not all(gen_cases.encodable(line) for line in lines):
        raise CaseError("a line falls off the strips")

    # A track may not come back within eight, so every nine in a row hold each line once and the
    # order is one permutation repeated.
    order = random.Random(arguments.seed).sample(range(LINES), LINES)
    cycles = WARM_CYCLES + 16 * WINDOW_PERIODS + TAIL_CYCLES
    rounds = math.ceil(cycles / (6 * LINES * gen_cases.RX_CYCLES))

    chip = make_chip(config)
    stream = Stream()
    stream.attach(chip)
    stream.loop_start()
    for index in order:
        stream.clusters(track_clusters(lines[index]))
    stream.loop_end(rounds)
    stream.end_segment()
    chip.finish()
    gen_cases.check_model(chip, "bank load")

    # without shedding, every pair is a hit in bank 0
    counters = chip.counters
    if counters["ACCEPTED"] != LINES * rounds or counters["PAIRS"] != 8 * counters["ACCEPTED"] - 36:
        raise CaseError(f"bank load: {counters['ACCEPTED']} tracks and {counters['PAIRS']} pairs")
    if counters["HITS"] != counters["PAIRS"]:
        raise CaseError(f"bank load: {counters['PAIRS'] - counters['HITS']} pairs miss")
    bins = [index for index, value in enumerate(chip.histogram()) if value]
    if any(index >> 6 & 3 for index in bins):
        raise CaseError("bank load: a hit outside bank 0")

    gen_cases.CASES = arguments.cases
    unchecked = ("SHED", "ACCEPTED", "PAIRS", "HITS", "PARALLEL", "DISTANCE", "OUTSIDE")
    gen_cases.write_case("workload", stream, config, counts=[snapshot(chip, unchecked)],
                         info=[WINDOW_PERIODS, WARM_CYCLES])
    depths = sorted({index >> 6 for index in bins})
    print(f"order {order}, {LINES * rounds} tracks, {len(bins)} bins at depths {depths}")


if __name__ == "__main__":
    main()
