#!/usr/bin/env python3
# Coherence ratios of tracking's lock detector without noise

import argparse

import numpy as np

SEGMENT = 128
FIRST = 1 / (5 * 0.411)
SECOND = 5 / (14 * 0.8225)
PHASES = np.linspace(0.0, np.pi / 2, 9)


def ratios(cycles, edge, phase):
    # one segment of unit samples at a carrier phase, turned by the residual
    # carrier and inverted from sample edge on by a data transition
    samples = np.arange(SEGMENT)
    data = np.where(samples < edge, 1.0, -1.0)
    prompt = data * np.exp(1j * (2 * np.pi * cycles * samples / SEGMENT + phase))
    quarters = prompt.reshape(4, -1).sum(axis=1)
    firsts = prompt.reshape(8, -1).sum(axis=1)[0::2]

    magnitudes = np.abs(quarters)
    first = abs((magnitudes * np.exp(2j * np.angle(quarters))).sum()) / magnitudes.sum()
    level = 2 * sum(abs(value.real) + abs(value.imag) for value in firsts)
    return first, abs(prompt.sum()) / level


def worst(cycles):
    # the largest second ratio over transitions and carrier phases, of all
    # segments and of those that pass the first test
    every = 0.0
    passed = 0.0
    count = 0
    for edge in range(SEGMENT + 1):
        values = [ratios(cycles, edge, phase) for phase in PHASES]
        every = max([every] + [second for _, second in values])
        passed = max([passed] + [second for first, second in values if first >= FIRST])
        count += any(first >= FIRST and second > SECOND for first, second in values)
    return every, passed, count


def main():
    parser = argparse.ArgumentParser(description="Lock detector ratios over residual carrier and data transition")
    parser.add_argument("--cycles", type=float, nargs="+", default=[0.0, 0.5, 1.0, 2.0, 3.0, 4.0],
                        help="residual carrier in cycles a segment")
    parser.add_argument("--scan", type=float, nargs=2, metavar=("LOW", "HIGH"),
                        help="also list the residuals from LOW to HIGH, in steps of 1/64 cycle a segment, at "
                             "which a segment with one transition passes both tests at some carrier phase")
    options = parser.parse_args()

    print(f"tests: first ratio at least {FIRST:.3f}, second above {SECOND:.3f}; "
          f"{SEGMENT + 1} transition places, {len(PHASES)} carrier phases")
    print("cycles  max second  max second, first passed  places passing both")
    for cycles in options.cycles:
        every, passed, count = worst(cycles)
        print(f"{cycles:6.3f}  {every:10.3f}  {passed:24.3f}  {count:8d}")

    if options.scan:
        found = [f"{cycles:.3f}" for cycles in np.arange(options.scan[0], options.scan[1] + 1e-9, 1 / 64)
                 if worst(cycles)[2]]
        print(f"residuals passing from {options.scan[0]} to {options.scan[1]}: {' '.join(found) or 'none'}")


if __name__ == "__main__":
    main()
