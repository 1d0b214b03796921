#!/usr/bin/env python3
# Tracking and output unit test

import argparse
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
SOURCES = ["rtl/trk.v", "rtl/code_generator.v", "rtl/cordic.v", "rtl/sine_table.v",
           "rtl/out_unit.v", "rtl/symbol_fifo.v", "tests/unit/trk/trk_tb.v"]

# Limits from the specification, sections Tracking and Output unit
LOCK_EPOCHS = 6
LOSS_MARGIN = 2
SETTLE_SYMBOLS = 8

# name, code, phase, carrier step in 2^-16 cycle, phase0, amplitude, noise,
# symbol chips, data seed, noise seed, code periods, acquisition phase error,
# extra settings
SCENARIOS = [
    ("basic", 0, 700, 30.0, 0, 40, 16, 256, 44257, 2463534242, 20, 0, {}),
    ("weak_short", 2, 1534, -50.0, 1 << 30, 20, 24, 64, 4660, 19088743, 24, 0, {"errors": 3}),
    ("long_late", 1, 17, 63.5, 99 << 24, 30, 16, 1000, 771, 5551212, 30, 1, {}),
    ("odd_early", 3, 1999, -63.9, 7 << 28, 60, 8, 333, 9001, 31337, 20, -1, {}),
    ("loss", 0, 345, -20.0, 3 << 29, 40, 16, 100, 1234, 987654321, 34, 0,
     {"remove": (12, 20), "reacquire": 21}),
    ("loss_quiet", 1, 1800, 45.0, 5 << 28, 30, 16, 512, 777, 13579, 18, 0, {"remove": (10, 18), "remove_noise": 0}),
    ("backpressure", 2, 1200, 10.0, 0, 40, 8, 16, 4321, 1122334455, 12, 0,
     {"stall": (8, 9), "clear": 10}),
    ("strong", 3, 1023, 0.0, 1 << 29, 120, 2, 1023, 513, 3735928559, 30, 0, {}),
]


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
    with open(path, "w") as handle:
        handle.write("// tests/unit/trk/run_trk.py\n")
        for word in words:
            handle.write(f"{word:016x}\n")


def make_samples(scenario, path):
    name, code, phi0, units, phase0, amplitude, noise, chips, data_seed, noise_seed, periods, _, extra = scenario
    step = int(round(units * 65536)) % 2**32
    step = step - 2**32 if step >= 2**31 else step
    values = [code, phi0, step, phase0, amplitude, noise, chips, data_seed, noise_seed, 1, 0, 128, 1, 0, 4]
    signal = uplink.Scenario(name, values)
    count = periods * BLOCK
    codes = tcr_model.gold_codes()
    i, q = uplink.samples(signal, codes[code], count)

    # replace the uplink by its noise alone over the removal span
    if "remove" in extra:
        quiet = uplink.Scenario(name, values[:4] + [0, extra.get("remove_noise", noise)] + values[6:])
        i0, q0 = uplink.samples(quiet, codes[code], count)
        first, last = (period * BLOCK for period in extra["remove"])
        i[first:last] = i0[first:last]
        q[first:last] = q0[first:last]

    with open(path, "w") as handle:
        handle.write("// tests/unit/trk/run_trk.py\n")
        for value_i, value_q in zip(i, q):
            handle.write(f"{int(value_i) & 0xFF:02x}{int(value_q) & 0xFF:02x}\n")
    return signal, count


def parse(lines):
    events = {"STATE": [], "BEAT": [], "MADE": [], "LOST": [], "OVERFLOW": [], "ACQ": [], "FAIL": [], "CODE": []}
    for line in lines:
        parts = line.split()
        if parts and parts[0] in events:
            events[parts[0]].append(parts[1:])
    return events


def check(scenario, signal, events, corrupt):
    name, _, phi0, _, _, _, _, chips, _, _, _, _, extra = scenario
    failures = [" ".join(item) for item in events["FAIL"]]
    acquisitions = [int(item[0]) for item in events["ACQ"]]
    states = [(int(k), int(state), int(carrier), int(code)) for k, state, carrier, code, _ in events["STATE"]]

    # lock within the bound after each hand-over
    lock_samples = []
    for start in acquisitions:
        locked = [k for k, state, carrier, code in states if k >= start and state == 2 and carrier and code]
        if not locked or locked[0] > start + LOCK_EPOCHS * BLOCK:
            failures.append(f"no lock within {LOCK_EPOCHS} code periods of the hand-over at sample {start}")
            continue
        lock_samples.append(locked[0])
        print(f"  lock {(locked[0] - start) / BLOCK:.2f} code periods after hand-over at sample {start}")

    # the replica ends on the uplink's code phase
    phases = [int(phase) for _, phase in events["CODE"]]
    changes = [int(k) for k, _ in events["CODE"]]
    if phases and phases[-1] != phi0:
        failures.append(f"code phase {phases[-1]} at the end, uplink at {phi0}")
    elif lock_samples and changes[-1] > lock_samples[-1]:
        failures.append(f"code phase moved at sample {changes[-1]}, after the lock")
    elif len(phases) > 1:
        print(f"  code phase {' -> '.join(str(phase) for phase in phases)}")

    # loss within the bound after the uplink is removed
    if "remove" in extra:
        removed = extra["remove"][0] * BLOCK
        lost = [int(item[0]) for item in events["LOST"] if int(item[0]) >= removed]
        limit = removed + (signal_loss_epochs() + LOSS_MARGIN) * BLOCK
        if not lost or lost[0] > limit:
            failures.append(f"no loss of lock within {signal_loss_epochs() + LOSS_MARGIN} code periods")
        else:
            print(f"  lost {(lost[0] - removed) / BLOCK:.2f} code periods after removal")
    elif events["LOST"]:
        failures.append(f"lock lost at sample {events['LOST'][0][0]}")

    # symbols against the data after lock and settling, one polarity per lock
    made = [(int(k), int(mark), int(value), int(full)) for k, mark, value, full in events["MADE"]]
    data = tcr_model.symbol_bits(signal, 20000)
    windows = []
    for index, lock in enumerate(lock_samples):
        end = lock_samples[index + 1] if index + 1 < len(lock_samples) else 1 << 40
        if "remove" in extra and index == 0:
            end = min(end, extra["remove"][0] * BLOCK)
        windows.append((lock, end))
    allowed = extra.get("errors", 0)
    total = 0
    for lock, end in windows:
        symbols = [(k, value) for k, mark, value, _ in made if not mark and lock <= k < end][SETTLE_SYMBOLS:]
        if not symbols:
            failures.append("no symbols after lock")
            continue
        signs = np.array([1 if value >= 0 else -1 for _, value in symbols])
        bits = np.array([1 - 2 * int(data[int(uplink.symbol_index(signal, k - chips))]) for k, _ in symbols])
        if corrupt:
            bits[len(bits) // 2] *= -1
        errors = min(int((signs != bits).sum()), int((signs != -bits).sum()))
        total += len(symbols)
        print(f"  {len(symbols)} symbols checked after lock at sample {lock}, {errors} errors")
        if errors > allowed:
            failures.append(f"{errors} symbol errors, {allowed} allowed")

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
    delivered = [(int(mark), int(value)) for _, mark, value in events["BEAT"]]
    if delivered != expected[:len(delivered)] or len(expected) - len(delivered) > 1:
        failures.append(f"beats out of order or lost: {len(delivered)} delivered, {len(expected)} expected")
    dropped = sum(1 for item in made if item[3])
    if "stall" in extra:
        overflow = [(int(k), int(value)) for k, value in events["OVERFLOW"]]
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
    return failures, total


def signal_loss_epochs():
    return 4


def run(binary, scenario, corrupt, period):
    name, code, phi0, units, _, _, _, chips, _, _, periods, error, extra = scenario
    sample_path = os.path.join(BUILD, f"{name}.hex")
    signal, count = make_samples(scenario, sample_path)
    acq_step = extra.get("handover", int(round(units / 128.0)) * 128)
    arguments = [binary, f"+samples={sample_path}", f"+codes={os.path.join(BUILD, 'codes.hex')}",
                 f"+count={count}", f"+acq_sample={2 * BLOCK}", f"+acq_phase={(phi0 + error) % BLOCK}",
                 f"+acq_step={acq_step & 0xFFFF}", f"+symbol_chips={chips}", f"+code={code}",
                 f"+period={period}"]
    if "reacquire" in extra:
        arguments.append(f"+reacquire={extra['reacquire'] * BLOCK}")
    if "stall" in extra:
        arguments += [f"+stall_start={extra['stall'][0] * BLOCK}", f"+stall_end={extra['stall'][1] * BLOCK}",
                      f"+clear={extra['clear'] * BLOCK}"]
    started = time.time()
    result = subprocess.run(arguments, capture_output=True, text=True, timeout=300)
    lines = result.stdout.splitlines()
    with open(os.path.join(BUILD, f"{name}.log"), "w") as handle:
        handle.write(result.stdout)
    if result.returncode != 0 or not any(line.startswith("DONE") for line in lines):
        return [f"simulation ended early (code {result.returncode})"], 0, time.time() - started
    failures, total = check(scenario, signal, parse(lines), corrupt)
    return failures, total, time.time() - started


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("names", nargs="*", help="scenarios to run (all if none)")
    parser.add_argument("--corrupt", action="store_true", help="flip one expected symbol, so the check must fail")
    parser.add_argument("--random", type=int, default=0, metavar="N", help="run N random uplinks instead")
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("--period", type=int, default=8, help="clock cycles per sample (8 or more)")
    parser.add_argument("--verbose", action="store_true")
    options = parser.parse_args()

    os.makedirs(BUILD, exist_ok=True)
    binary = build(options.verbose)
    write_codes(os.path.join(BUILD, "codes.hex"))
    if options.random:
        selected = random_scenarios(options.random, options.seed)
    else:
        selected = [s for s in SCENARIOS if not options.names or s[0] in options.names]
    failed = 0
    for scenario in selected:
        print(f"run {scenario[0]}: amplitude {scenario[5]}, noise {scenario[6]}, "
              f"{scenario[7]} chips per symbol, {scenario[3]} units of Doppler")
        failures, total, seconds = run(binary, scenario, options.corrupt, options.period)
        for failure in failures:
            print(f"  FAIL {failure}")
        print(f"  {'FAIL' if failures else 'PASS'} {scenario[0]} ({seconds:.1f} s)")
        failed += bool(failures)
    print(f"{len(selected) - failed} of {len(selected)} runs passed")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
