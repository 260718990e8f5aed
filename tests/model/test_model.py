import os
import sys
import tempfile
import unittest

import numpy as np

REPOSITORY = os.path.abspath(os.path.join(os.path.dirname(__file__), "..", ".."))
sys.path.insert(0, os.path.join(REPOSITORY, "model"))

import ifp_model as model  # noqa: E402

LENGTHS = (64, 256, 1024)


# LITERAL ARITHMETIC
def literal_width(values):
    width = 1
    while not all(-(1 << (width - 1)) <= v < (1 << (width - 1)) for v in values):
        width += 1
    return width


def literal_shift(line, exponent):
    shift = max(0, literal_width([v for sample in line for v in sample]) - 13)
    if shift:
        line = [((i + (1 << (shift - 1))) >> shift, (q + (1 << (shift - 1))) >> shift) for i, q in line]
    return line, min(exponent + shift, 127)


def literal_product(sample, coefficient):
    a, b = sample
    c, d = coefficient
    real = (a * c - b * d + (1 << 14)) >> 15
    imaginary = (a * d + b * c + (1 << 14)) >> 15
    return max(-32768, min(32767, real)), max(-32768, min(32767, imaginary))


def add(x, y):
    return x[0] + y[0], x[1] + y[1]


def subtract(x, y):
    return x[0] - y[0], x[1] - y[1]


def times_j(x):
    return -x[1], x[0]


def literal_butterfly(x0, x1, x2, x3, inverse):
    y0 = add(add(x0, x1), add(x2, x3))
    y1 = add(subtract(subtract(x0, times_j(x1)), x2), times_j(x3))
    y2 = subtract(add(subtract(x0, x1), x2), x3)
    y3 = subtract(subtract(add(x0, times_j(x1)), x2), times_j(x3))
    return [y0, y3, y2, y1] if inverse else [y0, y1, y2, y3]


def reverse_digits(value, digits):
    result = 0
    for _ in range(digits):
        result = (result << 2) | (value & 3)
        value >>= 2
    return result


def literal_transform(line, exponent, L, twiddles, inverse, reference=None, base=0):
    digits = model.log4(L)
    line = list(line)
    for stage in range(1, digits + 1):
        line, exponent = literal_shift(line, exponent)
        size = L // 4 ** (stage - 1)
        segment = 2 * model.SEGMENT_WORD[size]
        for b in range(4 ** (stage - 1)):
            for k in range(size // 4):
                if inverse:
                    positions = [reverse_digits(k, digits - stage) * 4 ** stage + i * 4 ** (stage - 1)
                                 + reverse_digits(b, stage - 1) for i in range(4)]
                else:
                    positions = [b * size + i * size // 4 + k for i in range(4)]
                outputs = literal_butterfly(*[line[p] for p in positions], inverse)

                if stage < digits:
                    for j in range(1, 4):
                        c, d = twiddles[segment + 3 * k + j - 1]
                        outputs[j] = literal_product(outputs[j], (c, -d) if inverse else (c, d))
                elif reference is not None:
                    for j in range(4):
                        outputs[j] = literal_product(outputs[j], reference[(2 * base + positions[j]) % 1024])

                for j in range(4):
                    line[positions[j]] = outputs[j]
    return line, exponent


def literal_interpolate(line, L, kernel, offset, step):
    result = []
    for n in range(L):
        position = offset + n * (65536 + step)
        whole = position >> 16
        phase = (position >> 13) & 7
        sample = []
        for component in range(2):
            total = 0
            for t in range(8):
                m = whole + t - 3
                if 0 <= m < L:
                    total += kernel[phase][t] * line[m][component]
            sample.append(max(-32768, min(32767, (total + (1 << 10)) >> 11)))
        result.append(tuple(sample))
    return result


def entries(words):
    return [tuple(int(v) for v in row) for row in model.table_entries(words)]


def read(*parts):
    with open(os.path.join(*parts)) as handle:
        return handle.read()


def random_words(rng):
    halves = rng.integers(0, 1 << 32, size=(512, 2))
    return [int(low) | (int(high) << 32) for low, high in halves]


def random_line(rng, L, peak):
    return [(int(i), int(q)) for i, q in rng.integers(-peak, peak, size=(L, 2))]


# TESTS
class ArithmeticTest(unittest.TestCase):
    def test_signed_width(self):
        cases = [([0, 0], 1), ([-1], 1), ([1], 2), ([-2], 2), ([4095], 13), ([-4096], 13),
                 ([4096], 14), ([-4097], 14), ([32767], 16), ([-32768], 16), ([3, -200], 9)]
        for values, width in cases:
            self.assertEqual(model.signed_width(values), width, values)
            self.assertEqual(literal_width(values), width, values)

    def test_block_shift_rounds_half_up(self):
        line = [(32767, -32768), (4, -4), (12, -12), (-3, 3)]
        shifted, exponent = model.block_shift(line, 5, model.signed_width(line))
        self.assertEqual(model.as_list(shifted), [(4096, -4096), (1, 0), (2, -1), (0, 0)])
        self.assertEqual(exponent, 8)

    def test_narrow_line_is_not_shifted(self):
        line = [(4095, -4096), (1, 0)]
        shifted, exponent = model.block_shift(line, -128, model.signed_width(line))
        self.assertEqual(model.as_list(shifted), line)
        self.assertEqual(exponent, -128)

    def test_exponent_saturates(self):
        line = [(32767, 0)] * 4
        _, exponent = model.block_shift(line, 126, model.signed_width(line))
        self.assertEqual(exponent, 127)

    def test_three_multiply_matches_four_multiply(self):
        rng = np.random.default_rng(3)
        data = rng.integers(-32768, 32768, size=(20000, 2))
        coefficient = rng.integers(-32768, 32768, size=(20000, 2))
        edges = np.array([-32768, -32767, -1, 0, 1, 32767])
        grid = np.array(np.meshgrid(edges, edges, edges, edges)).reshape(4, -1).T
        data = np.concatenate([data, grid[:, :2]])
        coefficient = np.concatenate([coefficient, grid[:, 2:]])

        four, exact_four = model.complex_product(data, coefficient)
        three, exact_three = model.complex_product(data, coefficient, three_multiply=True)
        self.assertTrue(np.array_equal(exact_four, exact_three))
        self.assertTrue(np.array_equal(four, three))

    def test_unity_twiddle_product(self):
        values = np.arange(-16384, 16385)
        data = np.stack([values, values[::-1]], axis=-1)
        result, _ = model.complex_product(data, np.array([32767, 0]))
        expected = data.copy()
        expected[expected == -16384] = -16383
        self.assertTrue(np.array_equal(result, expected))

    def test_product_saturates(self):
        result, _ = model.complex_product(np.array([[-32768, 32767]]), np.array([[-32768, -32768]]))
        self.assertEqual(model.as_list(result), [(32767, 1)])


class TableTest(unittest.TestCase):
    def test_twiddle_layout(self):
        words = model.twiddle_table()
        table = entries(words)
        self.assertEqual(len(words), 512)
        self.assertEqual(table[0:3], [(32767, 0)] * 3)
        self.assertEqual(table[3], (32766, -201))
        self.assertEqual(table[768 + 3 * 32 + 1], (0, -32767))
        self.assertEqual(table[1008 + 3 * 2 + 1], (0, -32767))
        self.assertEqual(table[1020:1024], [(32767, 0)] * 3 + [(0, 0)])
        self.assertEqual(words[510], (32767 << 48) | (32767 << 16))
        self.assertTrue(all(-32767 <= v <= 32767 for row in table for v in row))

    def test_twiddle_values(self):
        table = entries(model.twiddle_table())
        for size, word in model.SEGMENT_WORD.items():
            for k in range(size // 4):
                for j in range(1, 4):
                    angle = 2 * np.pi * j * k / size
                    i_value, q_value = table[2 * word + 3 * k + j - 1]
                    self.assertLessEqual(abs(i_value - 32767 * np.cos(angle)), 0.5)
                    self.assertLessEqual(abs(q_value + 32767 * np.sin(angle)), 0.5)


class TransformTest(unittest.TestCase):
    def setUp(self):
        self.words = model.twiddle_table()
        self.twiddles = entries(self.words)
        self.rng = np.random.default_rng(7)

    def test_forward_matches_literal_reading(self):
        for L in LENGTHS:
            for peak in (32768, 3000, 5):
                line = random_line(self.rng, L, peak)
                expected = literal_transform(line, 4, L, self.twiddles, inverse=False)
                result, exponent, width = model.forward(line, 4, model.signed_width(line), L, self.words)
                self.assertEqual((result, exponent), expected, (L, peak))
                self.assertEqual(width, literal_width([v for s in result for v in s]))

    def test_inverse_matches_literal_reading(self):
        for L in LENGTHS:
            for peak in (32768, 3000, 5):
                line = random_line(self.rng, L, peak)
                expected = literal_transform(line, -7, L, self.twiddles, inverse=True)
                result, exponent, _ = model.inverse(line, -7, model.signed_width(line), L, self.words)
                self.assertEqual((result, exponent), expected, (L, peak))

    def test_reference_stage_matches_literal_reading(self):
        reference_words = random_words(self.rng)
        reference = entries(reference_words)
        for L, base in ((64, 0), (256, 130), (1024, 0), (64, 500)):
            line = random_line(self.rng, L, 32768)
            expected = literal_transform(line, 0, L, self.twiddles, False, reference, base)
            result, exponent, _ = model.forward(line, 0, model.signed_width(line), L, self.words, reference_words, base)
            self.assertEqual((result, exponent), expected, (L, base))

    def test_transforms_match_numpy(self):
        for L in LENGTHS:
            line = random_line(self.rng, L, 32768)
            order = model.digit_reversed_order(L)

            spectrum, exponent, _ = model.forward(line, 0, model.signed_width(line), L, self.words)
            measured = model.complex_line(spectrum, exponent)[order]
            self.assertGreater(model.snr_db(measured, np.fft.fft(model.complex_line(line, 0))), 55.0)

            result, exponent, _ = model.inverse(line, 0, model.signed_width(line), L, self.words)
            expected = np.fft.ifft(model.complex_line(line, 0)[order]) * L
            self.assertGreater(model.snr_db(model.complex_line(result, exponent), expected), 55.0)

    def test_round_trip_scales_by_length(self):
        for L in LENGTHS:
            for peak in (32768, 700):
                line = random_line(self.rng, L, peak)
                spectrum, exponent, width = model.forward(line, 2, model.signed_width(line), L, self.words)
                result, exponent, _ = model.inverse(spectrum, exponent, width, L, self.words)
                expected = model.complex_line(line, 2) * L
                self.assertGreater(model.snr_db(model.complex_line(result, exponent), expected), 50.0, (L, peak))

    def test_three_multiply_transform(self):
        for L in LENGTHS:
            line = random_line(self.rng, L, 32768)
            width = model.signed_width(line)
            self.assertEqual(model.forward(line, 0, width, L, self.words),
                             model.forward(line, 0, width, L, self.words, three_multiply=True))
            self.assertEqual(model.inverse(line, 0, width, L, self.words),
                             model.inverse(line, 0, width, L, self.words, three_multiply=True))

    def test_twiddle_stages_never_overflow(self):
        lines = []
        for L in LENGTHS:
            lines += [(L, random_line(self.rng, L, 32768)) for _ in range(20)]
            lines.append((L, [(-32768, -32768)] * L))
            lines.append((L, [(32767, -32768)] * L))
            lines.append((L, [((-1) ** n * 32767, (-1) ** (n // 2) * -32768) for n in range(L)]))
            lines.append((L, [(-32768 if n % 4 == 1 else 32767, 32767 if n % 3 else -32768) for n in range(L)]))

        for L, line in lines:
            for transform in (model.forward, model.inverse):
                trace = []
                transform(line, 0, model.signed_width(line), L, self.words, trace=trace)
                self.assertEqual(len(trace), model.log4(L))
                for record in trace:
                    self.assertGreaterEqual(record["sum_min"], -32768, record)
                    self.assertLessEqual(record["sum_max"], 32767, record)
                    self.assertGreaterEqual(record["product_min"], -32768, record)
                    self.assertLessEqual(record["product_max"], 32767, record)


class PassTest(unittest.TestCase):
    def setUp(self):
        self.rng = np.random.default_rng(11)

    def test_multiply_matches_literal_reading(self):
        reference_words = random_words(self.rng)
        reference = entries(reference_words)
        for L, base in ((64, 3), (256, 256), (1024, 0)):
            line = random_line(self.rng, L, 32768)
            shifted, exponent = literal_shift(line, 1)
            expected = [literal_product(shifted[p], reference[2 * base + p]) for p in range(L)]
            result, result_exp, _ = model.multiply(line, 1, model.signed_width(line), L, reference_words, base)
            self.assertEqual((result, result_exp), (expected, exponent))

    def test_interpolate_matches_literal_reading(self):
        kernel = [[int(v) for v in row] for row in self.rng.integers(-2048, 2048, size=(8, 8))]
        for L, offset, step in ((64, 0, 0), (256, 0x3FFFFFF, 0xFFFF), (1024, 3 * 65536 + 0x2ABC, 0x1234)):
            line = random_line(self.rng, L, 32768)
            result, exponent, width = model.interpolate(line, -3, 16, L, kernel, offset, step)
            self.assertEqual(result, literal_interpolate(line, L, kernel, offset, step))
            self.assertEqual(exponent, -3)
            self.assertEqual(width, literal_width([v for s in result for v in s]))

    def test_interpolate_reads_the_line_before_the_pass(self):
        kernel = [[0, 0, 1024, 0, 0, 0, 0, 0] for _ in range(8)]
        line = [(2 * n, -2 * n) for n in range(64)]
        result, _, _ = model.interpolate(line, 0, 8, 64, kernel, 0, 0)
        self.assertEqual(result, [(0, 0)] + [(n - 1, -(n - 1)) for n in range(1, 64)])


class ProgramTest(unittest.TestCase):
    def test_range_program_is_forward_then_inverse(self):
        rng = np.random.default_rng(5)
        words = model.twiddle_table()
        reference_words = random_words(rng)
        lines = [random_line(rng, 256, peak) for peak in (32768, 100, 1, 9000)]
        exps = [0, -128, 127, 5]
        program = [model.step_word(model.OP_FORWARD, True, 128), model.step_word(model.OP_INVERSE, True, 7)]
        kernels = [[[0] * 8] * 8] * 4
        results, exponents = model.run_program(lines, exps, program, 256, words, reference_words, kernels,
                                               [0] * 4, [0] * 4)
        for tile in range(4):
            line, exponent, width = model.forward(lines[tile], exps[tile], model.signed_width(lines[tile]), 256,
                                                  words, reference_words, 128)
            line, exponent, _ = model.inverse(line, exponent, width, 256, words)
            self.assertEqual((results[tile], exponents[tile]), (line, exponent))

    def test_streams(self):
        L = 64
        lines = [[(t * 1000 + n, -n) for n in range(L)] for t in range(4)]
        exps = [-1, 2, -128, 127]

        beats = model.group_to_input_beats(lines, exps, L)
        self.assertEqual(len(beats), 2 * L)
        self.assertEqual([b[0] for b in beats], [0] * (2 * L - 1) + [1])
        tlast, tuser, tdata = beats[4 * 5 + 2]
        self.assertEqual(tuser, 0x80)
        self.assertEqual(tdata, (model.pack_sample(2010, -10)) | (model.pack_sample(2011, -11) << 32))

        beats = model.output_beats(lines, exps, L)
        self.assertEqual(len(beats), 2 * L)
        self.assertEqual([b[0] for b in beats], [0] * (2 * L - 1) + [1])
        self.assertEqual(beats[2 * 7][1:], (0x02FF, model.pack_sample(7, -7) | (model.pack_sample(1007, -7) << 32)))
        odd = model.pack_sample(2007, -7) | (model.pack_sample(3007, -7) << 32)
        self.assertEqual(beats[2 * 7 + 1][1:], (0x7F80, odd))


def literal_multiply(line, exponent, reference, base):
    line, exponent = literal_shift(line, exponent)
    return [literal_product(line[p], reference[(2 * base + p) % 1024]) for p in range(len(line))], exponent


def decode_registers(rows):
    registers = {}
    tables = {0: [0] * 512, 1: [0] * 512}
    kernels = [[[0] * 8 for _ in range(8)] for _ in range(4)]
    low_word = 0
    for row in rows:
        address = int(row, 16) >> 32
        data = int(row, 16) & 0xFFFFFFFF
        if address == 0x084:
            low_word = data
        elif address == 0x088:
            select = registers[0x080]
            tables[select >> 9][select & 0x1FF] = (data << 32) | low_word
            registers[0x080] = (select & 0x200) | ((select + 1) & 0x1FF)
        elif address == 0x0A4:
            entry = registers[0x0A0]
            kernels[entry >> 8][(entry & 0x3F) >> 3][entry & 7] = model.to_signed(data, 12)
        else:
            registers[address] = data
    return registers, tables, kernels


def decode_groups(rows, L):
    groups = []
    beats = [int(row, 16) for row in rows]
    for first in range(0, len(beats), 2 * L):
        lines = [[None] * L for _ in range(4)]
        exps = [0] * 4
        for index, beat in enumerate(beats[first:first + 2 * L]):
            i, tile = divmod(index, 4)
            lines[tile][2 * i] = model.unpack_sample(beat & 0xFFFFFFFF)
            lines[tile][2 * i + 1] = model.unpack_sample((beat >> 32) & 0xFFFFFFFF)
            exps[tile] = model.to_signed(beat >> 64, 8)
            assert (beat >> 72) == int(index == 2 * L - 1)
        groups.append((lines, exps))
    return groups


def literal_program(lines, exps, registers, tables, kernels, L):
    twiddles = entries(tables[0])
    reference = entries(tables[1])
    results = []
    for tile in range(4):
        line = lines[tile]
        exponent = exps[tile]
        for k in range(registers[0x010]):
            value = registers[0x020 + 4 * k]
            operation = value & 3
            base = (value >> 16) & 0x1FF
            if operation == 0:
                with_reference = reference if value & 0x10 else None
                line, exponent = literal_transform(line, exponent, L, twiddles, False, with_reference, base)
            elif operation == 1:
                line, exponent = literal_transform(line, exponent, L, twiddles, True)
            elif operation == 2:
                line, exponent = literal_multiply(line, exponent, reference, base)
            else:
                offset = registers[0x040 + 4 * tile]
                step = registers[0x050 + 4 * tile]
                line = literal_interpolate(line, L, kernels[tile], offset, step)
        results.append((line, exponent))
    return results


class VectorTest(unittest.TestCase):
    def test_cases_decode_to_expected_output(self):
        committed = os.path.join(REPOSITORY, "tests", "cases")
        for case in sorted(os.listdir(committed)):
            meta = [int(v, 16) for v in read(committed, case, "meta.hex").split()]
            L = meta[3]
            registers, tables, kernels = decode_registers(read(committed, case, "regs.hex").split())
            self.assertEqual(read(committed, case, "regs.hex").split()[-1], "000400000001")
            self.assertEqual({64: 0, 256: 1, 1024: 2}[L], registers[0x00C])

            expected = []
            for lines, exps in decode_groups(read(committed, case, "in.hex").split(), L):
                results = literal_program(lines, exps, registers, tables, kernels, L)
                for n in range(L):
                    for first in (0, 2):
                        (line_a, exp_a), (line_b, exp_b) = results[first], results[first + 1]
                        tdata = model.pack_sample(*line_a[n]) | (model.pack_sample(*line_b[n]) << 32)
                        tuser = (exp_a & 0xFF) | ((exp_b & 0xFF) << 8)
                        tlast = int(n == L - 1 and first == 2)
                        expected.append(f"{(tlast << 80) | (tuser << 64) | tdata:021x}")
            self.assertEqual(len(expected), meta[2], case)
            self.assertEqual(read(committed, case, "out.hex").split(), expected, case)

    def test_cases_are_current(self):
        committed = os.path.join(REPOSITORY, "tests", "cases")
        with tempfile.TemporaryDirectory() as directory:
            model.vectors(directory)
            for case in sorted(os.listdir(directory)):
                meta = [int(v, 16) for v in read(directory, case, "meta.hex").split()]
                widths = {"regs.hex": 12, "in.hex": 19, "out.hex": 21}
                counts = {"regs.hex": meta[0], "in.hex": meta[1], "out.hex": meta[2]}
                self.assertEqual(meta[1], 2 * meta[3] * meta[4])
                self.assertEqual(meta[2], 2 * meta[3] * meta[4])
                for name, digits in widths.items():
                    rows = read(directory, case, name).split()
                    self.assertEqual(len(rows), counts[name], (case, name))
                    self.assertTrue(all(len(row) == digits for row in rows), (case, name))
                for name in ("meta.hex",) + tuple(widths):
                    generated = read(directory, case, name)
                    stored = read(committed, case, name)
                    self.assertEqual(generated, stored, f"{case}/{name} differs from the model")


if __name__ == "__main__":
    unittest.main()
