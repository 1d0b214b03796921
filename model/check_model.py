#!/usr/bin/env python3
# Reference model self-check

import math
import os
import sys

import numpy as np

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))

import tcr_model
import uplink

failures = 0


def check(name, condition):
    global failures
    print(f"check_model: {'pass' if condition else 'FAIL'}: {name}")
    failures += 0 if condition else 1


def main():
    # Compare the first ten chips with the GPS C/A codes of PRN 1 to 4 (octal 1440, 1620, 1710, 1744)
    codes = tcr_model.gold_codes()
    first = [int("".join(str(bit) for bit in code[:10]), 2) for code in codes]
    check("first chips of the Gold codes", first == [0o1440, 0o1620, 0o1710, 0o1744])

    # Check the three cross-correlation values of a Gold family
    values = 1 - 2 * codes
    levels = set()
    for a in range(4):
        for b in range(a + 1, 4):
            for shift in range(tcr_model.CHIPS):
                levels.add(int(np.dot(values[a], np.roll(values[b], shift))))
    check("Gold cross-correlation in {-65, -1, 63}", levels <= {-65, -1, 63})

    # Check the generators against Marsaglia's xorshift32 and the data LFSR period
    check("xorshift32 first draw", int(uplink.noise_draws(2463534242, 1)[0]) == 723471715)
    state = 1
    period = 0
    while True:
        state = uplink.lfsr_next(state)
        period += 1
        if state == 1:
            break
    check("data LFSR period 65535", period == 65535)

    # Compare the vectorized uplink with a sample-by-sample generator
    scenario = uplink.Scenario("check", [1, 2000, -123456789, 4000000000, 127, 255, 16, 0xACE1,
                                         0x12345678, 1, 0, 128, 1, 0, 4])
    count = 5000
    i, q = uplink.samples(scenario, codes[1], count)
    draws = uplink.noise_draws(scenario.noise_seed, 2 * count)
    state = scenario.data_seed
    symbol = 0
    same = True
    for k in range(count):
        chip = 1 - 2 * int(codes[1][((k - scenario.phi0) % 2046) >> 1])
        while (k + 2046 - scenario.phi0) // (2 * scenario.symbol_chips) > symbol:
            state = uplink.lfsr_next(state)
            symbol += 1
        data = 1 - 2 * (state & 1)
        angle = ((scenario.phase0 + k * scenario.step) % 2**32) >> 22
        ci = math.floor(scenario.amplitude * math.cos(2 * math.pi * angle / 1024) + 0.5)
        si = math.floor(scenario.amplitude * math.sin(2 * math.pi * angle / 1024) + 0.5)
        noise = []
        for w in (int(draws[2 * k]), int(draws[2 * k + 1])):
            noise.append(((sum((w >> shift) & 0xFF for shift in (0, 8, 16, 24)) - 510) * scenario.noise) >> 6)
        same &= i[k] == min(max(chip * data * ci + noise[0], -128), 127)
        same &= q[k] == min(max(chip * data * si + noise[1], -128), 127)
    check("uplink samples equal a sample-by-sample generator", bool(same))

    # Recover the data bits and epochs from a clean uplink
    scenario = uplink.Scenario("clean", [0, 100, 0, 0, 50, 0, 100, 0x1D2C, 1, 1, 0, 128, 1, 0, 4])
    i, _ = uplink.samples(scenario, codes[0], 3 * 2046)
    chips = 1 - 2 * codes[0][((np.arange(3 * 2046) - scenario.phi0) % 2046) >> 1]
    product = i * chips
    bits = tcr_model.symbol_bits(scenario, 64)
    seen = [int(product[k] < 0) for k in range(0, 3 * 2046, 50)]
    wanted = [bits[tcr_model.symbol_of_sample(scenario, k)] for k in range(0, 3 * 2046, 50)]
    epochs = tcr_model.epoch_samples(scenario, 150, 2)
    check("data bits and epochs of a clean uplink", seen == wanted and 0 in bits and 1 in bits
          and epochs == [2146, 4192] and tcr_model.mark_counts(255, 3) == [255, 0, 1])

    # Find the symbol edges of alternating data at the chips that the edge offset gives
    scenario = uplink.Scenario("alternate", [3, 841, 0, 0, 54, 0, 64, 1, 1, 1, 0, 128, 1, 0, 4], edge=34,
                               alternate=1)
    k = np.arange(3 * 2046)
    i, _ = uplink.samples(scenario, codes[3], len(k))
    sign = (i * (1 - 2 * codes[3][((k - scenario.phi0) % 2046) >> 1])) < 0
    edges = k[1:][sign[1:] != sign[:-1]]
    chips = [int((edge - scenario.phi0) % 2046) // 2 for edge in edges if 2046 + 841 <= edge < 2 * 2046 + 841]
    check("alternating data with edges at chip 32 + 64 m", chips == [32 + 64 * m for m in range(16)]
          and list(tcr_model.symbol_bits(scenario, 4)) == [0, 1, 0, 1] and scenario.data_word() == 0x10022)

    # Round-trip a block through the buffer packing
    rng = np.random.default_rng(1)
    code_i = rng.integers(0, 8, uplink.BLOCK)
    code_q = rng.integers(0, 8, uplink.BLOCK)
    words = tcr_model.pack_block(code_i, code_q)
    back_i, back_q = tcr_model.unpack_block(words)
    check("buffer packing round trip", np.array_equal(back_i, code_i) and np.array_equal(back_q, code_q)
          and words[255] >> 48 == 0)

    # Check the mixer at 45 degrees, where one axis saturates
    mixed_i, mixed_q = tcr_model.mix(np.full(uplink.BLOCK, 7), np.full(uplink.BLOCK, 7), [0x2000])
    check("mixer table at 45 degrees", tcr_model.MIX_COS[4] == 11 and tcr_model.MIX_SIN[4] == 11
          and mixed_i[0, 1] == 7 and mixed_q[0, 1] == 0)

    # Check the filter magnitude against values worked by hand from max(A, A - (A >> 3) + (B >> 1))
    pairs = np.array([(0, 0), (100, 0), (0, -100), (100, 100), (-37, 20), (9, 9), (7, -448), (448, 448)])
    values = tcr_model.magnitude(pairs[:, 0], pairs[:, 1])
    check("filter magnitude", list(values) == [0, 100, 100, 138, 43, 12, 448, 616])

    # Compare the FFT correlation with term-by-term sums
    mixed_i = rng.integers(-7, 8, (2, uplink.BLOCK))
    mixed_q = rng.integers(-7, 8, (2, uplink.BLOCK))
    spectra = tcr_model.segment_spectra(tcr_model.code_segments(codes[2]))
    sums = tcr_model.magnitude_sums(mixed_i, mixed_q, spectra)
    phases = [0, 1, 2, 511, 1023, 2044, 2045]
    direct = [tcr_model.correlate_direct(mixed_i[1], mixed_q[1], codes[2], phase) for phase in phases]
    check("FFT correlation equals direct sums", list(sums[1, phases]) == direct)

    # Check the sweep table
    check("sweep cycles 14318, 10228, 10228",
          [tcr_model.sweep_cycles(p) for p in (3, 4, 5)] == [14318, 10228, 10228])

    # Check SEARCH_CYCLES against the unit test's three bins at a dwell of one
    check("SEARCH_CYCLES 42974, 30705, 30706",
          [tcr_model.search_cycles_register(p, 3, 1) for p in (3, 4, 5)] == [42974, 30705, 30706])

    # Explicit bin steps equal to DOPPLER_START + b * DOPPLER_STEP give the same search, other steps
    # move the sums, and a list of the wrong length is refused
    scenario = uplink.Scenario("steps", [3, 1000, 0x0100 << 16, 0, 40, 4, 64, 0xACE1, 7, 3, -256, 256, 1, 0, 4])
    i, q = uplink.samples(scenario, codes[3], uplink.BLOCK)
    plain = tcr_model.Acquisition(scenario, codes, i, q, 1)
    same = tcr_model.Acquisition(scenario, codes, i, q, 1, [-256, 0, 256])
    moved = tcr_model.Acquisition(scenario, codes, i, q, 1, [-256, 0, 512])
    try:
        tcr_model.bin_steps(scenario, [0, 0])
        refused = False
    except ValueError:
        refused = True
    check("explicit bin steps", plain.steps == [0xFF00, 0, 0x0100] and np.array_equal(plain.sums(0), same.sums(0))
          and np.array_equal(plain.sums(0)[:2], moved.sums(0)[:2]) and plain.row(0)[1] == 2
          and moved.sums(0)[2].max() < plain.sums(0)[2].max() and refused)

    print(f"check_model: {'PASS' if failures == 0 else f'FAIL ({failures})'}")
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
