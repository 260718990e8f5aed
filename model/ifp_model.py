#!/usr/bin/env python3
import argparse
import math
import os
import sys

import numpy as np

# FORMATS
LENGTH_CODES = {64: 0, 256: 1, 1024: 2}
SEGMENT_WORD = {1024: 0, 256: 384, 64: 480, 16: 504, 4: 510}
TABLE_WORDS = 512
TABLE_ENTRIES = 2 * TABLE_WORDS
DATA_BITS = 13                  # width left after the block shift
EXPONENT_MAX = 127
UNITY = 32767

OP_FORWARD = 0
OP_INVERSE = 1
OP_MULTIPLY = 2
OP_INTERPOLATE = 3

# REGISTER MAP
REG_CTRL = 0x004
REG_LINE_LEN = 0x00C
REG_PROG_LEN = 0x010
REG_STEP = 0x020
REG_INTERP_OFFSET = 0x040
REG_INTERP_STEP = 0x050
REG_IRQ_ENABLE = 0x060
REG_COEF_ADDR = 0x080
REG_COEF_WLO = 0x084
REG_COEF_WHI = 0x088
REG_KT_ADDR = 0x0A0
REG_KT_DATA = 0x0A4

COEF_TABLE_REFERENCE = 0x200
IRQ_GROUP_SENT = 0x1


# SAMPLE AND WORD PACKING
def pack_sample(i_value, q_value):
    return ((int(i_value) & 0xFFFF) << 16) | (int(q_value) & 0xFFFF)


def to_signed(value, bits):
    value &= (1 << bits) - 1
    return value - (1 << bits) if value >> (bits - 1) else value


def unpack_sample(word):
    return to_signed(word >> 16, 16), to_signed(word, 16)


def pack_pair(first, second):
    return pack_sample(*first) | (pack_sample(*second) << 32)


def table_entries(words):
    entries = np.zeros((2 * len(words), 2), dtype=np.int64)
    for address, word in enumerate(words):
        entries[2 * address] = unpack_sample(word & 0xFFFFFFFF)
        entries[2 * address + 1] = unpack_sample(word >> 32)
    return entries


def as_array(line):
    return np.array(line, dtype=np.int64).reshape(-1, 2)


def as_list(array):
    return [(int(i_value), int(q_value)) for i_value, q_value in array]


# INDEXING
def log4(length):
    digits = 0
    while (1 << (2 * digits)) < length:
        digits += 1
    if (1 << (2 * digits)) != length:
        raise ValueError(f"length {length} is not a power of 4")
    return digits


def digit_reverse(values, digits):
    values = np.asarray(values, dtype=np.int64)
    result = np.zeros_like(values)
    for position in range(digits):
        digit = (values >> (2 * position)) & 3
        result |= digit << (2 * (digits - 1 - position))
    return result


def digit_reversed_order(length):
    return digit_reverse(np.arange(length), log4(length))


# ARITHMETIC
def q15(value):
    return int(math.copysign(math.floor(abs(value) + 0.5), value))


def sat16(values):
    return np.clip(values, -32768, 32767)


def saturate_exponent(exponent):
    return min(int(exponent), EXPONENT_MAX)


def signed_width(samples):
    values = np.asarray(samples, dtype=np.int64)
    if values.size == 0:
        return 1
    magnitude = max(int(values.max()), int((~values).max()))
    return max(magnitude, 0).bit_length() + 1


def round_shift(values, shift):
    if shift == 0:
        return values
    return (values + (1 << (shift - 1))) >> shift


def block_shift(line, exponent, width):
    shift = max(0, width - DATA_BITS)
    return round_shift(as_array(line), shift), saturate_exponent(exponent + shift)


def complex_product(data, coefficient, three_multiply=False):
    a = data[..., 0]
    b = data[..., 1]
    c = coefficient[..., 0]
    d = coefficient[..., 1]

    if three_multiply:
        k1 = c * (a + b)
        k2 = a * (d - c)
        k3 = b * (c + d)
        real = k1 - k3
        imaginary = k1 + k2
    else:
        real = a * c - b * d
        imaginary = a * d + b * c

    exact = np.stack([real, imaginary], axis=-1)
    return sat16((exact + (1 << 14)) >> 15), exact


def times_j(values):
    return np.stack([-values[..., 1], values[..., 0]], axis=-1)


def butterfly(x0, x1, x2, x3, inverse):
    sum02 = x0 + x2
    diff02 = x0 - x2
    sum13 = x1 + x3
    rotated13 = times_j(x1 - x3)
    if inverse:
        rotated13 = -rotated13
    return [sum02 + sum13, diff02 - rotated13, sum02 - sum13, diff02 + rotated13]


def conjugate(values):
    return np.stack([values[..., 0], -values[..., 1]], axis=-1)


# TABLES
def twiddle_table():
    entries = [(0, 0)] * TABLE_ENTRIES
    for size, word in SEGMENT_WORD.items():
        for k in range(size // 4):
            for j in range(1, 4):
                angle = 2.0 * math.pi * j * k / size
                entries[2 * word + 3 * k + j - 1] = (q15(UNITY * math.cos(angle)), q15(-UNITY * math.sin(angle)))
    return words_from_entries(entries)


def words_from_entries(entries):
    padded = list(entries) + [(0, 0)] * (TABLE_ENTRIES - len(entries))
    return [pack_pair(padded[2 * w], padded[2 * w + 1]) for w in range(TABLE_WORDS)]


def twiddle_coefficients(table, size, k, inverse):
    # The k = 0 entries are multiplied like the others. A product by 32767
    # returns its input except for -16384, which becomes -16383.
    first = 2 * SEGMENT_WORD[size]
    coefficients = {}
    for j in range(1, 4):
        value = table[first + 3 * k + j - 1]
        coefficients[j] = conjugate(value) if inverse else value
    return coefficients


def reference_entries(table, base_word, positions):
    # Past the last entry the index wraps, as a 9-bit word address does.
    return table[(2 * base_word + positions) % TABLE_ENTRIES]


# PASSES
def record_trace(trace, name, stage, sums, exact_products):
    if trace is None:
        return
    rounded = [(p + (1 << 14)) >> 15 for p in exact_products]
    trace.append({
        "pass": name,
        "stage": stage,
        "sum_max": max(int(y.max()) for y in sums),
        "sum_min": min(int(y.min()) for y in sums),
        "product_max": max((int(r.max()) for r in rounded), default=0),
        "product_min": min((int(r.min()) for r in rounded), default=0),
    })


def butterfly_indices(L, stage):
    size = L >> (2 * (stage - 1))
    b, k = np.meshgrid(np.arange(1 << (2 * (stage - 1))), np.arange(size // 4), indexing="ij")
    return size, b, k


def transform_pass(data, positions, inverse, coefficients, three_multiply):
    sums = butterfly(*[data[p] for p in positions], inverse=inverse)
    outputs = list(sums)
    products = []
    for j, coefficient in coefficients.items():
        outputs[j], exact = complex_product(sums[j], coefficient, three_multiply)
        products.append(exact)

    result = data.copy()
    for j in range(4):
        result[positions[j]] = outputs[j]
    return result, sums, products


def forward(line, exp, width, L, tw_words, ref_words=None, ref_base=0, trace=None, three_multiply=False):
    data = as_array(line)
    digits = log4(L)
    twiddles = table_entries(tw_words)
    reference = None if ref_words is None else table_entries(ref_words)

    for stage in range(1, digits + 1):
        data, exp = block_shift(data, exp, width)
        size, b, k = butterfly_indices(L, stage)
        positions = [b * size + i * (size // 4) + k for i in range(4)]

        coefficients = {}
        if stage < digits:
            coefficients = twiddle_coefficients(twiddles, size, k, inverse=False)
        elif reference is not None:
            coefficients = {j: reference_entries(reference, ref_base, positions[j]) for j in range(4)}

        data, sums, products = transform_pass(data, positions, False, coefficients, three_multiply)
        record_trace(trace, "forward", stage, sums, products)
        width = signed_width(data)

    return as_list(data), exp, width


def inverse(line, exp, width, L, tw_words, trace=None, three_multiply=False):
    data = as_array(line)
    digits = log4(L)
    twiddles = table_entries(tw_words)

    for stage in range(1, digits + 1):
        data, exp = block_shift(data, exp, width)
        size, b, k = butterfly_indices(L, stage)
        high = digit_reverse(k, digits - stage) << (2 * stage)
        low = digit_reverse(b, stage - 1)
        positions = [high + (i << (2 * (stage - 1))) + low for i in range(4)]

        coefficients = {}
        if stage < digits:
            coefficients = twiddle_coefficients(twiddles, size, k, inverse=True)

        data, sums, products = transform_pass(data, positions, True, coefficients, three_multiply)
        record_trace(trace, "inverse", stage, sums, products)
        width = signed_width(data)

    return as_list(data), exp, width


def multiply(line, exp, width, L, ref_words, ref_base):
    data, exp = block_shift(line, exp, width)
    reference = table_entries(ref_words)
    coefficient = reference_entries(reference, ref_base, np.arange(L))
    data, _ = complex_product(data, coefficient)
    return as_list(data), exp, signed_width(data)


def interpolate(line, exp, width, L, kernel, offset, step):
    data = as_array(line)
    kernel = np.array(kernel, dtype=np.int64).reshape(8, 8)

    position = offset + np.arange(L, dtype=np.int64) * (65536 + step)
    whole = position >> 16
    phase = (position >> 13) & 7
    taps = whole[:, None] + np.arange(8)[None, :] - 3

    # Every tap reads the line as it stood before the pass, never an output
    # already written, although the pass runs in place.
    inside = (taps >= 0) & (taps < L)
    samples = np.where(inside[..., None], data[np.clip(taps, 0, L - 1)], 0)
    weights = kernel[phase]
    total = (weights[..., None] * samples).sum(axis=1)
    result = sat16((total + (1 << 10)) >> 11)
    return as_list(result), exp, signed_width(result)


# STEP PROGRAM
def decode_step(value):
    return value & 3, (value >> 4) & 1, (value >> 16) & 0x1FF


def run_program(lines, exps, program, L, tw_words, ref_words, kernels, offsets, steps):
    results = []
    exponents = []
    for tile in range(4):
        line = as_list(as_array(lines[tile]))
        exp = int(exps[tile])
        width = signed_width(line)

        for value in program:
            operation, with_reference, base = decode_step(value)
            if operation == OP_FORWARD:
                reference = ref_words if with_reference else None
                line, exp, width = forward(line, exp, width, L, tw_words, reference, base)
            elif operation == OP_INVERSE:
                line, exp, width = inverse(line, exp, width, L, tw_words)
            elif operation == OP_MULTIPLY:
                line, exp, width = multiply(line, exp, width, L, ref_words, base)
            else:
                line, exp, width = interpolate(line, exp, width, L, kernels[tile], offsets[tile], steps[tile])

        results.append(line)
        exponents.append(exp)
    return results, exponents


def step_word(operation, with_reference=False, base=0):
    return operation | (int(with_reference) << 4) | (base << 16)


# STREAMS
def group_to_input_beats(lines, exps, L):
    beats = []
    for i in range(L // 2):
        for tile in range(4):
            tdata = pack_pair(lines[tile][2 * i], lines[tile][2 * i + 1])
            tuser = exps[tile] & 0xFF
            tlast = int(i == L // 2 - 1 and tile == 3)
            beats.append((tlast, tuser, tdata))
    return beats


def output_beats(lines, exps, L):
    beats = []
    for n in range(L):
        for first in (0, 2):
            tdata = pack_pair(lines[first][n], lines[first + 1][n])
            tuser = (exps[first] & 0xFF) | ((exps[first + 1] & 0xFF) << 8)
            tlast = int(n == L - 1 and first == 2)
            beats.append((tlast, tuser, tdata))
    return beats


# FLOATING-POINT VIEWS
def complex_line(line, exp):
    data = as_array(line).astype(np.float64)
    return (data[:, 0] + 1j * data[:, 1]) * 2.0 ** exp


def integer_line(values):
    data = np.stack([np.round(values.real), np.round(values.imag)], axis=-1)
    return as_list(np.clip(data, -32768, 32767).astype(np.int64))


def snr_db(measured, expected):
    noise = np.sum(np.abs(measured - expected) ** 2)
    signal = np.sum(np.abs(expected) ** 2)
    return math.inf if noise == 0 else 10.0 * math.log10(signal / noise)


# TEST SIGNALS
def chirp(length, bandwidth):
    n = np.arange(length) - length / 2.0
    return np.exp(1j * math.pi * bandwidth * n * n / length)


def reference_spectrum(pulse, L):
    padded = np.zeros(L, dtype=np.complex128)
    padded[: len(pulse)] = pulse
    spectrum = np.conj(np.fft.fft(padded))
    return spectrum / np.abs(spectrum).max()


def q15_entries(values):
    return [(q15(UNITY * v.real), q15(UNITY * v.imag)) for v in values]


def reference_words(functions):
    entries = []
    for function in functions:
        entries += q15_entries(function)
    return words_from_entries(entries)


def digit_reversed_values(values):
    order = digit_reversed_order(len(values))
    stored = np.empty_like(values)
    stored[order] = values
    return stored


def echo_line(rng, pulse, L, targets, peak, noise):
    line = np.zeros(L, dtype=np.complex128)
    for delay, amplitude, phase in targets:
        stop = min(L, delay + len(pulse))
        line[delay:stop] += amplitude * np.exp(1j * phase) * pulse[: stop - delay]
    line += noise * (rng.standard_normal(L) + 1j * rng.standard_normal(L))
    scale = peak / max(np.abs(line.real).max(), np.abs(line.imag).max())
    return integer_line(line * scale)


def random_targets(rng, L, pulse_length, count):
    targets = []
    for _ in range(count):
        delay = int(rng.integers(0, L - pulse_length // 2))
        targets.append((delay, float(rng.uniform(0.1, 1.0)), float(rng.uniform(0, 2 * math.pi))))
    return targets


def kernel_table(cutoff):
    table = []
    for phase in range(8):
        distance = np.arange(8) - 3 - phase / 8.0
        window = 0.54 + 0.46 * np.cos(math.pi * distance / 4.5)
        values = cutoff * np.sinc(cutoff * distance) * window
        table.append([max(-2048, min(2047, q15(2048 * v))) for v in values])
    return table


# ACCURACY CHECK
def corrupt_table(words):
    broken = list(words)
    for word in SEGMENT_WORD.values():
        broken[word + 1] ^= (1 << 60) | (1 << 28)
    return broken


def random_line(rng, L, peak):
    return as_list(rng.integers(-peak, peak, size=(L, 2)))


def forward_figure(rng, L, peak, table):
    line = random_line(rng, L, peak)
    exponent = int(rng.integers(-20, 20))
    result, result_exp, _ = forward(line, exponent, signed_width(line), L, table)
    measured = complex_line(result, result_exp)[digit_reversed_order(L)]
    expected = np.fft.fft(complex_line(line, exponent))
    return snr_db(measured, expected)


def inverse_figure(rng, L, peak, table):
    line = random_line(rng, L, peak)
    exponent = int(rng.integers(-20, 20))
    result, result_exp, _ = inverse(line, exponent, signed_width(line), L, table)
    spectrum = complex_line(line, exponent)[digit_reversed_order(L)]
    expected = np.fft.ifft(spectrum) * L
    return snr_db(complex_line(result, result_exp), expected)


def range_figure(rng, L, table):
    pulse = chirp(L // 4, 0.8)
    spectrum = reference_spectrum(pulse, L)
    words = reference_words([digit_reversed_values(spectrum)])
    targets = random_targets(rng, L, len(pulse), 3)
    line = echo_line(rng, pulse, L, targets, 32767, 0.05)

    result, exponent, width = forward(line, 0, signed_width(line), L, table, words, 0)
    result, exponent, _ = inverse(result, exponent, width, L, table)
    measured = complex_line(result, exponent)
    expected = np.fft.ifft(np.fft.fft(complex_line(line, 0)) * spectrum) * L

    peak = np.abs(expected).max()
    floor = np.mean(np.abs(measured - expected) ** 2)
    peak_to_floor = 10.0 * math.log10(peak * peak / floor)
    same_peak = int(np.argmax(np.abs(measured))) == int(np.argmax(np.abs(expected)))
    return snr_db(measured, expected), peak_to_floor, same_peak


def check(corrupt):
    table = twiddle_table()
    if corrupt:
        table = corrupt_table(table)
    rng = np.random.default_rng(5)
    trials = 8
    failures = 0

    # Every stage after the first rounds a full-scale random line at about
    # 600 LSB rms, which costs about 64 dB a rounding. The limit allows for
    # D - 1 such roundings and 3 dB more.
    limits = {L: 61.0 - 10.0 * math.log10(log4(L) - 1) for L in (64, 256, 1024)}

    # A small line is not shifted until it reaches 13 bits, so its first
    # twiddle products round at the integer grid and set a floor near 53 dB.
    small_limit = 50.0

    print(f"{'transform':10} {'input':6} {'L':>5} {'min SNR dB':>11} {'limit':>6}")
    for direction, figure in (("forward", forward_figure), ("inverse", inverse_figure)):
        for amplitude, peak in (("full", 32768), ("small", 128)):
            for length, full_limit in limits.items():
                limit = full_limit if amplitude == "full" else small_limit
                worst = min(figure(rng, length, peak, table) for _ in range(trials))
                verdict = "ok" if worst >= limit else "FAIL"
                failures += verdict != "ok"
                print(f"{direction:10} {amplitude:6} {length:5d} {worst:11.1f} {limit:6.1f} {verdict}")

    # The compressed peak stands 13 to 28 dB above the rms of the line, so the
    # error floor is judged against the peak, with about 5 dB of margin at 64.
    floor_limit = 65.0
    print(f"{'range':10} {'input':6} {'L':>5} {'min SNR dB':>11} {'min peak/floor dB':>18} {'limit':>6}")
    for length in limits:
        figures = [range_figure(rng, length, table) for _ in range(trials)]
        worst_snr = min(f[0] for f in figures)
        worst_floor = min(f[1] for f in figures)
        same_peaks = all(f[2] for f in figures)
        verdict = "ok" if worst_floor >= floor_limit and same_peaks else "FAIL"
        failures += verdict != "ok"
        peak_note = "" if same_peaks else " peak moved"
        print(f"{'range':10} {'chirp':6} {length:5d} {worst_snr:11.1f} {worst_floor:18.1f} {floor_limit:6.1f} "
              f"{verdict}{peak_note}")

    print("CHECK FAIL" if failures else "CHECK PASS")
    return 1 if failures else 0


# TESTBENCH VECTORS
def register_writes(L, program, offsets, steps, tw_words, ref_words, kernels):
    writes = [(REG_LINE_LEN, LENGTH_CODES[L]), (REG_PROG_LEN, len(program))]
    writes += [(REG_STEP + 4 * k, value) for k, value in enumerate(program)]
    for tile in range(4):
        writes.append((REG_INTERP_OFFSET + 4 * tile, offsets[tile]))
        writes.append((REG_INTERP_STEP + 4 * tile, steps[tile]))

    for table_select, words in ((0, tw_words), (COEF_TABLE_REFERENCE, ref_words)):
        writes.append((REG_COEF_ADDR, table_select))
        for word in words:
            writes.append((REG_COEF_WLO, word & 0xFFFFFFFF))
            writes.append((REG_COEF_WHI, word >> 32))

    for tile in range(4):
        for phase in range(8):
            for tap in range(8):
                writes.append((REG_KT_ADDR, (tile << 8) | (phase * 8 + tap)))
                writes.append((REG_KT_DATA, kernels[tile][phase][tap] & 0xFFF))

    writes.append((REG_IRQ_ENABLE, IRQ_GROUP_SENT))
    writes.append((REG_CTRL, 1))
    return writes


def write_case(directory, L, program, groups, ref_words, kernels, offsets, steps):
    tw_words = twiddle_table()
    writes = register_writes(L, program, offsets, steps, tw_words, ref_words, kernels)
    inputs = []
    outputs = []
    for lines, exps in groups:
        inputs += group_to_input_beats(lines, exps, L)
        results, exponents = run_program(lines, exps, program, L, tw_words, ref_words, kernels, offsets, steps)
        outputs += output_beats(results, exponents, L)

    os.makedirs(directory, exist_ok=True)
    meta = [len(writes), len(inputs), len(outputs), L, len(groups)]
    files = {
        "meta.hex": [f"{value:x}" for value in meta],
        "regs.hex": [f"{(address << 32) | data:012x}" for address, data in writes],
        "in.hex": [f"{(tlast << 72) | (tuser << 64) | tdata:019x}" for tlast, tuser, tdata in inputs],
        "out.hex": [f"{(tlast << 80) | (tuser << 64) | tdata:021x}" for tlast, tuser, tdata in outputs],
    }
    for name, rows in files.items():
        with open(os.path.join(directory, name), "w") as handle:
            handle.write("\n".join(rows) + "\n")


def range_groups(rng, L, pulse, count, peaks, exponent_sets):
    groups = []
    for group in range(count):
        lines = []
        for tile in range(4):
            targets = random_targets(rng, L, len(pulse), int(rng.integers(1, 5)))
            lines.append(echo_line(rng, pulse, L, targets, peaks[group][tile], 0.1))
        groups.append((lines, exponent_sets[group]))
    return groups


def vectors(outdir):
    rng = np.random.default_rng(115)
    plain_kernels = [kernel_table(cutoff) for cutoff in (0.95, 0.9, 0.85, 0.8)]
    no_offsets = [0] * 4
    range_program = [step_word(OP_FORWARD, True, 0), step_word(OP_INVERSE)]

    # RANGE COMPRESSION
    range_cases = {
        "range1024": (1024, 4,
                      [[32767, 4100, 180, 32000], [20000, 32767, 900, 60],
                       [32767, 32767, 32767, 32767], [1500, 32767, 7, 26000]],
                      [[0, -9, 4, 17], [-128, 3, -40, 0], [12, 12, -3, 1], [-2, 0, 6, 122]]),
        "range256": (256, 2,
                     [[32767, 2500, 90, 30000], [700, 32767, 12000, 3]],
                     [[0, -4, 8, -1], [5, -17, 0, 60]]),
        "range64": (64, 2,
                    [[32767, 300, 32767, 0], [1, 16000, 32767, 2000]],
                    [[0, 2, -6, 0], [-1, 0, 9, -128]]),
        "small": (64, 1, [[32767, 1200, 40, 28000]], [[0, -3, 5, 11]]),
    }
    for name, (length, count, peaks, exponent_sets) in range_cases.items():
        pulse = chirp(length // 4, 0.8)
        ref_words = reference_words([digit_reversed_values(reference_spectrum(pulse, length))])
        groups = range_groups(rng, length, pulse, count, peaks, exponent_sets)
        write_case(os.path.join(outdir, name), length, range_program, groups, ref_words, plain_kernels,
                   no_offsets, no_offsets)
        print(f"wrote {name}")

    # AZIMUTH WITH RANGE MIGRATION
    length = 1024
    pulse = chirp(length // 2, 0.5)
    ref_words = reference_words([digit_reversed_values(reference_spectrum(pulse, length))])
    groups = range_groups(rng, length, pulse, 2, [[32767, 9000, 32767, 400], [32767, 32767, 2500, 32767]],
                          [[0, 7, -5, 2], [3, 0, 1, -12]])
    program = [step_word(OP_FORWARD), step_word(OP_MULTIPLY, base=0), step_word(OP_INVERSE), step_word(OP_INTERPOLATE)]
    offsets = [0, 0x3_6666, 0xC_E6B5, 0x0_999A]      # 0, 3.4, 12.9 and 0.6 samples
    steps = [0, 0x0400, 0x1000, 0x0037]
    write_case(os.path.join(outdir, "azimuth1024"), length, program, groups, ref_words, plain_kernels, offsets, steps)
    print("wrote azimuth1024")

    # CHIRP SCALING
    length = 256
    n = np.arange(length) - length / 2.0
    scaling = np.exp(-1j * math.pi * 0.15 * n * n / length)
    residual = np.exp(1j * math.pi * 0.05 * n * n / length)
    pulse = chirp(length // 4, 0.8)
    spectrum = digit_reversed_values(reference_spectrum(pulse, length))
    ref_words = reference_words([scaling, spectrum, residual])
    groups = range_groups(rng, length, pulse, 2, [[32767, 6000, 32767, 150], [32767, 800, 32767, 32767]],
                          [[0, -2, 3, 9], [-7, 0, 0, 4]])
    base = length // 2
    program = [step_word(OP_MULTIPLY, base=0), step_word(OP_FORWARD, True, base), step_word(OP_INVERSE),
               step_word(OP_MULTIPLY, base=2 * base)]
    write_case(os.path.join(outdir, "chirp256"), length, program, groups, ref_words, plain_kernels,
               no_offsets, no_offsets)
    print("wrote chirp256")

    # WIDE INPUTS TO THE LAST BUTTERFLY OF A STAGE
    # Samples 15, 31, 47 and 63 feed butterfly (0, 15), the last that forward stage 1 issues. Its y0 is 15 bits
    # wide, so stage 2 must shift by 2.
    length = 64
    pulse = chirp(length // 4, 0.8)
    spectrum = digit_reversed_values(reference_spectrum(pulse, length))
    groups = []
    for corner in ((4095, 4095), (4095, -4096)):
        lines = [random_line(rng, length, 32) for _ in range(4)]
        for n in range(15, length, 16):
            lines[0][n] = corner
            lines[3][n] = (corner[1], corner[0])
        groups.append((lines, [0, 0, 0, 0]))
    program = [step_word(OP_FORWARD), step_word(OP_INVERSE)]
    write_case(os.path.join(outdir, "shift64"), length, program, groups, reference_words([spectrum]), plain_kernels,
               no_offsets, no_offsets)
    print("wrote shift64")

    # ONE INPUT UNDER PROGRAMS OF ONE TO THREE STEPS
    ref_words = reference_words([spectrum, np.exp(1j * np.linspace(0.0, 2.0 * math.pi, 2 * length))])
    groups = range_groups(rng, length, pulse, 1, [[32767, 2000, 600, 32767]], [[0, 3, -5, 1]])
    program = [step_word(OP_FORWARD, True, 0), step_word(OP_INVERSE), step_word(OP_MULTIPLY, base=7)]
    for steps in range(1, len(program) + 1):
        name = f"steps64_{steps}"
        write_case(os.path.join(outdir, name), length, program[:steps], groups, ref_words, plain_kernels,
                   no_offsets, no_offsets)
        print(f"wrote {name}")
    return 0


def main():
    parser = argparse.ArgumentParser(description="Bit-exact model of the image-formation array")
    commands = parser.add_subparsers(dest="command", required=True)
    check_parser = commands.add_parser("check", help="accuracy against a floating-point FFT")
    check_parser.add_argument("--corrupt", action="store_true",
                              help="flip one bit in one word of every twiddle segment")
    vectors_parser = commands.add_parser("vectors", help="write the testbench cases")
    vectors_parser.add_argument("outdir")
    arguments = parser.parse_args()

    if arguments.command == "check":
        return check(arguments.corrupt)
    return vectors(arguments.outdir)


if __name__ == "__main__":
    sys.exit(main())
