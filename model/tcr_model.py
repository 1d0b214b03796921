# Rainbowfish-TCR reference model

import numpy as np

from uplink import BLOCK, data_bits, symbol_index

CHIPS = 1023
WORDS = 16
WORD_CHIPS = 64
G2_DELAYS = (5, 6, 7, 8)


# Codes

def lfsr_sequence(taps):
    register = [1] * 10
    sequence = []
    for _ in range(CHIPS):
        sequence.append(register[9])
        feedback = 0
        for tap in taps:
            feedback ^= register[tap - 1]
        register = [feedback] + register[:9]
    return np.array(sequence, dtype=np.int64)


def gold_codes(delays=G2_DELAYS):
    """Chip bits (1 for chip value -1) of one Gold code per G2 delay."""
    g1 = lfsr_sequence((3, 10))
    g2 = lfsr_sequence((2, 3, 6, 8, 9, 10))
    index = np.arange(CHIPS)
    return np.array([g1 ^ g2[(index - delay) % CHIPS] for delay in delays])


def store_words(codes):
    """64-bit code store words, word 16c + w holding chips 64w..64w+63 of code c."""
    words = []
    for bits in codes:
        padded = np.concatenate([bits, [0]])
        for w in range(WORDS):
            value = 0
            for chip in range(WORD_CHIPS):
                value |= int(padded[WORD_CHIPS * w + chip]) << chip
            words.append(value)
    return words


def store_chips(word):
    return np.array([(word >> chip) & 1 for chip in range(WORD_CHIPS)], dtype=np.int64)


# Input unit

def msb(value):
    return value.bit_length() - 1 if value > 0 else 0


def level_shifts(i, q, blocks, manual, shift):
    shifts = []
    for block in range(blocks):
        shifts.append(shift)
        if manual:
            continue
        span = slice(BLOCK * block, BLOCK * (block + 1))
        total = int(np.abs(i[span]).sum() + np.abs(q[span]).sum())
        shift = min(max(msb(total >> 12) - 1, 0), 6)
    return shifts


def requantize(x, shift):
    return np.clip((x >> shift) + 4, 0, 7)


def pack_block(code_i, code_q):
    words = [0] * 256
    for n in range(BLOCK):
        lane = 8 * (n % 8)
        words[n // 8] |= (int(code_i[n]) << lane) | (int(code_q[n]) << (lane + 3))
    return words


def unpack_block(words):
    codes = np.array([(words[n // 8] >> (8 * (n % 8))) & 0x3F for n in range(BLOCK)], dtype=np.int64)
    return codes & 7, codes >> 3


# Carrier mixer

def round_away(x):
    return int(np.sign(x) * np.floor(abs(x) + 0.5))


MIX_COS = np.array([round_away(16 * np.cos(2 * np.pi * k / 32)) for k in range(32)], dtype=np.int64)
MIX_SIN = np.array([round_away(16 * np.sin(2 * np.pi * k / 32)) for k in range(32)], dtype=np.int64)


def bin_steps(scenario, steps=None):
    """16-bit NCO step of each bin: DOPPLER_START + b * DOPPLER_STEP, or the given steps, one for
    each bin, for a search in which DOPPLER_START or DOPPLER_STEP is written while it runs."""
    bins = scenario.bins & 0x3F
    bins = min(max(bins, 1), 32)
    if steps is not None:
        if len(steps) != bins:
            raise ValueError(f"scenario {scenario.name}: {len(steps)} bin steps for {bins} bins")
        return [step & 0xFFFF for step in steps]
    return [(scenario.dopp_start + b * scenario.dopp_step) & 0xFFFF for b in range(bins)]


def mix(value_i, value_q, steps):
    """Rotate one block by every bin's NCO, giving (bins, 2046) arrays."""
    n = np.arange(BLOCK, dtype=np.int64)
    theta = (n[None, :] * np.array(steps, dtype=np.int64)[:, None]) & 0xFFFF
    k = ((theta + 2**10) >> 11) & 31
    c = MIX_COS[k]
    s = MIX_SIN[k]
    mixed_i = np.clip((value_i * c + value_q * s + 8) >> 4, -7, 7)
    mixed_q = np.clip((value_q * c - value_i * s + 8) >> 4, -7, 7)
    return mixed_i, mixed_q


# Correlation

def segment_spectra(segments):
    """Conjugate spectra of filters given as (sample offset, 64 chip bits, masked chips)."""
    kernels = np.zeros((len(segments), BLOCK))
    for row, (offset, bits, masked) in enumerate(segments):
        values = 1 - 2 * np.asarray(bits, dtype=np.int64)
        values[list(masked)] = 0
        for chip in range(WORD_CHIPS):
            kernels[row, (offset + 2 * chip) % BLOCK] += values[chip]
    return np.conj(np.fft.fft(kernels))


def code_segments(bits):
    """The 16 segments of a 1,023-chip code, chip 1023 masked."""
    padded = np.concatenate([bits, [0]])
    return [(128 * g, padded[WORD_CHIPS * g:WORD_CHIPS * (g + 1)], [63] if g == WORDS - 1 else [])
            for g in range(WORDS)]


def correlate(mixed_i, mixed_q, spectra):
    """I and Q of every filter at every phase, (bins, filters, 2046) integers."""
    # Correlate I + jQ by FFT and round, since every result is an integer below 2^10
    z = np.fft.fft(mixed_i + 1j * mixed_q, axis=-1)
    result = np.fft.ifft(z[:, None, :] * spectra[None, :, :], axis=-1)
    exact_i = np.rint(result.real)
    exact_q = np.rint(result.imag)
    error = max(np.abs(result.real - exact_i).max(), np.abs(result.imag - exact_q).max())
    if error > 1e-6:
        raise ArithmeticError(f"correlation not integer, error {error}")
    return exact_i.astype(np.int64), exact_q.astype(np.int64)


def correlate_direct(mixed_i, mixed_q, bits, phase):
    """One phase of one bin summed term by term, for checking correlate()."""
    chips = 1 - 2 * np.concatenate([bits, [0]]).astype(np.int64)
    chips[CHIPS] = 0
    total = 0
    for g in range(WORDS):
        index = (phase + 128 * g + 2 * np.arange(WORD_CHIPS)) % BLOCK
        segment = chips[WORD_CHIPS * g:WORD_CHIPS * (g + 1)]
        total += int(magnitude(int((segment * mixed_i[index]).sum()), int((segment * mixed_q[index]).sum())))
    return total


def magnitude(value_i, value_q):
    """A filter's magnitude max(M, M - (M >> 3) + (m >> 1)), with M the larger and m the
    smaller of |I| and |Q|. Works on integers and integer arrays."""
    larger = np.maximum(np.abs(value_i), np.abs(value_q))
    smaller = np.minimum(np.abs(value_i), np.abs(value_q))
    return np.maximum(larger, larger - (larger >> 3) + (smaller >> 1))


def magnitude_sums(mixed_i, mixed_q, spectra):
    corr_i, corr_q = correlate(mixed_i, mixed_q, spectra)
    return magnitude(corr_i, corr_q).sum(axis=1)


# Peak and detection

def peak(sums):
    """Largest sum over (bins, phases), ties to the lower bin, then the lower phase."""
    index = int(np.argmax(sums))
    bin_, phase = divmod(index, BLOCK)
    return phase, bin_, int(sums[bin_, phase])


def detected(peak_sum, threshold):
    return peak_sum >= threshold


# Acquisition of a scenario

class Acquisition:

    def __init__(self, scenario, codes, i, q, blocks, steps=None):
        self.scenario = scenario
        self.steps = bin_steps(scenario, steps)
        self.shifts = level_shifts(i, q, blocks, scenario.level_manual, scenario.level_shift)
        self.mixed = []
        for block in range(blocks):
            span = slice(BLOCK * block, BLOCK * (block + 1))
            shift = self.shifts[block]
            words = pack_block(requantize(i[span], shift), requantize(q[span], shift))
            code_i, code_q = unpack_block(words)
            self.mixed.append(mix(2 * code_i - 7, 2 * code_q - 7, self.steps))
        self.spectra = segment_spectra(code_segments(codes[scenario.code]))
        self.block_sums = [magnitude_sums(mixed_i, mixed_q, self.spectra) for mixed_i, mixed_q in self.mixed]

    def sums(self, block):
        total = self.block_sums[block].copy()
        if self.scenario.dwell == 2:
            total += self.block_sums[block + 1]
        return total

    def row(self, block):
        return peak(self.sums(block))


# Search schedule

def passes(pmf_count, masked=True):
    """(stream offset, list of word indices) for each pass of one sweep."""
    schedule = []
    for q in range((WORDS + pmf_count - 1) // pmf_count):
        words = [q * pmf_count + k for k in range(pmf_count)]
        if masked:
            words = [word for word in words if word < WORDS]
        schedule.append(((128 * pmf_count * q) % BLOCK, words))
    return schedule


def pass_cycles(words):
    return BLOCK + 128 * len(words) - 1


def sweep_cycles(pmf_count, masked=True):
    return sum(pass_cycles(words) for _, words in passes(pmf_count, masked))


def search_cycles(pmf_count, bins, dwell):
    """SEARCH_CYCLES without the pipeline latency."""
    return bins * dwell * sweep_cycles(pmf_count)


def search_cycles_register(pmf_count, bins, dwell):
    """SEARCH_CYCLES as the register shows it, P + 17 cycles longer than the sweeps."""
    return search_cycles(pmf_count, bins, dwell) + pmf_count + 17


# Channel state

def handover_delay(pmf_count, bins, dwell, bin_):
    """clk_core cycles from the edge that takes the searched block's last sample to the hand-over
    cycle, the last with STATE 1, for a search that starts as the block is complete."""
    return 5 + search_cycles_register(pmf_count, bins, dwell) + bin_


def sweep_by_passes(acquisition, block, store, pmf_count, masked=True):
    """Sums of one block built pass by pass from the filters' store words."""
    base = 16 * acquisition.scenario.code
    total = np.zeros((len(acquisition.steps), BLOCK), dtype=np.int64)
    for offset, words in passes(pmf_count, masked):
        segments = []
        for word in words:
            # Words past 15 address the next code, as an unmasked filter would read them
            bits = store_chips(store[(base + word) % 64])
            segments.append((128 * word, bits, [63] if word == WORDS - 1 else []))
        mixed_i, mixed_q = acquisition.mixed[block]
        total += magnitude_sums(mixed_i, mixed_q, segment_spectra(segments))
    return total


# Tracking and output, behavioural

def symbol_bits(scenario, count):
    """Data bit of symbols m = 0..count-1 (0 for a +1 chip product)."""
    return [int(bit) for bit in data_bits(scenario, count)]


def symbol_of_sample(scenario, k):
    return int(symbol_index(scenario, k))


def epoch_samples(scenario, first_sample, count):
    """Sample numbers k at which the next count code epochs begin."""
    start = first_sample + (scenario.phi0 - first_sample) % BLOCK
    return [start + BLOCK * index for index in range(count)]


def mark_counts(first_count, count):
    return [(first_count + index) % 256 for index in range(count)]
