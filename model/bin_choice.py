#!/usr/bin/env python3
# Bin choice of the search

import argparse
import os
import sys
import time
from multiprocessing import Pool

import numpy as np

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))

import tcr_model
import uplink

CODES = tcr_model.gold_codes()


def draw(generator, chips, options):
    """One uplink on the centre of the target bin, the block to search and the edge shift."""
    start = int(generator.integers(options.start[0], options.start[1] + 1))
    units = start + options.target * options.step
    values = [int(generator.integers(0, 4)), int(generator.integers(0, uplink.BLOCK)), units << 16,
              int(generator.integers(0, 2**32)), options.amplitude, options.noise, chips or 1023,
              int(generator.integers(1, 2**16)), int(generator.integers(1, 2**32)), options.bins,
              start, options.step, 1, 0, 0]

    # The symbol edges move against the code by a fixed amount each code
    # period, so blocks 1 to L show every placement of them
    block = int(generator.integers(1, chips + 1)) if chips else 1
    edge = int(generator.integers(0, chips)) if chips and options.edges == "random" else 0
    return values, block, edge, options.target, chips != 0


def search(job):
    values, block, edge, target, data = job
    scenario = uplink.Scenario("uplink", values)
    count = (block + 1) * uplink.BLOCK
    i, q = uplink.samples(scenario, CODES[scenario.code], count)

    # Take the data off, and put it back with its edges moved by whole chips.
    # Without noise neither changes a sample's magnitude.
    if not data or edge:
        u = np.arange(count, dtype=np.int64) + uplink.BLOCK - scenario.phi0
        length = 2 * scenario.symbol_chips
        states = uplink.data_states(scenario.data_seed, int(u[-1]) // length + 2)
        sign = 1 - 2 * (states[u // length] & 1)
        if edge:
            sign = sign * (1 - 2 * (states[(u + 2 * edge) // length] & 1))
        i, q = i * sign, q * sign

    # Search the block with the level that the block before it set
    span = slice((block - 1) * uplink.BLOCK, count)
    acquisition = tcr_model.Acquisition(scenario, CODES, i[span], q[span], 2)
    phase, bin_, _ = acquisition.row(1)
    distance = abs(phase - int(uplink.code_phase(scenario, block * uplink.BLOCK)))

    # Measure the lead of the uplink's own bin over the best other bin
    best = acquisition.sums(1).max(axis=1).astype(float)
    lead = 20.0 * np.log10(best[target] / np.delete(best, target).max())
    return bin_, min(distance, uplink.BLOCK - distance) <= 1, lead


def main():
    parser = argparse.ArgumentParser(description="Count the searches that hand over a neighbouring bin.")
    parser.add_argument("--uplinks", type=int, default=400, help="uplinks for each symbol length")
    parser.add_argument("--chips", type=int, nargs="+", default=[0, 64, 128, 256, 1023],
                        help="symbol lengths in chips (0 for an uplink without data)")
    parser.add_argument("--edges", choices=["code", "random"], default="code",
                        help="symbol edges where the uplink generator puts them (the first at the code "
                             "period before sample 0), or moved by a random number of chips")
    parser.add_argument("--amplitude", type=int, default=40)
    parser.add_argument("--noise", type=int, default=0)
    parser.add_argument("--bins", type=int, default=3)
    parser.add_argument("--target", type=int, default=1, help="bin on whose centre the uplink lies")
    parser.add_argument("--step", type=int, default=128, help="DOPPLER_STEP")
    parser.add_argument("--start", type=int, nargs=2, default=[-3000, 3000], metavar=("LOW", "HIGH"),
                        help="range of DOPPLER_START")
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("--jobs", type=int, default=4)
    options = parser.parse_args()
    if not 0 <= options.target < options.bins:
        parser.error("--target must name one of the bins")
    if any(chips and not 16 <= chips <= 1023 for chips in options.chips):
        parser.error("symbol lengths must be 0 or 16 to 1,023 chips")
    if options.noise and (0 in options.chips or options.edges == "random"):
        parser.error("the data can be taken off or moved only without noise")

    begun = time.time()
    print(f"bin_choice: {options.uplinks} uplinks a length, amplitude {options.amplitude}, noise "
          f"{options.noise}, {options.bins} bins of {options.step} from DOPPLER_START {options.start[0]} to "
          f"{options.start[1]}, uplink on the centre of bin {options.target}, symbol edges "
          f"{options.edges}, seed {options.seed}")
    with Pool(options.jobs) as pool:
        for chips in options.chips:
            # Draw every uplink of a length from its own stream
            generator = np.random.default_rng([options.seed, chips])
            jobs = [draw(generator, chips, options) for _ in range(options.uplinks)]
            results = pool.map(search, jobs)

            bins = [result[0] for result in results]
            off = sum(bin_ != options.target for bin_ in bins)
            wrong_phase = sum(not result[1] for result in results)
            leads = [result[2] for result in results]
            counts = ", ".join(f"bin {b} {bins.count(b)}" for b in range(options.bins))
            label = f"{chips} chips" if chips else "no data"
            print(f"bin_choice: {label}: {off} of {len(bins)} off the uplink's bin ({100.0 * off / len(bins):.1f}%), "
                  f"{counts}, lead of the uplink's bin {min(leads):+.2f} dB at least and {np.median(leads):+.2f} dB "
                  f"in the median, phase more than a sample off in {wrong_phase}")

    print(f"bin_choice: done in {time.time() - begun:.1f} s")
    return 0


if __name__ == "__main__":
    sys.exit(main())
