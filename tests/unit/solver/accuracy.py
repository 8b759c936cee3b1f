#!/usr/bin/env python3
"""Solver accuracy on consistent data over many random data sets."""

import argparse
import multiprocessing
import random
import sys
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent))

import test_solver  # noqa: E402


def worst_error(seed):
    rng = random.Random(seed)
    banks, truth = test_solver.coupled_banks(rng, 250000, 0.0)
    worst = 0.0
    for k in range(0, test_solver.grid.BINS, 4):
        result = test_solver.model.solve_bin(banks, k, 0, 16)
        for e in range(test_solver.grid.ELEMENTS):
            expected = truth[k][e] * test_solver.model.ESTIMATE_ONE
            error = abs(test_solver.tap_value(result.taps[e]) - expected) / max(1.0, abs(truth[k][e]))
            worst = max(worst, error)
    return seed, worst


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--first", type=int, default=1)
    parser.add_argument("--count", type=int, default=1000)
    parser.add_argument("--jobs", type=int, default=4)
    arguments = parser.parse_args()

    # Solve every fourth bin of each data set, as the unit test's check does
    seeds = range(arguments.first, arguments.first + arguments.count)
    with multiprocessing.Pool(arguments.jobs) as pool:
        results = sorted(pool.map(worst_error, seeds))
    errors = sorted(worst for _, worst in results)
    seed, worst = max(results, key=lambda item: item[1])
    print(f"accuracy: seeds {seeds[0]} to {seeds[-1]}, {len(errors)} data sets")
    print(f"accuracy: worst tap error {worst:.2f} LSB per unit magnitude, at seed {seed}")
    print(f"accuracy: median {errors[len(errors) // 2]:.2f}, 99th percentile {errors[int(len(errors) * 0.99) - 1]:.2f}")


if __name__ == "__main__":
    main()
