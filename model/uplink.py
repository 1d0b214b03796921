# Uplink generator

import math

import numpy as np

BLOCK = 2046
FIELDS = ("code", "phi0", "step", "phase0", "amplitude", "noise", "symbol_chips",
          "data_seed", "noise_seed", "bins", "dopp_start", "dopp_step", "dwell",
          "level_manual", "level_shift")


# Word 15 of a vector file holds the edge offset in bits 15:0 and this flag for alternating data
ALTERNATE_FLAG = 0x10000


class Scenario:

    def __init__(self, name, values, drift=0, edge=0, alternate=0):
        if len(values) != len(FIELDS):
            raise ValueError(f"scenario {name}: {len(values)} values, expected {len(FIELDS)}")
        self.name = name
        for field, value in zip(FIELDS, values):
            setattr(self, field, value)
        self.drift = drift
        self.edge = edge
        self.alternate = alternate
        self.check()

    def check(self):
        limits = {"code": (0, 3), "phi0": (0, 2045), "step": (-2**31, 2**31 - 1),
                  "phase0": (-2**31, 2**32 - 1), "amplitude": (0, 127), "noise": (0, 255),
                  "symbol_chips": (16, 1023), "data_seed": (1, 0xFFFF),
                  "noise_seed": (1, 0xFFFFFFFF), "bins": (0, 63),
                  "dopp_start": (-2**15, 2**15 - 1), "dopp_step": (-2**15, 2**15 - 1),
                  "dwell": (1, 2), "level_manual": (0, 1), "level_shift": (0, 7)}
        for field, (low, high) in limits.items():
            value = getattr(self, field)
            if not low <= value <= high:
                raise ValueError(f"scenario {self.name}: {field} = {value} outside {low}..{high}")

    def values(self):
        return [getattr(self, field) for field in FIELDS]

    def data_word(self):
        return self.edge | (ALTERNATE_FLAG if self.alternate else 0)


def read_scenarios(path):
    scenarios = []
    with open(path) as handle:
        for number, line in enumerate(handle, 1):
            text = line.split("#")[0].split("//")[0].strip()
            if not text:
                continue
            parts = text.split()
            try:
                values = [int(part, 10) for part in parts[1:]]

                # an edge offset and the alternating data flag may follow the search settings
                if len(values) > len(FIELDS) + 2:
                    raise ValueError(f"{len(values)} values, expected {len(FIELDS)} to {len(FIELDS) + 2}")
                extra = values[len(FIELDS):] + [0, 0]
                scenarios.append(Scenario(parts[0], values[:len(FIELDS)], edge=extra[0], alternate=extra[1]))
            except ValueError as error:
                raise ValueError(f"{path}:{number}: {error}") from None
    names = [scenario.name for scenario in scenarios]
    if len(set(names)) != len(names):
        raise ValueError(f"{path}: repeated scenario name")
    return scenarios


def lfsr_next(state):
    feedback = ((state >> 15) ^ (state >> 13) ^ (state >> 12) ^ (state >> 10)) & 1
    return ((state << 1) | feedback) & 0xFFFF


def data_states(seed, count):
    states = np.empty(count, dtype=np.int64)
    state = seed
    for index in range(count):
        states[index] = state
        state = lfsr_next(state)
    return states


def noise_draws(seed, count):
    draws = np.empty(count, dtype=np.int64)
    state = seed
    for index in range(count):
        state ^= (state << 13) & 0xFFFFFFFF
        state ^= state >> 17
        state ^= (state << 5) & 0xFFFFFFFF
        draws[index] = state
    return draws


def noise_values(draws, scale):
    byte_sum = (draws & 0xFF) + ((draws >> 8) & 0xFF) + ((draws >> 16) & 0xFF) + (draws >> 24)
    return ((byte_sum - 510) * scale) >> 6


def carrier_table(amplitude):
    # Use libm through the math module so that the table matches the bench exactly
    cosine = [math.floor(amplitude * math.cos(2.0 * math.pi * a / 1024.0) + 0.5) for a in range(1024)]
    sine = [math.floor(amplitude * math.sin(2.0 * math.pi * a / 1024.0) + 0.5) for a in range(1024)]
    return np.array(cosine, dtype=np.int64), np.array(sine, dtype=np.int64)


def code_slip(scenario, k):
    """Samples by which the code phase has moved at sample k (drift in samples per code period)."""
    k = np.asarray(k, dtype=np.int64)
    if not scenario.drift:
        return np.zeros_like(k)
    return np.floor(k * float(scenario.drift) / BLOCK).astype(np.int64)


def code_phase(scenario, k):
    return (scenario.phi0 + code_slip(scenario, k)) % BLOCK


def symbol_index(scenario, k):
    k = np.asarray(k, dtype=np.int64)
    if scenario.drift:
        k = k - code_slip(scenario, k)
    return (k + BLOCK - scenario.phi0 + 2 * scenario.edge) // (2 * scenario.symbol_chips)


def data_bits(scenario, count):
    """Data bit of symbols m = 0..count-1, 1 for a data value of -1."""
    if scenario.alternate:
        return np.arange(count, dtype=np.int64) & 1
    return data_states(scenario.data_seed, count) & 1


def samples(scenario, chip_bits, count):
    """I and Q of samples k = 0..count-1 after reset, as int64 arrays."""
    k = np.arange(count, dtype=np.int64)

    # code chip
    t = (k - scenario.phi0 - code_slip(scenario, k)) % BLOCK
    chip = 1 - 2 * np.asarray(chip_bits, dtype=np.int64)[t >> 1]

    # data symbol
    symbols = symbol_index(scenario, k)
    data = 1 - 2 * data_bits(scenario, int(symbols[-1]) + 1)[symbols]

    # carrier
    phase = (scenario.phase0 + k * scenario.step) % 2**32
    angle = phase >> 22
    cosine, sine = carrier_table(scenario.amplitude)

    # noise, I draw before Q draw
    draws = noise_draws(scenario.noise_seed, 2 * count)
    noise_i = noise_values(draws[0::2], scenario.noise)
    noise_q = noise_values(draws[1::2], scenario.noise)

    sign = chip * data
    i = np.clip(sign * cosine[angle] + noise_i, -128, 127)
    q = np.clip(sign * sine[angle] + noise_q, -128, 127)
    return i, q
