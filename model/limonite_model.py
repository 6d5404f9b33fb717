"""Bit-exact arithmetic of every Limonite unit, as plain functions on integers.
Sample arrays are int64 numpy arrays of 512 entries, shifts are arithmetic (floor)."""

import numpy as np

BURST_BITS = 256
HEADER_BITS = 32
PAYLOAD_BITS = 202
CRC_BITS = 16
TAIL_BITS = 6
CRC_COVERED_BITS = HEADER_BITS + PAYLOAD_BITS
SYMBOLS = 256
UNIQUE_WORD_SYMBOLS = 32
SLOT_SAMPLES = 512
OFFSETS = list(range(-8, 9))
DETECTOR_SAMPLES = 72
DETECTOR_DEADLINE = 960

DEFAULT_HEADER = 0xB4B791B2
DEFAULT_UNIQUE_WORD = 0xE26A9567D6132E2F
DEFAULT_THRESHOLD_1 = 0x0100
DEFAULT_THRESHOLD_2 = 0x0800
DEFAULT_LLR_SCALE = 6

GENERATOR_0 = 0o171
GENERATOR_1 = 0o133
CRC_POLYNOMIAL = 0x1021
RECIPROCAL_POLYNOMIAL = 0x0811

METRIC_MODULUS = 1024
METRIC_START_OTHER = 128
ERASURE_COST = 14


# integer helpers

def wrap(value, width):
    """Two's complement wrap of a Python int or int64 array to width bits."""
    mask = (1 << width) - 1
    half = 1 << (width - 1)
    return ((value + half) & mask) - half


def saturate(value, width):
    low = -(1 << (width - 1))
    high = (1 << (width - 1)) - 1
    if isinstance(value, np.ndarray):
        return np.clip(value, low, high)
    return max(low, min(high, value))


def sat12(value):
    return saturate(value, 12)


def sat16(value):
    return saturate(value, 16)


def parity(value):
    return bin(value).count("1") & 1


def field(value, width):
    """Unsigned bit field of a signed value (two's complement)."""
    return value & ((1 << width) - 1)


def sign_extend(value, width):
    value &= (1 << width) - 1
    return value - (1 << width) if value >> (width - 1) else value


# burst bits and CRC

def header_bits(header):
    """The 32 header bits in sending order, header bit 31 first."""
    return [(header >> (HEADER_BITS - 1 - i)) & 1 for i in range(HEADER_BITS)]


def crc16_xmodem(bits):
    crc = 0
    for bit in bits:
        feedback = ((crc >> 15) & 1) ^ bit
        crc = (crc << 1) & 0xFFFF
        if feedback:
            crc ^= CRC_POLYNOMIAL
    return crc


def crc_to_bits(crc):
    return [(crc >> (CRC_BITS - 1 - i)) & 1 for i in range(CRC_BITS)]


def burst_bits(header, payload):
    """Header, payload, CRC-16/XMODEM and tail: the 256 bits of one burst."""
    assert len(payload) == PAYLOAD_BITS
    covered = header_bits(header) + [int(bit) for bit in payload]
    return covered + crc_to_bits(crc16_xmodem(covered)) + [0] * TAIL_BITS


def crc_check_forward(bits):
    """CRC-16/XMODEM over bits 0..249 leaves zero."""
    return crc16_xmodem([int(bit) for bit in bits[:CRC_COVERED_BITS + CRC_BITS]]) == 0


def crc_check_reversed(bits):
    """Check as the traceback does it: bits 249 down to 0 through x^16 + x^11 + x^4 + 1.

    The all-zero word, which a pass of erasures decodes to, never counts as passed."""
    register = 0
    ones = 0
    for index in range(CRC_COVERED_BITS + CRC_BITS - 1, -1, -1):
        feedback = ((register >> 15) & 1) ^ int(bits[index])
        ones |= int(bits[index])
        register = (register << 1) & 0xFFFF
        if feedback:
            register ^= RECIPROCAL_POLYNOMIAL
    return register == 0 and ones == 1


# convolutional encoder and QPSK

def encode(bits):
    """Code bits (c0, c1) of each input bit, encoder starting in state 0."""
    state = 0
    code_0 = []
    code_1 = []
    for bit in bits:
        vector = int(bit) * 64 + state
        code_0.append(parity(vector & GENERATOR_0))
        code_1.append(parity(vector & GENERATOR_1))
        state = vector >> 1
    return np.array(code_0, dtype=np.int64), np.array(code_1, dtype=np.int64)


def qpsk(code_0, code_1):
    return 1 - 2 * np.asarray(code_0, dtype=np.int64), 1 - 2 * np.asarray(code_1, dtype=np.int64)


def burst_symbols(bits):
    return qpsk(*encode(bits))


def unique_word_from_header(header):
    code_0, code_1 = encode(header_bits(header))
    word = 0
    for n in range(UNIQUE_WORD_SYMBOLS):
        word |= int(code_0[n]) << (63 - 2 * n)
        word |= int(code_1[n]) << (62 - 2 * n)
    return word


def unique_word_symbols(unique_word):
    code_0 = [(unique_word >> (63 - 2 * n)) & 1 for n in range(UNIQUE_WORD_SYMBOLS)]
    code_1 = [(unique_word >> (62 - 2 * n)) & 1 for n in range(UNIQUE_WORD_SYMBOLS)]
    return qpsk(code_0, code_1)


# sample access

def mask_samples(samples, count):
    """Slot samples as every reader sees them: addresses at or above count read zero."""
    masked = np.array(samples, dtype=np.int64)
    masked[count:] = 0
    return masked


def symbol_sums(samples_i, samples_q, offset, symbols):
    """z_n = r[2n+o] + r[2n+o+1] for n in 0..symbols-1, zero outside the slot."""
    padded_i = np.zeros(SLOT_SAMPLES + 64, dtype=np.int64)
    padded_q = np.zeros(SLOT_SAMPLES + 64, dtype=np.int64)
    padded_i[16:16 + SLOT_SAMPLES] = samples_i
    padded_q[16:16 + SLOT_SAMPLES] = samples_q
    first = 16 + offset + 2 * np.arange(symbols)
    return padded_i[first] + padded_i[first + 1], padded_q[first] + padded_q[first + 1]


# detector

def correlate(samples_i, samples_q, offset, unique_word):
    """C(o): the unique word correlated at one offset, 20 bits each part."""
    z_i, z_q = symbol_sums(samples_i, samples_q, offset, UNIQUE_WORD_SYMBOLS)
    u_i, u_q = unique_word_symbols(unique_word)
    c_i = int(np.sum(z_i * u_i + z_q * u_q))
    c_q = int(np.sum(z_q * u_i - z_i * u_q))
    return wrap(c_i, 20), wrap(c_q, 20)


def correlation_power(c_i, c_q):
    short_i = wrap(c_i >> 4, 16)
    short_q = wrap(c_q >> 4, 16)
    return (short_i * short_i + short_q * short_q) & 0xFFFFFFFF


def gain_from_correlation(c_i, c_q):
    return sat16(c_i >> 3), sat16(c_q >> 3)


def detector_window(samples_i, samples_q, count, arrived_in_time):
    """Samples the detector sees: masked at count and limited to those in time (0..71)."""
    window_i = mask_samples(samples_i, count)
    window_q = mask_samples(samples_q, count)
    window_i[DETECTOR_SAMPLES:] = 0
    window_q[DETECTOR_SAMPLES:] = 0
    late = ~np.asarray(arrived_in_time[:DETECTOR_SAMPLES], dtype=bool)
    window_i[:DETECTOR_SAMPLES][late] = 0
    window_q[:DETECTOR_SAMPLES][late] = 0
    return window_i, window_q


def power_ratio(power_2, power_1):
    if power_1 == 0:
        return 255
    return min(255, (256 * power_2) // power_1)


def detect(window_i, window_q, unique_word, threshold_1, threshold_2):
    """Arrival search over o = -8..+8 in order; returns a dict of every detector result."""
    correlations = [correlate(window_i, window_q, offset, unique_word) for offset in OFFSETS]
    powers = [correlation_power(c_i, c_q) for c_i, c_q in correlations]

    index_1 = 0
    for index, power in enumerate(powers):
        if power > powers[index_1]:
            index_1 = index
    valid_1 = powers[index_1] >= threshold_1 * 256

    index_2 = None
    for index, power in enumerate(powers):
        if abs(index - index_1) < 2:
            continue
        if index_2 is None or power > powers[index_2]:
            index_2 = index
    valid_2 = valid_1 and powers[index_2] >= threshold_2 * 256

    result = {
        "correlations": correlations,
        "powers": powers,
        "count": int(valid_1) + int(valid_2),
        "offset_1": 0, "gain_1": (0, 0), "power_1": 0,
        "offset_2": 0, "gain_2": (0, 0), "power_2": 0,
        "ratio": 0,
    }
    if valid_1:
        result["offset_1"] = OFFSETS[index_1]
        result["gain_1"] = gain_from_correlation(*correlations[index_1])
        result["power_1"] = powers[index_1]
    if valid_2:
        result["offset_2"] = OFFSETS[index_2]
        result["gain_2"] = gain_from_correlation(*correlations[index_2])
        result["power_2"] = powers[index_2]
        result["ratio"] = power_ratio(powers[index_2], powers[index_1])
    return result


# demapper

def demap(samples_i, samples_q, offset, gain, scale):
    """256 LLR pairs of one pass; samples must already be masked."""
    g_i, g_q = gain
    z_i, z_q = symbol_sums(samples_i, samples_q, offset, SYMBOLS)
    z_i = wrap(z_i, 13)
    z_q = wrap(z_q, 13)
    y_i = z_i * g_i + z_q * g_q
    y_q = z_q * g_i - z_i * g_q
    q = g_i * g_i + g_q * g_q
    shift = max(q.bit_length() - 6, 0)
    t_i = y_i >> shift
    t_q = y_q >> shift
    llr_i = np.clip((t_i * scale + 4) >> 3, -7, 7)
    llr_q = np.clip((t_q * scale + 4) >> 3, -7, 7)
    return llr_i.astype(np.int64), llr_q.astype(np.int64)


def llr_byte(llr_i, llr_q):
    """Soft-buffer word {llrI[3:0], llrQ[3:0]}."""
    return (field(int(llr_i), 4) << 4) | field(int(llr_q), 4)


# Viterbi decoder

def _trellis():
    states = np.arange(64)
    predecessor = np.zeros((64, 2), dtype=np.int64)
    code_0 = np.zeros((64, 2), dtype=np.int64)
    code_1 = np.zeros((64, 2), dtype=np.int64)
    for new_state in states:
        bit = new_state >> 5
        for d in (0, 1):
            previous = ((new_state & 31) << 1) | d
            vector = bit * 64 + previous
            predecessor[new_state, d] = previous
            code_0[new_state, d] = parity(vector & GENERATOR_0)
            code_1[new_state, d] = parity(vector & GENERATOR_1)
    return predecessor, code_0, code_1


PREDECESSOR, BRANCH_CODE_0, BRANCH_CODE_1 = _trellis()


def cost(code_bit, llr):
    return 7 + llr if code_bit else 7 - llr


def branch_metrics(llr_i, llr_q):
    """Branch metric of both branches into each of the 64 new states, 0..28."""
    return (np.where(BRANCH_CODE_0 == 1, 7 + llr_i, 7 - llr_i)
            + np.where(BRANCH_CODE_1 == 1, 7 + llr_q, 7 - llr_q))


def start_metrics():
    metrics = np.full(64, METRIC_START_OTHER, dtype=np.int64)
    metrics[0] = 0
    return metrics


def acs_step(metrics, llr_i, llr_q):
    """One trellis step: 10-bit metrics compared modulo 1,024, ties take d = 0."""
    candidates = (metrics[PREDECESSOR] + branch_metrics(int(llr_i), int(llr_q))) % METRIC_MODULUS
    difference = (candidates[:, 1] - candidates[:, 0]) % METRIC_MODULUS
    decisions = (difference >= METRIC_MODULUS // 2).astype(np.int64)
    new_metrics = candidates[np.arange(64), decisions]
    return new_metrics, decisions


def viterbi_decisions(llr_i, llr_q, keep_metrics=False):
    """Decisions [step, state] of the 256 steps, and the metrics after each step if asked."""
    metrics = start_metrics()
    decisions = np.zeros((SYMBOLS, 64), dtype=np.int64)
    history = []
    for step in range(SYMBOLS):
        metrics, decisions[step] = acs_step(metrics, llr_i[step], llr_q[step])
        if keep_metrics:
            history.append(metrics.copy())
    return decisions, history


def survivor_words(decisions_of_step):
    """The two 32-bit survivor words of one step: half 0 holds states 0..31, bit j = state j."""
    words = []
    for half in (0, 1):
        word = 0
        for j in range(32):
            word |= int(decisions_of_step[32 * half + j]) << j
        words.append(word)
    return words


def traceback(decisions):
    """Decoded bits 0..255 from a traceback that starts in state 0 after step 255."""
    bits = [0] * SYMBOLS
    state = 0
    for step in range(SYMBOLS - 1, -1, -1):
        bits[step] = (state >> 5) & 1
        state = ((state & 31) << 1) | int(decisions[step, state])
    return bits


def bits_to_words(bits):
    """Eight 32-bit words, bit 32w of the burst in bit 31 of word w."""
    words = []
    for w in range(8):
        word = 0
        for k in range(32):
            word |= int(bits[32 * w + k]) << (31 - k)
        words.append(word)
    return words


def words_to_bits(words):
    return [(words[k // 32] >> (31 - k % 32)) & 1 for k in range(SYMBOLS)]


def decode(llr_i, llr_q):
    decisions, _ = viterbi_decisions(llr_i, llr_q)
    bits = traceback(decisions)
    return bits, crc_check_reversed(bits)


# re-estimator

def reestimate(samples_i, samples_q, offset, bits):
    """A and B: the re-encoded strong burst correlated over each half of the slot."""
    s_i, s_q = burst_symbols(bits)
    z_i, z_q = symbol_sums(samples_i, samples_q, offset, SYMBOLS)
    p_i = z_i * s_i + z_q * s_q
    p_q = z_q * s_i - z_i * s_q
    a = (wrap(int(np.sum(p_i[:128])), 24), wrap(int(np.sum(p_q[:128])), 24))
    b = (wrap(int(np.sum(p_i[128:])), 24), wrap(int(np.sum(p_q[128:])), 24))
    return a, b


def estimate_fields(a, b):
    """Record words 4 and 5: sat16(A >>> 5) and sat16((B - A) >>> 5)."""
    gain = (sat16(a[0] >> 5), sat16(a[1] >> 5))
    change = (sat16((b[0] - a[0]) >> 5), sat16((b[1] - a[1]) >> 5))
    return gain, change


# regenerator and subtractor

def regenerate(samples_i, samples_q, offset, a, b, bits):
    """Residual written to all 512 addresses, and the regenerated values v, for masked samples."""
    s_i, s_q = burst_symbols(bits)
    delta_i = b[0] - a[0]
    delta_q = b[1] - a[1]
    accumulator_i = wrap(256 * a[0] - 127 * delta_i, 32)
    accumulator_q = wrap(256 * a[1] - 127 * delta_q, 32)
    amplitude_i = []
    amplitude_q = []
    for n in range(SYMBOLS):
        amplitude_i.append(accumulator_i)
        amplitude_q.append(accumulator_q)
        accumulator_i = wrap(accumulator_i + 2 * delta_i, 32)
        accumulator_q = wrap(accumulator_q + 2 * delta_q, 32)

    regenerated_i = np.zeros(SLOT_SAMPLES, dtype=np.int64)
    regenerated_q = np.zeros(SLOT_SAMPLES, dtype=np.int64)
    for i in range(SLOT_SAMPLES):
        n = (i - offset) >> 1
        if 0 <= n < SYMBOLS:
            q_i = amplitude_i[n]
            q_q = amplitude_q[n]
            sym_i = int(s_i[n])
            sym_q = int(s_q[n])
            regenerated_i[i] = (q_i * sym_i - q_q * sym_q + (1 << 16)) >> 17
            regenerated_q[i] = (q_q * sym_i + q_i * sym_q + (1 << 16)) >> 17

    residual_i = sat12(np.asarray(samples_i, dtype=np.int64) - regenerated_i)
    residual_q = sat12(np.asarray(samples_q, dtype=np.int64) - regenerated_q)
    return residual_i, residual_q, regenerated_i, regenerated_q


# record

def pack_gain(gain):
    return (field(gain[0], 16) << 16) | field(gain[1], 16)


def record_words(slot, result):
    """The 23-word record of one slot."""
    detection = result["detection"]
    word_0 = (field(slot["tag"], 8) << 24
              | slot["count"] << 14
              | detection["count"] << 12
              | int(result["strong_crc"]) << 11
              | int(result["weak_crc"]) << 10
              | int(slot["count"] < SLOT_SAMPLES) << 9
              | int(slot["extra"]) << 8
              | int(slot["off_grid"]) << 7
              | field(slot["settings"]["number"], 4) << 2)
    word_1 = (field(detection["offset_1"], 5) << 27
              | field(detection["offset_2"], 5) << 22
              | detection["ratio"] << 14)
    words = [word_0, word_1,
             pack_gain(detection["gain_1"]),
             pack_gain(detection["gain_2"]),
             pack_gain(result["strong_gain"]),
             pack_gain(result["strong_change"]),
             pack_gain(result["weak_gain"])]
    words += result["strong_words"]
    words += result["weak_words"]
    return words


# whole slot

def process_slot(slot):
    """Every result of one slot, from its captured samples to its record.

    slot: dict with samples_i, samples_q (512 each), count, arrived_in_time (72 booleans),
    tag, extra, off_grid and settings (unique_word, threshold_1, threshold_2, llr_scale, number).
    """
    settings = slot["settings"]
    count = slot["count"]
    samples_i = mask_samples(slot["samples_i"], count)
    samples_q = mask_samples(slot["samples_q"], count)

    # detector
    window_i, window_q = detector_window(slot["samples_i"], slot["samples_q"], count,
                                         slot["arrived_in_time"])
    detection = detect(window_i, window_q, settings["unique_word"],
                       settings["threshold_1"], settings["threshold_2"])
    result = {"detection": detection}

    # strong pass
    zero_words = [0] * 8
    if detection["count"] >= 1:
        strong_llr = demap(samples_i, samples_q, detection["offset_1"], detection["gain_1"],
                           settings["llr_scale"])
        strong_decisions, _ = viterbi_decisions(*strong_llr)
        strong_bits = traceback(strong_decisions)
        strong_crc = crc_check_reversed(strong_bits)
        strong_words = bits_to_words(strong_bits)
    else:
        strong_llr = None
        strong_decisions = None
        strong_bits = [0] * SYMBOLS
        strong_crc = False
        strong_words = zero_words
    result.update(strong_llr=strong_llr, strong_decisions=strong_decisions,
                  strong_bits=strong_bits, strong_crc=strong_crc, strong_words=strong_words)

    # re-estimate and subtract
    if detection["count"] >= 1:
        a, b = reestimate(samples_i, samples_q, detection["offset_1"], strong_bits)
    else:
        a, b = (0, 0), (0, 0)
    strong_gain, strong_change = estimate_fields(a, b)
    residual_i, residual_q, regenerated_i, regenerated_q = regenerate(
        samples_i, samples_q, detection["offset_1"], a, b, strong_bits)
    result.update(a=a, b=b, strong_gain=strong_gain, strong_change=strong_change,
                  residual_i=residual_i, residual_q=residual_q,
                  regenerated_i=regenerated_i, regenerated_q=regenerated_q)

    # weak pass on the residual
    if detection["count"] == 2:
        weak_i = mask_samples(residual_i, count)
        weak_q = mask_samples(residual_q, count)
        weak_correlation = correlate(weak_i, weak_q, detection["offset_2"],
                                     settings["unique_word"])
        weak_gain = gain_from_correlation(*weak_correlation)
        weak_llr = demap(weak_i, weak_q, detection["offset_2"], weak_gain,
                         settings["llr_scale"])
        weak_decisions, _ = viterbi_decisions(*weak_llr)
        weak_bits = traceback(weak_decisions)
        weak_crc = crc_check_reversed(weak_bits)
        weak_words = bits_to_words(weak_bits)
    else:
        weak_correlation = (0, 0)
        weak_gain = (0, 0)
        weak_llr = None
        weak_decisions = None
        weak_bits = [0] * SYMBOLS
        weak_crc = False
        weak_words = zero_words
    result.update(weak_correlation=weak_correlation, weak_gain=weak_gain, weak_llr=weak_llr,
                  weak_decisions=weak_decisions, weak_bits=weak_bits, weak_crc=weak_crc,
                  weak_words=weak_words)

    result["record"] = record_words(slot, result)
    return result
