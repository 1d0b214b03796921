#!/usr/bin/env python3
"""Acquisition chain unit test"""

import argparse
import os
import subprocess
import sys

import numpy as np

ROOT = os.path.abspath(os.path.join(os.path.dirname(__file__), "..", "..", ".."))
BUILD = os.path.join(ROOT, "build", "unit", "acq")
HERE = os.path.join(ROOT, "tests", "unit", "acq")
SRAM = os.path.join(os.environ.get("PDK_ROOT", "/opt/pdk"), "ihp-sg13g2", "libs.ref", "sg13g2_sram", "verilog")

BLOCK = 2046
SWEEP_TABLE = {3: 14318, 4: 10228, 5: 10228}
SWEEP_GOAL = 10500

RTL = ["in_unit", "acq_ctrl", "mf_replay", "mf_core", "pmf", "psum",
       "tcr_sram_sp256x64", "tcr_sram_dp256x32", "tcr_clock_gate"]
MODELS = ["RM_IHPSG13_1P_256x64_c2_bm_bist.v", "RM_IHPSG13_1P_core_behavioral_bm_bist.v",
          "RM_IHPSG13_2P_256x32_c2_bm_bist.v", "RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v"]

# lint targets and the sizes they are linted at
LINT = [("in_unit", [None]), ("mf_replay", [None]), ("pmf", [None]), ("psum", [None]),
        ("mf_core", [3, 4, 5]), ("acq_ctrl", [3, 4, 5])]

# name, PMF_COUNT, dwell, bins, DOPPLER_START, DOPPLER_STEP, signal bin, phase, amplitude,
# noise, LEVEL_MANUAL, LEVEL_SHIFT, restart cycle, searched block
SCENARIOS = [
    ("edge_p4", 4, 1, 3, -128, 128, 1, 511, 40, 24, 0, 4, 0, 0),
    ("edge_p3", 3, 1, 3, -128, 128, 1, 1024, 40, 24, 0, 4, 0, 0),
    ("edge_p5", 5, 1, 3, -128, 128, 1, 1535, 40, 24, 0, 4, 0, 0),
    ("dwell2_p4", 4, 2, 2, 300, -200, 0, 1537, 12, 30, 1, 2, 0, 0),
    ("restart_p4", 4, 1, 2, 64, 64, 1, 7, 60, 10, 0, 6, 22000, 2),
]


# Specification arithmetic

def round_away(x):
    return int(np.sign(x) * np.floor(abs(x) + 0.5))


COS = np.array([round_away(16 * np.cos(2 * np.pi * k / 32)) for k in range(32)], dtype=np.int64)
SIN = np.array([round_away(16 * np.sin(2 * np.pi * k / 32)) for k in range(32)], dtype=np.int64)


def level_shifts(i, q, blocks, manual, shift):
    shifts = []
    for block in range(blocks):
        shifts.append(shift)
        if not manual:
            span = slice(BLOCK * block, BLOCK * (block + 1))
            mean = int(np.abs(i[span]).sum() + np.abs(q[span]).sum()) >> 12
            top = mean.bit_length() - 1 if mean > 0 else 0
            shift = min(max(top - 1, 0), 6)
    return shifts


def requantize(x, shift):
    return np.clip((x >> shift) + 4, 0, 7)


def pack(code_i, code_q):
    words = [0] * 256
    for n in range(BLOCK):
        words[n // 8] |= (int(code_i[n]) | (int(code_q[n]) << 3)) << (8 * (n % 8))
    return words


def mix(code_i, code_q, step):
    n = np.arange(BLOCK, dtype=np.int64)
    k = ((((n * step) & 0xFFFF) + 1024) >> 11) & 31
    value_i = 2 * code_i - 7
    value_q = 2 * code_q - 7
    mixed_i = np.clip((value_i * COS[k] + value_q * SIN[k] + 8) >> 4, -7, 7)
    mixed_q = np.clip((value_q * COS[k] - value_i * SIN[k] + 8) >> 4, -7, 7)
    return mixed_i, mixed_q


def sums(mixed_i, mixed_q, chips):
    phase = np.arange(BLOCK)[:, None, None]
    index = (phase + 128 * np.arange(16)[None, :, None] + 2 * np.arange(64)[None, None, :]) % BLOCK
    segments = chips.reshape(16, 64)[None, :, :]
    part_i = (mixed_i[index] * segments).sum(axis=2)
    part_q = (mixed_q[index] * segments).sum(axis=2)
    # the filter magnitude of "Correlation and sums"
    larger = np.maximum(np.abs(part_i), np.abs(part_q))
    smaller = np.minimum(np.abs(part_i), np.abs(part_q))
    value = np.maximum(larger, larger - (larger >> 3) + (smaller >> 1))
    return value.sum(axis=1)


# Stimulus

def make_case(scenario, rng):
    name, pmf, dwell, bins, start, step, signal_bin, phase, amplitude, noise, manual, shift, restart, block = scenario
    code = 1
    chips = [rng.integers(0, 2, 1023) for _ in range(4)]
    chips[(code + 1) % 4] = chips[code]

    # store words, chip 63 of word 15 set to 1 so that the mask is exercised
    store = []
    for bits in chips:
        padded = np.concatenate([bits, [1]])
        for word in range(16):
            store.append(sum(int(b) << c for c, b in enumerate(padded[64 * word:64 * word + 64])))

    # uplink at the signal bin's step, phase = sample at which chip 0 begins
    count = BLOCK * (6 if restart else 3)
    k = np.arange(count)
    values = 1 - 2 * chips[code][((k - phase) % BLOCK) // 2]
    carrier = ((start + signal_bin * step) & 0xFFFF) / 65536.0
    rotation = np.exp(2j * np.pi * (carrier * k + 0.3))
    signal = amplitude * values * rotation + noise * (rng.standard_normal(count) + 1j * rng.standard_normal(count))
    i = np.clip(np.round(signal.real), -128, 127).astype(np.int64)
    q = np.clip(np.round(signal.imag), -128, 127).astype(np.int64)
    return code, chips, store, i, q


def expected(scenario, chips, i, q):
    name, pmf, dwell, bins, start, step, signal_bin, phase, amplitude, noise, manual, shift, restart, block = scenario
    blocks = len(i) // BLOCK
    shifts = level_shifts(i, q, blocks, manual, shift)
    values = np.concatenate([1 - 2 * chips, [0]]).astype(np.int64)
    steps = [(start + b * step) & 0xFFFF for b in range(bins)]
    words = {}
    total = np.zeros((bins, BLOCK), dtype=np.int64)
    for searched in range(block, block + dwell):
        span = slice(BLOCK * searched, BLOCK * (searched + 1))
        code_i = requantize(i[span], shifts[searched])
        code_q = requantize(q[span], shifts[searched])
        words[searched] = pack(code_i, code_q)
        for b, d in enumerate(steps):
            total[b] += sums(*mix(code_i, code_q, d), values)
    best = int(np.argmax(total))
    best_bin, best_phase = divmod(best, BLOCK)
    return shifts, steps, words, total, best_bin, best_phase, int(total[best_bin, best_phase])


# Lint, build and run

def sources():
    files = [os.path.join(HERE, "lint.vlt"), os.path.join(HERE, "clock_gate_model.v")]
    files += [os.path.join(ROOT, "rtl", name + ".v") for name in RTL]
    files += [os.path.join(SRAM, name) for name in MODELS]
    return files


def lint():
    failures = 0
    for module, sizes in LINT:
        for pmf in sizes:
            command = ["verilator", "--lint-only", "-Wall", "-DFUNCTIONAL", "--top-module", module]
            if pmf is not None:
                command.append(f"-GPMF_COUNT={pmf}")
            result = subprocess.run(command + sources(), capture_output=True, text=True)
            messages = [line for line in (result.stdout + result.stderr).splitlines() if line.startswith("%")]
            label = module if pmf is None else f"{module} at PMF_COUNT {pmf}"
            if result.returncode != 0 or messages:
                failures += 1
                print(f"acq: lint {label}: FAIL")
                for line in messages[:10]:
                    print("  " + line)
            else:
                print(f"acq: lint {label}: clean", flush=True)
    return failures


def build(pmf):
    objects = os.path.join(BUILD, f"obj_p{pmf}")
    binary = os.path.join(objects, "acq_tb")
    command = ["verilator", "--binary", "--timing", "-j", "4", "-DFUNCTIONAL", f"-GPMF_COUNT={pmf}",
               "--top-module", "acq_tb", "-Mdir", objects, "-o", "acq_tb",
               os.path.join(HERE, "acq_tb.v")] + sources()
    log = os.path.join(BUILD, f"build_p{pmf}.log")
    print(f"acq: building PMF_COUNT {pmf}", flush=True)
    with open(log, "w") as handle:
        result = subprocess.run(command, stdout=handle, stderr=subprocess.STDOUT)
    if result.returncode != 0 or not os.path.exists(binary):
        print(f"acq: build failed, see {log}")
        return None
    return binary


def run(binary, scenario, case_dir):
    name, pmf, dwell, bins, start, step, signal_bin, phase, amplitude, noise, manual, shift, restart, block = scenario
    result = os.path.join(case_dir, "result.txt")
    if os.path.exists(result):
        os.remove(result)
    arguments = [binary, f"+samples={case_dir}/samples.hex", f"+codes={case_dir}/codes.hex",
                 f"+result={result}", f"+count={scenario_count(scenario)}", f"+dwell2={dwell - 1}",
                 "+code=1", f"+bins={bins}", f"+start={start & 0xFFFF}", f"+step={step & 0xFFFF}",
                 f"+threshold={case_threshold[name]}", f"+manual={manual}", f"+shift={shift}",
                 f"+restart={restart}"]
    log = os.path.join(case_dir, "run.log")
    with open(log, "w") as handle:
        process = subprocess.run(arguments, stdout=handle, stderr=subprocess.STDOUT, timeout=600)
    with open(log) as handle:
        for line in handle:
            if line.startswith("acq_tb:"):
                print("  " + line.rstrip())
    if process.returncode != 0 or not os.path.exists(result):
        return None
    return parse(result)


def scenario_count(scenario):
    return BLOCK * (6 if scenario[12] else 3)


def parse(path):
    values = {"buffer": {}, "sum": {}}
    with open(path) as handle:
        for line in handle:
            fields = line.split()
            if fields[0] == "buffer":
                values["buffer"][int(fields[1])] = (int(fields[2], 16), int(fields[3], 16))
            elif fields[0] == "sum":
                values["sum"][int(fields[1])] = int(fields[2])
            else:
                values[fields[0]] = [int(x) for x in fields[1:]]
    return values


case_threshold = {}


def check(scenario, measured, expect, corrupt):
    name, pmf, dwell, bins, start, step, signal_bin, phase, amplitude, noise, manual, shift, restart, block = scenario
    shifts, steps, words, total, best_bin, best_phase, best_peak = expect
    errors = []
    if corrupt:
        total = total.copy()
        total[bins - 1, phase] += 1

    searches = measured["searches"][0]
    done_count, done_phase, done_step, done_block = measured["done"]
    st_phase, st_bin, st_peak, st_block, cycles = measured["status"]
    full, stamp0, stamp1 = measured["stamps"]

    if searches != 1:
        errors.append(f"SEARCHES {searches}, expected 1")
    if done_count != 1:
        errors.append(f"{done_count} hand-overs, expected 1")
    if st_block != block or done_block != block:
        errors.append(f"block {st_block} (handed {done_block}), expected {block}")
    if (st_phase, st_bin, st_peak) != (best_phase, best_bin, best_peak):
        errors.append(f"result phase {st_phase} bin {st_bin} peak {st_peak}, "
                      f"expected phase {best_phase} bin {best_bin} peak {best_peak}")
    if done_phase != best_phase or done_step != steps[best_bin]:
        errors.append(f"handed phase {done_phase} step {done_step}, expected {best_phase} {steps[best_bin]}")

    # buffer contents of the searched blocks
    for searched, packed in words.items():
        column = 0 if stamp0 == searched else 1 if stamp1 == searched else None
        if column is None:
            errors.append(f"no buffer stamped {searched}")
            continue
        bad = 0
        for address in range(256):
            mask = (1 << 48) - 1 if address == 255 else (1 << 64) - 1
            if measured["buffer"][address][column] & mask != packed[address] & mask:
                bad += 1
        if bad:
            errors.append(f"block {searched} in buffer {column}: {bad} words differ")

    # sums of the last bin, every phase
    wrong = [p for p in range(BLOCK) if measured["sum"][p] != total[bins - 1, p]]
    if wrong:
        p = wrong[0]
        errors.append(f"{len(wrong)} sums differ, first phase {p}: {measured['sum'][p]}, "
                      f"expected {total[bins - 1, p]}")

    # sweep time
    sweep = cycles // (bins * dwell)
    table = SWEEP_TABLE[pmf]
    if sweep < table or sweep > table + 100:
        errors.append(f"sweep {sweep} cycles outside {table} to {table + 100}")
    if pmf == 4 and sweep > SWEEP_GOAL:
        errors.append(f"sweep {sweep} cycles over the goal of {SWEEP_GOAL}")
    return errors, sweep


def main():
    parser = argparse.ArgumentParser(description="acquisition chain unit test")
    parser.add_argument("--corrupt", action="store_true", help="add 1 to one expected sum, which must fail")
    parser.add_argument("--only", help="run one scenario")
    arguments = parser.parse_args()

    os.makedirs(BUILD, exist_ok=True)
    scenarios = [s for s in SCENARIOS if arguments.only in (None, s[0])]
    binaries = {}
    report = []
    failures = lint()
    if failures:
        report.append(f"lint: FAIL, {failures} targets")
    for scenario in scenarios:
        name, pmf = scenario[0], scenario[1]
        print(f"acq: scenario {name}", flush=True)
        if pmf not in binaries:
            binaries[pmf] = build(pmf)
        if binaries[pmf] is None:
            failures += 1
            report.append(f"{name}: FAIL, build")
            continue

        # write the stimulus and the model's answer
        rng = np.random.default_rng(sum(map(ord, name)))
        code, chips, store, i, q = make_case(scenario, rng)
        expect = expected(scenario, chips[code], i, q)
        case_threshold[name] = expect[6]
        case_dir = os.path.join(BUILD, name)
        os.makedirs(case_dir, exist_ok=True)
        with open(os.path.join(case_dir, "samples.hex"), "w") as handle:
            for a, b in zip(i, q):
                handle.write(f"{a & 0xFF:02x}{b & 0xFF:02x}\n")
        with open(os.path.join(case_dir, "codes.hex"), "w") as handle:
            for word in store:
                handle.write(f"{word:016x}\n")
        print(f"acq: level shifts {expect[0]}, expected phase {expect[5]} bin {expect[4]} peak {expect[6]}",
              flush=True)

        measured = run(binaries[pmf], scenario, case_dir)
        if measured is None:
            failures += 1
            report.append(f"{name}: FAIL, simulation")
            continue
        errors, sweep = check(scenario, measured, expect, arguments.corrupt)
        for error in errors:
            print(f"acq: {name}: {error}")
        status = "FAIL" if errors else "PASS"
        failures += bool(errors)
        report.append(f"{name}: {status}, PMF_COUNT {pmf}, sweep {sweep} cycles")

    print("acq: results")
    for line in report:
        print("  " + line)
    print("acq: PASS" if failures == 0 else f"acq: FAIL, {failures} failed checks")
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
