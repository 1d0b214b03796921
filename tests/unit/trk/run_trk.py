#!/usr/bin/env python3
# Tracking and output unit test

import argparse
import math
import os
import subprocess
import sys
import time

ROOT = os.path.abspath(os.path.join(os.path.dirname(__file__), "..", "..", ".."))
sys.path.insert(0, os.path.join(ROOT, "model"))

import numpy as np  # noqa: E402
import tcr_model  # noqa: E402
import uplink  # noqa: E402

BUILD = os.path.join(ROOT, "build", "unit", "trk")
BLOCK = 2046
SEGMENT_CHIPS = 64
SAMPLE_LIMIT = 262144
SOURCES = ["rtl/trk.v", "rtl/code_generator.v", "rtl/cordic.v", "rtl/sine_table.v",
           "rtl/out_unit.v", "rtl/symbol_fifo.v", "tests/unit/trk/trk_tb.v"]

# Reset values of TRACK and the limits of the specification, sections
# Tracking and Output unit
PULLIN_EPOCHS = 2
LOSS_EPOCHS = 4
LOCK_EPOCHS = PULLIN_EPOCHS + 4
LOSS_MARGIN = 2
SETTLE_SYMBOLS = 8
FREQUENCY_UNITS = 16

# A hand-over outside the pull-in range goes to track after PULLIN_EPOCHS
# boundaries and is lost after LOSS_EPOCHS periods there. The start may come
# up to two segments after the hand-over, and the loss follows the last
# boundary by a segment, so one period covers both.
FALSE_LOSS_EPOCHS = PULLIN_EPOCHS + LOSS_EPOCHS + 1

# name, code, phase, carrier step in 2^-16 cycle, phase0, amplitude, noise,
# symbol chips, data seed, noise seed, code periods, acquisition phase error,
# extra settings
SCENARIOS = [
    ("basic", 0, 700, 30.0, 0, 40, 16, 256, 44257, 2463534242, 20, 0, {}),
    ("weak_short", 2, 1534, -50.0, 1 << 30, 20, 24, 64, 4660, 19088743, 24, 0, {"errors": 3}),
    ("long_late", 1, 17, 63.5, 99 << 24, 30, 16, 1000, 771, 5551212, 30, 1, {}),
    ("odd_early", 3, 1999, -63.9, 7 << 28, 60, 8, 333, 9001, 31337, 20, -1, {}),
    ("loss", 0, 345, -20.0, 3 << 29, 40, 16, 100, 1234, 987654321, 34, 0,
     {"remove": [(12, 20, None)], "handovers": [(2, 0, None), (21, 0, None)]}),
    ("loss_quiet", 1, 1800, 45.0, 5 << 28, 30, 16, 512, 777, 13579, 18, 0, {"remove": [(10, 18, 0)]}),
    ("backpressure", 2, 1200, 10.0, 0, 40, 8, 16, 4321, 1122334455, 12, 0,
     {"stall": (8, 9), "clear": 10}),
    ("strong", 3, 1023, 0.0, 1 << 29, 120, 2, 1023, 513, 3735928559, 30, 0, {}),

    # hand-overs more than a quarter cycle a segment off, above then below
    ("off_140", 0, 700, 30.0, 0, 40, 16, 137, 44257, 2463534242, 18, 0,
     {"offbin": True, "handovers": [(2, 0, 170), (10, 1, -110)]}),
    ("off_171", 1, 96, -41.7, 1 << 31, 20, 0, 137, 3120, 77777, 18, 0,
     {"offbin": True, "handovers": [(2, 0, 129), (10, 0, -213)]}),
    ("off_200", 2, 1333, 12.3, 5 << 27, 60, 16, 500, 9001, 424242, 18, -1,
     {"offbin": True, "handovers": [(2, 0, 212), (10, 0, -188)]}),
    ("off_250", 3, 2011, -63.0, 3 << 29, 30, 0, 1023, 17, 5150, 18, 0,
     {"offbin": True, "handovers": [(2, 1, 187), (10, 0, -313)]}),

    # hand-overs a quarter cycle and nearly a whole cycle a segment below, short symbols
    ("off_128_short", 3, 1147, -762.0, 381405007, 24, 0, 64, 32011, 1, 18, 0,
     {"offbin": True, "handovers": [(2.213, 0, -890), (10.133, 0, -890)]}),
    ("off_472_short", 0, 346, 538.0, 3435058134, 53, 0, 65, 15435, 1, 18, 0,
     {"offbin": True, "handovers": [(2.32, 0, 66)]}),
]


def nearest_bin(units):
    return int(round(units / 128.0)) * 128


def random_scenarios(count, seed):
    generator = np.random.default_rng(seed)
    scenarios = []
    for number in range(count):
        chips = int(generator.integers(16, 1024))
        scenarios.append((f"random{number}", int(generator.integers(0, 4)), int(generator.integers(0, BLOCK)),
                          float(generator.uniform(-63.9, 63.9)), int(generator.integers(0, 2**32)),
                          int(generator.integers(20, 61)), int(generator.choice([0, 8, 16, 24])), chips,
                          int(generator.integers(1, 2**16)), int(generator.integers(1, 2**32)),
                          24 if chips < 512 else 32, int(generator.integers(-1, 2)), {"errors": 1}))
    return scenarios


def uplink_draw(generator, amplitudes, noises, lengths):
    return (int(generator.integers(0, 4)), int(generator.integers(0, BLOCK)),
            round(float(generator.uniform(-1000.0, 1000.0)), 4), int(generator.integers(0, 2**32)),
            int(generator.integers(amplitudes[0], amplitudes[1] + 1)),
            int(generator.integers(noises[0], noises[1] + 1)), int(generator.integers(lengths[0], lengths[1] + 1)),
            int(generator.integers(1, 2**16)), int(generator.integers(1, 2**32)))


def corner_scenarios(count, seed, amplitudes, noises, lengths, drift):
    generator = np.random.default_rng(seed)
    scenarios = []
    for number in range(count):
        code, phi0, units, phase0, amplitude, noise, chips, data_seed, noise_seed = \
            uplink_draw(generator, amplitudes, noises, lengths)
        rate = drift * float(generator.choice([-1.0, 1.0]))
        period = int(generator.integers(8, 17))

        # Make three hand-overs, each followed by a stop of the uplink. Under
        # a drift the handed phase is the uplink's or one sample ahead of it,
        # so that it stays within a sample while the code loop starts.
        hold = LOCK_EPOCHS + math.ceil((SETTLE_SYMBOLS + 8) * 2 * chips / BLOCK) + 1
        if drift:
            hold = max(hold, LOCK_EPOCHS + 16)
        quiet = LOSS_EPOCHS + LOSS_MARGIN + 1
        handovers = []
        removals = []
        first = 2
        for _ in range(3):
            step = int(generator.integers(math.ceil(units - 64), math.floor(units + 64) + 1))
            late = round(float(generator.uniform(0.0, 1.0)), 3)
            error = int(generator.integers(-1, 2))
            if rate:
                error = int(generator.integers(0, 2)) * (1 if rate > 0 else -1)
            handovers.append((first + late, error, step))
            removals.append((first + hold, first + hold + quiet, int(generator.choice([noise, 0]))))
            first += hold + quiet + 1
        extra = {"handovers": handovers, "remove": removals, "drift": rate, "period": period}
        scenarios.append((f"corner{seed}_{number}", code, phi0, units, phase0, amplitude, noise, chips,
                          data_seed, noise_seed, first - 1, 0, extra))
    return scenarios


def offbin_scenarios(count, seed, amplitudes, noises, lengths, offsets, alternate):
    generator = np.random.default_rng(seed)
    scenarios = []
    for number in range(count):
        code, phi0, units, phase0, amplitude, noise, chips, data_seed, noise_seed = \
            uplink_draw(generator, amplitudes, noises, lengths)
        handovers = []
        for index in range(3):
            offset = float(generator.uniform(offsets[0], offsets[1])) * float(generator.choice([-1.0, 1.0]))
            late = round(float(generator.uniform(0.0, 1.0)), 3)
            handovers.append((2 + index * (FALSE_LOSS_EPOCHS + 2) + late, int(generator.integers(-1, 2)),
                              int(round(units + offset))))
        extra = {"handovers": handovers, "offbin": True, "period": int(generator.integers(8, 17))}

        # Step the symbol edge by one chip from uplink to uplink rather than
        # draw it, so that any 64 uplinks of a seed put it on every chip of a
        # segment at each hand-over.
        if alternate:
            extra["alternate"] = True
            extra["edge"] = (seed + number) % SEGMENT_CHIPS
        scenarios.append((f"offbin{seed}_{number}", code, phi0, units, phase0, amplitude, noise, chips,
                          data_seed, noise_seed, 2 + 3 * (FALSE_LOSS_EPOCHS + 2), 0, extra))
    return scenarios


def build(verbose):
    binary = os.path.join(BUILD, "obj", "Vtrk_tb")
    newest = max(os.path.getmtime(os.path.join(ROOT, path)) for path in SOURCES)
    if os.path.exists(binary) and os.path.getmtime(binary) > newest:
        print("build: up to date")
        return binary
    print("build: verilator")
    command = ["verilator", "--binary", "--timing", "-j", "4", "-Wno-fatal", "--top-module", "trk_tb",
               "-Mdir", os.path.join(BUILD, "obj"), "-o", "Vtrk_tb"] + [os.path.join(ROOT, path) for path in SOURCES]
    result = subprocess.run(command, capture_output=not verbose, text=True)
    if result.returncode != 0:
        print(result.stdout[-4000:] if result.stdout else "")
        print(result.stderr[-4000:] if result.stderr else "")
        raise SystemExit("FAIL build")
    return binary


def write_codes(path):
    words = tcr_model.store_words(tcr_model.gold_codes())

    # Write through a rename, because runs side by side read this file.
    partial = f"{path}.{os.getpid()}"
    with open(partial, "w") as handle:
        handle.write("// tests/unit/trk/run_trk.py\n")
        for word in words:
            handle.write(f"{word:016x}\n")
    os.replace(partial, path)


def make_samples(scenario, path):
    name, code, phi0, units, phase0, amplitude, noise, chips, data_seed, noise_seed, periods, _, extra = scenario
    step = int(round(units * 65536)) % 2**32
    step = step - 2**32 if step >= 2**31 else step
    values = [code, phi0, step, phase0, amplitude, noise, chips, data_seed, noise_seed, 1, 0, 128, 1, 0, 4]
    drift = extra.get("drift", 0)
    edge = extra.get("edge", 0)
    alternate = extra.get("alternate", False)
    signal = uplink.Scenario(name, values, drift, edge, alternate)
    count = periods * BLOCK
    if count > SAMPLE_LIMIT:
        raise SystemExit(f"FAIL {name}: {count} samples, the testbench holds {SAMPLE_LIMIT}")
    codes = tcr_model.gold_codes()
    i, q = uplink.samples(signal, codes[code], count)

    # replace the uplink by its noise alone, or by zeros, over each removal span
    for first, last, quiet_noise in extra.get("remove", []):
        quiet_values = values[:4] + [0, noise if quiet_noise is None else quiet_noise] + values[6:]
        i0, q0 = uplink.samples(uplink.Scenario(name, quiet_values, drift, edge, alternate), codes[code], count)
        i[first * BLOCK:last * BLOCK] = i0[first * BLOCK:last * BLOCK]
        q[first * BLOCK:last * BLOCK] = q0[first * BLOCK:last * BLOCK]

    with open(path, "w") as handle:
        handle.write("// tests/unit/trk/run_trk.py\n")
        for value_i, value_q in zip(i, q):
            handle.write(f"{int(value_i) & 0xFF:02x}{int(value_q) & 0xFF:02x}\n")
    return signal, count


def parse(lines):
    events = {"STATE": [], "BEAT": [], "MADE": [], "LOST": [], "OVERFLOW": [], "ACQ": [], "FAIL": [], "CODE": [],
              "FREQ": []}
    for line in lines:
        parts = line.split()
        if parts and parts[0] in events:
            events[parts[0]].append([int(part, 16) if index == 5 and parts[0] == "STATE" else int(part)
                                     for index, part in enumerate(parts[1:], 1)])
    return events


def cyclic_distance(a, b):
    difference = (int(a) - int(b)) % BLOCK
    return min(difference, BLOCK - difference)


def symbol_signs(made, signal, data, start, end):
    chips = signal.symbol_chips
    symbols = [(k, value) for k, mark, value, _ in made if not mark and start <= k < end][SETTLE_SYMBOLS:]
    signs = np.array([1 if value >= 0 else -1 for _, value in symbols], dtype=int)
    bits = np.array([1 - 2 * int(data[int(uplink.symbol_index(signal, k - chips))]) for k, _ in symbols], dtype=int)
    return signs, bits


def polarity_errors(agreement):
    """Errors against the polarity of the first symbols, and the symbol from which the rest are inverted."""
    if len(agreement) == 0:
        return 0, None
    polarity = 1 if agreement[:SETTLE_SYMBOLS].sum() >= 0 else -1
    wrong = agreement != polarity
    inverted = None
    for index in range(len(wrong) - 2):
        if wrong[index:].mean() > 0.5 and wrong[index:index + 3].all():
            inverted = index
            break
    return int(wrong.sum()), inverted


def lock_spans(states, start, end):
    """Samples from [start, end) at which both flags are set in track, each with the sample that clears one."""
    spans = []
    locked = None
    for k, state, carrier, code in states:
        if not start <= k < end:
            continue
        both = state == 2 and carrier and code
        if both and locked is None:
            locked = k
        elif not both and locked is not None:
            spans.append((locked, k))
            locked = None
    if locked is not None:
        spans.append((locked, end))
    return spans


def frequency_at(frequencies, k):
    before = [value for sample, value in frequencies if sample <= k]
    return before[-1] if before else 0


def edge_chip(signal, k):
    """Chip of a segment at which symbols start, in the code period of sample k."""
    return (int(k - signal.phi0) // BLOCK + 1 - signal.edge) % SEGMENT_CHIPS


def symbol_kind(agreement):
    errors, _ = polarity_errors(agreement)
    if len(agreement) < 4:
        return f"{len(agreement)} symbols to compare"
    if errors > len(agreement) // 4:
        return f"symbols off the data, {errors} of {len(agreement)} wrong"
    return f"symbols following the data, {errors} of {len(agreement)} wrong"


def check_offbin(scenario, signal, events, data, start, end, handed_phase, corrupt, stats, failures):
    units, periods, extra = scenario[3], scenario[10], scenario[12]
    last = end >= periods * BLOCK
    end = min(end, periods * BLOCK)
    states = [(k, state, carrier, code) for k, state, carrier, code, _ in events["STATE"]]
    frequencies = [(k, value) for k, value in events["FREQ"]]
    changes = [(k, phase) for k, phase in events["CODE"] if start <= k < end]
    made = [tuple(item) for item in events["MADE"]]
    losses = [item[0] for item in events["LOST"] if start <= item[0] < end]
    allowed = extra.get("errors", 0)
    expected_units = units + (3 * FREQUENCY_UNITS if corrupt else 0)
    spans = lock_spans(states, start, end)
    deadline = start + FALSE_LOSS_EPOCHS * BLOCK
    lost_at = losses[0] if losses else None

    # every lock away from the uplink's step fails
    away = [(lock, release) for lock, release in spans if abs(frequency_at(frequencies, lock) - units) > FREQUENCY_UNITS]
    if away:
        lock, release = away[0]
        offset = frequency_at(frequencies, lock) - units
        held = [value - units for k, value in frequencies if away[0][0] < k < away[-1][1]]
        farthest = max([offset] + held, key=abs)
        kind = symbol_kind(np.multiply(*symbol_signs(made, signal, data, lock, release)))
        if signal.alternate:
            kind += f", symbol edges at chip {edge_chip(signal, lock)} of the segments"
        if lost_at is not None:
            outcome = f"lost {(lost_at - start) / BLOCK:.2f} code periods after the hand-over"
        else:
            outcome = f"not lost before the {'end of the run' if last else 'next hand-over'}"
        failures.append(f"lock away from the uplink's step: both flags set at sample {lock}, "
                        f"{(lock - start) / BLOCK:.2f} code periods after the hand-over at sample {start}, "
                        f"CARRIER_FREQ {offset:+.1f} units from the uplink's step (up to {farthest:+.1f}), "
                        f"{kind}, both flags held {sum(b - a for a, b in away) / BLOCK:.2f} code periods in "
                        f"{len(away)} lock{'s' if len(away) > 1 else ''}, {outcome}")

    # a lock or a loss within the bound
    first = spans[0][0] if spans else None
    if first is None and lost_at is not None and lost_at <= deadline:
        late = (lost_at - start) / BLOCK
        stats["false_loss"].append(late)
        print(f"  hand-over at sample {start} lost after {late:.2f} code periods, no lock")
    elif first is None or first > deadline:
        stats["undecided"] += 1
        failures.append(f"no lock and no loss within {FALSE_LOSS_EPOCHS} code periods of the hand-over at "
                        f"sample {start}")
    if away:
        stats["false"] += 1
        return
    if not spans:
        return

    # a lock pulled in onto the uplink's step
    lock, release = spans[0]
    stats["pulled"] += 1
    stats["pulled_lock"].append((lock - start) / BLOCK)
    before = [phase for k, phase in changes if k <= lock]
    phase = before[-1] if before else handed_phase
    truth = int(uplink.code_phase(signal, lock))
    if cyclic_distance(phase, truth) > (1 if signal.drift else 0):
        failures.append(f"code phase {phase} at the pulled-in lock at sample {lock}, uplink at {truth}")
    moved = [k for k, _ in changes if lock < k < release]
    if moved and not signal.drift:
        failures.append(f"code phase moved at sample {moved[0]}, after the pulled-in lock")
    print(f"  hand-over at sample {start} pulled in, lock {(lock - start) / BLOCK:.2f} code periods after it, "
          f"CARRIER_FREQ {frequency_at(frequencies, lock) - units:+.1f} units from the uplink's step")

    # both flags stay set while the uplink is there
    if release < end:
        stats["pulled_dropped"] += 1
        failures.append(f"a lock flag dropped at sample {release} after the pulled-in lock at sample {lock}, "
                        f"uplink present")
    if lost_at is not None:
        failures.append(f"lock lost at sample {lost_at} after the pulled-in lock at sample {lock}, uplink present")

    # CARRIER_FREQ stays on the uplink's step
    values = [frequency_at(frequencies, lock)] + [value for k, value in frequencies if lock < k < release]
    farthest = max(abs(value - expected_units) for value in values)
    stats["pulled_frequency"].append(farthest)
    if farthest > FREQUENCY_UNITS:
        stats["strayed"] += 1
        failures.append(f"CARRIER_FREQ {farthest:.1f} units from the uplink's step while both flags were set, "
                        f"after the pulled-in lock at sample {lock}")

    # symbols against the data after settling, one polarity per lock
    signs, bits = symbol_signs(made, signal, data, lock, release)
    if len(signs) == 0:
        print(f"  no symbols to check after the pulled-in lock at sample {lock}, CARRIER_FREQ within "
              f"{farthest:.1f} units")
        return
    if corrupt:
        bits[len(bits) // 2:] *= -1
    errors, inverted = polarity_errors(signs * bits)
    stats["pulled_symbols"] += len(signs)
    stats["pulled_errors"] += errors
    note = f", inverted from symbol {inverted + SETTLE_SYMBOLS + 1}" if inverted is not None else ""
    print(f"  {len(signs)} symbols checked after the pulled-in lock at sample {lock}, {errors} errors{note}, "
          f"CARRIER_FREQ within {farthest:.1f} units")
    if errors > allowed or inverted is not None:
        failures.append(f"{errors} symbol errors{note} after the pulled-in lock at sample {lock}, {allowed} allowed")


def check(scenario, signal, events, corrupt, stats):
    name, _, _, units, _, _, _, chips, _, _, _, _, extra = scenario
    failures = [" ".join(str(part) for part in item) for item in events["FAIL"]]
    handed = [(k, phase) for k, phase, _ in events["ACQ"]]
    states = [(k, state, carrier, code) for k, state, carrier, code, _ in events["STATE"]]
    lost = [item[0] for item in events["LOST"]]
    changes = [(k, phase) for k, phase in events["CODE"]]
    frequencies = [(k, value) for k, value in events["FREQ"]]
    made = [tuple(item) for item in events["MADE"]]
    removals = [first * BLOCK for first, _, _ in extra.get("remove", [])]
    data = tcr_model.symbol_bits(signal, 20000)
    allowed = extra.get("errors", 0)
    expected_units = units + (3 * FREQUENCY_UNITS if corrupt else 0)

    for index, (start, handed_phase) in enumerate(handed):
        end = handed[index + 1][0] if index + 1 < len(handed) else 1 << 40
        stop = min([first for first in removals if start <= first < end] + [end])
        locks = [k for k, state, carrier, code in states if start <= k < end and state == 2 and carrier and code]
        losses = [k for k in lost if start <= k < end]

        # a hand-over outside the pull-in range: a lock on the uplink's step, or a loss
        if extra.get("offbin"):
            check_offbin(scenario, signal, events, data, start, end, handed_phase, corrupt, stats, failures)
            continue

        # lock within the bound after the hand-over
        if not locks or locks[0] > min(stop, start + LOCK_EPOCHS * BLOCK):
            early = [k for k in losses if k < stop]
            reason = f", lost at sample {early[0]}" if early else ""
            failures.append(f"no lock within {LOCK_EPOCHS} code periods of the hand-over at sample {start}{reason}")
            continue
        lock = locks[0]
        stats["lock"].append((lock - start) / BLOCK)

        # the replica is on the uplink's code phase when both flags are set
        before = [phase for k, phase in changes if start <= k <= lock]
        phase = before[-1] if before else handed_phase
        truth = int(uplink.code_phase(signal, lock))
        tolerance = 1 if signal.drift else 0
        if cyclic_distance(phase, truth) > tolerance:
            failures.append(f"code phase {phase} at the lock at sample {lock}, uplink at {truth}")
        after = [(k, phase) for k, phase in changes if lock < k < stop]
        if signal.drift:
            samples = np.arange(lock, stop, 16)
            steps = [lock] + [k for k, _ in after]
            replica = np.array([phase] + [value for _, value in after])[np.searchsorted(steps, samples, "right") - 1]
            distance = (replica - uplink.code_phase(signal, samples)) % BLOCK
            worst = int(np.minimum(distance, BLOCK - distance).max())
            stats["code"].append(worst)
            if worst > 1:
                failures.append(f"code phase {worst} samples from the uplink's after the lock at sample {lock}")
        elif after:
            failures.append(f"code phase moved at sample {after[0][0]}, after the lock")
        trail = [handed_phase]
        for value in before:
            if value != trail[-1]:
                trail.append(value)
        trail = " -> ".join(str(value) for value in trail)
        print(f"  lock {(lock - start) / BLOCK:.2f} code periods after the hand-over at sample {start}, "
              f"code phase {trail}, {len(after)} steps in lock")

        # both flags stay set and the lock holds while the uplink is there
        dropped = [k for k, state, carrier, code in states if lock < k < stop and not (state == 2 and carrier and code)]
        if dropped:
            stats["dropped"] += 1
            failures.append(f"a lock flag dropped at sample {dropped[0]}, uplink present")
        held = [k for k in losses if k < stop]
        if held:
            failures.append(f"lock lost at sample {held[0]}, uplink present")

        # CARRIER_FREQ against the uplink's step
        current = [value for k, value in frequencies if k <= lock]
        values = current[-1:] + [value for k, value in frequencies if lock < k < stop]
        worst = max(abs(value - expected_units) for value in values)
        stats["frequency"].append(worst)
        if worst > FREQUENCY_UNITS:
            failures.append(f"CARRIER_FREQ {worst:.1f} units from the uplink's step after the lock at sample {lock}")

        # symbols against the data after settling, one polarity per lock
        signs, bits = symbol_signs(made, signal, data, lock, stop)
        if len(signs) == 0:
            failures.append(f"no symbols after the lock at sample {lock}")
        else:
            if corrupt:
                bits[len(bits) // 2:] *= -1
            errors, inverted = polarity_errors(signs * bits)
            stats["symbols"] += len(signs)
            stats["errors"] += errors
            note = f", inverted from symbol {inverted + SETTLE_SYMBOLS + 1}" if inverted is not None else ""
            print(f"  {len(signs)} symbols checked after the lock at sample {lock}, {errors} errors{note}, "
                  f"CARRIER_FREQ within {worst:.1f} units")
            if errors > allowed or inverted is not None:
                failures.append(f"{errors} symbol errors{note}, {allowed} allowed")

        # loss within the bound after the uplink stops
        if stop < end:
            after_stop = [k for k in losses if k >= stop]
            if not after_stop or after_stop[0] > stop + (LOSS_EPOCHS + LOSS_MARGIN) * BLOCK:
                failures.append(f"no loss of lock within {LOSS_EPOCHS + LOSS_MARGIN} code periods "
                                f"of the stop at sample {stop}")
            else:
                stats["loss"].append((after_stop[0] - stop) / BLOCK)
                print(f"  lost {(after_stop[0] - stop) / BLOCK:.2f} code periods after the uplink stopped")

    # marks count by one and come every code period
    marks = [(k, value & 0xFF) for k, mark, value, _ in made if mark]
    for (k0, v0), (k1, v1) in zip(marks, marks[1:]):
        if v1 == 1 and k1 - k0 > BLOCK + 2:
            continue
        if v1 != (v0 + 1) & 0xFF or abs(k1 - k0 - BLOCK) > 2:
            failures.append(f"mark {v1} at sample {k1} after mark {v0} at sample {k0}")
            break
    if len(marks) < 4:
        failures.append(f"only {len(marks)} marks")
    else:
        print(f"  {len(marks)} marks, counting by one")

    # every beat leaves in order, less those made while the FIFO was full
    expected = [(mark, value) for _, mark, value, full in made if not full]
    delivered = [(mark, value) for _, mark, value in events["BEAT"]]
    if delivered != expected[:len(delivered)] or len(expected) - len(delivered) > 1:
        failures.append(f"beats out of order or lost: {len(delivered)} delivered, {len(expected)} expected")
    dropped = sum(1 for item in made if item[3])
    if "stall" in extra:
        overflow = events["OVERFLOW"]
        stall_start, stall_end = (period * BLOCK for period in extra["stall"])
        clear = extra["clear"] * BLOCK
        held = sum(1 for k, _, _, full in made if stall_start <= k < stall_end and not full)
        print(f"  stall: {held} beats held, {dropped} dropped, overflow {overflow}")
        if held != 16 or dropped == 0:
            failures.append(f"stall held {held} beats and dropped {dropped}")
        if not overflow or overflow[0][1] != 1 or not stall_start <= overflow[0][0] < stall_end:
            failures.append("overflow not set during the stall")
        if len(overflow) < 2 or overflow[1][1] != 0 or overflow[1][0] < clear:
            failures.append("overflow not cleared by the clear command")
    elif dropped:
        failures.append(f"{dropped} beats dropped without back-pressure")
    return failures


def run(binary, scenario, corrupt, period, stats):
    name, code, phi0, units, _, _, _, chips, _, _, periods, error, extra = scenario
    sample_path = os.path.join(BUILD, f"{name}.hex")
    signal, count = make_samples(scenario, sample_path)
    handovers = extra.get("handovers", [(2, error, extra.get("handover"))])
    arguments = [binary, f"+samples={sample_path}", f"+codes={os.path.join(BUILD, 'codes.hex')}",
                 f"+count={count}", f"+symbol_chips={chips}", f"+code={code}",
                 f"+period={period or extra.get('period', 8)}"]
    for index, (first, phase_error, step) in enumerate(handovers):
        suffix = str(index) if index else ""
        sample = int(round(first * BLOCK))
        step = nearest_bin(units) if step is None else step
        arguments += [f"+acq_sample{suffix}={sample}",
                      f"+acq_phase{suffix}={(int(uplink.code_phase(signal, sample)) + phase_error) % BLOCK}",
                      f"+acq_step{suffix}={step & 0xFFFF}"]
    if "stall" in extra:
        arguments += [f"+stall_start={extra['stall'][0] * BLOCK}", f"+stall_end={extra['stall'][1] * BLOCK}",
                      f"+clear={extra['clear'] * BLOCK}"]
    started = time.time()
    result = subprocess.run(arguments, capture_output=True, text=True, timeout=300)
    lines = result.stdout.splitlines()
    with open(os.path.join(BUILD, f"{name}.log"), "w") as handle:
        handle.write(result.stdout)
    if result.returncode != 0 or not any(line.startswith("DONE") for line in lines):
        return [f"simulation ended early (code {result.returncode})"], time.time() - started
    failures = check(scenario, signal, parse(lines), corrupt, stats)
    return failures, time.time() - started


def summary(stats):
    def worst(key, form):
        return form.format(max(stats[key])) if stats[key] else "none"

    if stats["lock"]:
        print(f"hand-overs: {len(stats['lock'])} locked, lock at most {worst('lock', '{:.2f}')} code periods "
              f"after the hand-over")
    if stats["loss"]:
        print(f"loss at most {worst('loss', '{:.2f}')} code periods after the uplink stopped "
              f"({len(stats['loss'])} stops)")
    if stats["false_loss"] or stats["pulled"] or stats["false"] or stats["undecided"]:
        print(f"hand-overs off the pull-in range: {len(stats['false_loss'])} lost, at most "
              f"{worst('false_loss', '{:.2f}')} code periods after the hand-over, {stats['pulled']} locked "
              f"on the uplink's step, {stats['false']} locked off it, {stats['undecided']} neither locked nor "
              f"lost in time")
    if stats["pulled"]:
        print(f"pulled-in locks: lock at most {worst('pulled_lock', '{:.2f}')} code periods after the hand-over, "
              f"CARRIER_FREQ at most {worst('pulled_frequency', '{:.1f}')} units from the uplink's step "
              f"({stats['strayed']} left it), {stats['pulled_errors']} symbol errors in {stats['pulled_symbols']}, "
              f"a flag dropped in {stats['pulled_dropped']} locks")
    if stats["frequency"]:
        print(f"CARRIER_FREQ at most {worst('frequency', '{:.1f}')} units from the uplink's step after the lock")
    if stats["code"]:
        print(f"code phase at most {worst('code', '{}')} samples from the drifting uplink's in lock")
    if stats["lock"]:
        print(f"{stats['errors']} symbol errors in {stats['symbols']}, a flag dropped in {stats['dropped']} locks")


def main():
    parser = argparse.ArgumentParser(description="Tracking and output unit test")
    parser.add_argument("names", nargs="*", help="scenarios to run (all if none)")
    parser.add_argument("--corrupt", action="store_true",
                        help="invert the expected symbols from the middle of each lock and move the expected "
                             "step, so both checks must fail")
    parser.add_argument("--random", type=int, default=0, metavar="N", help="run N random uplinks")
    parser.add_argument("--corner", type=int, default=0, metavar="N",
                        help="run N uplinks at the corner of the bounds, three hand-overs each")
    parser.add_argument("--offbin", type=int, default=0, metavar="N",
                        help="run N uplinks with three hand-overs off the pull-in range each")
    parser.add_argument("--amplitude", type=int, nargs=2, default=[20, 60], metavar=("LOW", "HIGH"))
    parser.add_argument("--noise", type=int, nargs=2, default=[0, 24], metavar=("LOW", "HIGH"))
    parser.add_argument("--chips", type=int, nargs=2, default=None, metavar=("LOW", "HIGH"),
                        help="symbol length range of the corner and off-range runs (64 to 1023 by default)")
    parser.add_argument("--offset", type=float, nargs=2, default=[140.0, 250.0], metavar=("LOW", "HIGH"),
                        help="Doppler error of an off-range hand-over in units of 2^-16 cycle per sample "
                             "(up to 2048)")
    parser.add_argument("--alternate", action="store_true",
                        help="alternating data in 64-chip symbols for the off-range runs, the symbol edge "
                             "stepped by one chip from uplink to uplink")
    parser.add_argument("--drift", type=float, default=0.0, metavar="RATE",
                        help="code drift of the corner runs in samples per code period, either sign")
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("--period", type=int, default=0,
                        help="clock cycles per sample (8 or more; 8, or drawn from 8 to 16 in the corner "
                             "and off-range runs, by default)")
    parser.add_argument("--verbose", action="store_true")
    options = parser.parse_args()
    if options.alternate and (options.chips or not options.offbin):
        parser.error("--alternate goes with --offbin and without --chips")
    if options.chips is None:
        options.chips = [SEGMENT_CHIPS] * 2 if options.alternate else [64, 1023]
    if not 16 <= options.chips[0] <= options.chips[1] <= 1023:
        parser.error("--chips needs 16 <= LOW <= HIGH <= 1023")
    if not 0 <= options.offset[0] <= options.offset[1] <= 2048:
        parser.error("--offset needs 0 <= LOW <= HIGH <= 2048")

    os.makedirs(BUILD, exist_ok=True)
    binary = build(options.verbose)
    write_codes(os.path.join(BUILD, "codes.hex"))
    if options.random:
        selected = random_scenarios(options.random, options.seed)
    elif options.corner:
        selected = corner_scenarios(options.corner, options.seed, options.amplitude, options.noise, options.chips,
                                    options.drift)
    elif options.offbin:
        selected = offbin_scenarios(options.offbin, options.seed, options.amplitude, options.noise, options.chips,
                                    options.offset, options.alternate)
    else:
        selected = [s for s in SCENARIOS if not options.names or s[0] in options.names]
    stats = {"lock": [], "loss": [], "false_loss": [], "frequency": [], "code": [], "symbols": 0, "errors": 0,
             "dropped": 0, "pulled": 0, "false": 0, "undecided": 0, "pulled_lock": [], "pulled_frequency": [],
             "pulled_symbols": 0, "pulled_errors": 0, "pulled_dropped": 0, "strayed": 0}
    failed = 0
    for scenario in selected:
        extra = scenario[12]
        drift = f", drift {extra['drift']:+.3f} samples per code period" if extra.get("drift") else ""
        data = f", alternating data, edge offset {extra['edge']} chips" if extra.get("alternate") else ""
        print(f"run {scenario[0]}: amplitude {scenario[5]}, noise {scenario[6]}, "
              f"{scenario[7]} chips per symbol{data}, {scenario[3]} units of Doppler{drift}")
        failures, seconds = run(binary, scenario, options.corrupt, options.period, stats)
        for failure in failures:
            print(f"  FAIL {failure}")
        print(f"  {'FAIL' if failures else 'PASS'} {scenario[0]} ({seconds:.1f} s)")
        failed += bool(failures)
    summary(stats)
    print(f"{len(selected) - failed} of {len(selected)} runs passed")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
