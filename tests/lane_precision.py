#!/usr/bin/env python3
"""Midpoint error of the lane against floating point, over random legal pairs."""

import argparse
import random
import sys
from pathlib import Path
from types import SimpleNamespace

sys.path.insert(0, str(Path(__file__).resolve().parent.parent / "model"))
import vtx_lane_model

CONFIG = SimpleNamespace(par_min=1, dist_cut=0xFFFF, vol_x0=0, vol_y0=0xFC00, vol_z0=0xE000,
                         shift_xy=8, shift_z=7)


def closest_midpoint(first, second):
    p1 = (first[0], first[1], 0.0)
    p2 = (second[0], second[1], 0.0)
    d1 = (first[2] / 512, first[3] / 512, 1.0)
    d2 = (second[2] / 512, second[3] / 512, 1.0)
    dot = lambda u, v: sum(a * b for a, b in zip(u, v))
    w = [a - b for a, b in zip(p1, p2)]
    a, b, c = dot(d1, d1), dot(d1, d2), dot(d2, d2)
    d, e = dot(d1, w), dot(d2, w)
    s = (b * e - c * d) / (a * c - b * b)
    t = (a * e - b * d) / (a * c - b * b)
    return [(p1[i] + s * d1[i] + p2[i] + t * d2[i]) / 2 for i in range(3)]


def lane_terms(first, second):
    tracks = [SimpleNamespace(x0=x0, y0=y0, tx=tx, ty=ty) for x0, y0, tx, ty in (first, second)]
    return vtx_lane_model.terms(*tracks, CONFIG)


def random_pair(rng, noise):
    vz = rng.uniform(-8000, -500)
    vx = rng.uniform(0, 2047)
    vy = rng.uniform(-1024, 1023)
    pair = []
    for _ in range(2):
        tx = rng.randint(-120, 120)
        ty = rng.randint(-120, 120)
        x0 = round(vx - vz * tx / 512 + rng.uniform(-noise, noise))
        y0 = round(vy - vz * ty / 512 + rng.uniform(-noise, noise))
        pair.append((x0, y0, tx, ty))
    return pair


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--pairs", type=int, default=1_000_000)
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("--noise", type=float, default=2.0)
    parser.add_argument("--min-g", type=int, default=64)
    args = parser.parse_args()

    rng = random.Random(args.seed)
    errors = [[], [], []]
    while len(errors[0]) < args.pairs:
        first, second = random_pair(rng, args.noise)
        if not all(0 <= x0 <= 2047 and -1024 <= y0 <= 1023 for x0, y0, _, _ in (first, second)):
            continue
        terms = lane_terms(first, second)
        if terms["G"] < args.min_g or "mx" not in terms:
            continue
        exact = closest_midpoint(first, second)
        for axis, name in enumerate(("mx", "my", "mz")):
            errors[axis].append(abs(terms[name] - exact[axis]))

    print(f"{args.pairs} pairs, seed {args.seed}, G >= {args.min_g}, noise {args.noise} units")
    print(f"{'axis':4} {'median':>7} {'99%':>7} {'99.9%':>7} {'worst':>7}")
    for axis, name in enumerate("xyz"):
        ranked = sorted(errors[axis])
        quantile = lambda q: ranked[min(len(ranked) - 1, int(q * len(ranked)))]
        print(f"{name:4} {quantile(0.5):7.2f} {quantile(0.99):7.2f} {quantile(0.999):7.2f} {ranked[-1]:7.2f}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
