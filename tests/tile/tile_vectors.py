#!/usr/bin/env python3
import argparse
import math
import os
import sys

import numpy as np

sys.path.insert(0, os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", "..", "model"))
import ifp_model as model  # noqa: E402

OP_CODES = {"forward": 0, "inverse": 1, "multiply": 2, "interpolate": 3}


def twiddle_words_for(L):
    # Each stage with twiddles reads its segment once for every value of b.
    words = []
    table = model.twiddle_table()
    digits = model.log4(L)
    for stage in range(1, digits):
        size = L >> (2 * (stage - 1))
        first = model.SEGMENT_WORD[size]
        segment = table[first:first + 3 * size // 8]
        words += segment * (1 << (2 * (stage - 1)))
    return words


def reference_words_for(ref_words, base, L):
    return [ref_words[(base + w) % model.TABLE_WORDS] for w in range(L // 2)]


def coefficient_stream(L, program, ref_words):
    words = []
    for op, with_reference, base, _, _ in program:
        if op in ("forward", "inverse"):
            words += twiddle_words_for(L)
        if (op == "forward" and with_reference) or op == "multiply":
            words += reference_words_for(ref_words, base, L)
    return words


def run_line(line, exp, L, program, ref_words, kernel):
    tw_words = model.twiddle_table()
    width = model.signed_width(line)
    for op, with_reference, base, offset, step in program:
        if op == "forward":
            line, exp, width = model.forward(line, exp, width, L, tw_words, ref_words if with_reference else None, base)
        elif op == "inverse":
            line, exp, width = model.inverse(line, exp, width, L, tw_words)
        elif op == "multiply":
            line, exp, width = model.multiply(line, exp, width, L, ref_words, base)
        else:
            line, exp, width = model.interpolate(line, exp, width, L, kernel, offset, step)
    return line, exp


def random_line(rng, L, kind):
    if kind == "extreme":
        values = rng.choice([-32768, 32767, -32767, 0, 1, -1], size=(L, 2))
        return model.as_list(values)
    if kind == "small":
        return model.as_list(rng.integers(-40, 40, size=(L, 2)))
    if kind == "chirp":
        pulse = model.chirp(L // 4, 0.8)
        targets = model.random_targets(rng, L, len(pulse), int(rng.integers(1, 5)))
        return model.echo_line(rng, pulse, L, targets, int(rng.integers(2000, 32768)), 0.1)
    peak = int(rng.integers(100, 32769))
    return model.as_list(rng.integers(-peak, peak, size=(L, 2)))


def clamp16(value):
    return max(-32768, min(32767, value))


def write_hex(path, values, digits):
    with open(path, "w") as handle:
        for value in values:
            handle.write(f"{value & ((1 << (4 * digits)) - 1):0{digits}x}\n")


def write_case(directory, L, program, lines, exps, ref_words, kernel):
    os.makedirs(directory, exist_ok=True)
    expected = [run_line(line, exp, L, program, ref_words, kernel) for line, exp in zip(lines, exps)]
    coef = coefficient_stream(L, program, ref_words)

    steps = []
    for op, with_reference, _, offset, step in program:
        steps.append(OP_CODES[op] | (int(with_reference) << 3) | (offset << 4) | (step << 30))

    write_hex(os.path.join(directory, "meta.hex"), [model.LENGTH_CODES[L], len(lines), len(program), len(coef)], 8)
    write_hex(os.path.join(directory, "program.hex"), steps, 12)
    write_hex(os.path.join(directory, "coef.hex"), coef, 16)
    write_hex(os.path.join(directory, "kernel.hex"), [v for row in kernel for v in row], 3)
    write_hex(os.path.join(directory, "input.hex"), [model.pack_sample(*s) for line in lines for s in line], 8)
    write_hex(os.path.join(directory, "input_exp.hex"), exps, 2)
    write_hex(os.path.join(directory, "expect.hex"), [model.pack_sample(*s) for line, _ in expected for s in line], 8)
    write_hex(os.path.join(directory, "expect_exp.hex"), [exp for _, exp in expected], 2)


def range_reference(L):
    pulse = model.chirp(L // 4, 0.8)
    return model.reference_words([model.digit_reversed_values(model.reference_spectrum(pulse, L))])


def cases(outdir):
    rng = np.random.default_rng(2718)
    kernel = model.kernel_table(0.9)
    no_shift = (0, 0)

    # Range compression at every length, with lines from tiny to full scale.
    for L, groups in ((64, 4), (256, 3), (1024, 2)):
        ref_words = range_reference(L)
        kinds = ["chirp", "uniform", "extreme", "small"][:groups]
        lines = [random_line(rng, L, kind) for kind in kinds]
        exps = [int(rng.integers(-128, 128)) for _ in kinds]
        exps[-1] = 126
        program = [("forward", True, 0) + no_shift, ("inverse", False, 0) + no_shift]
        write_case(os.path.join(outdir, f"range{L}"), L, program, lines, exps, ref_words, kernel)

    # Chirp scaling: phase multiplies around a transform pair, with a
    # reference base that wraps the table at the last multiply.
    L = 256
    n = np.arange(L) - L / 2.0
    scaling = np.exp(-1j * math.pi * 0.15 * n * n / L)
    spectrum = model.digit_reversed_values(model.reference_spectrum(model.chirp(L // 4, 0.8), L))
    residual = np.exp(1j * math.pi * 0.05 * n * n / L)
    boosted = 1.9 * residual
    entries = []
    for function in (scaling, spectrum, residual, boosted):
        entries += [(clamp16(model.q15(32767 * v.real)), clamp16(model.q15(32767 * v.imag))) for v in function]
    ref_words = model.words_from_entries(entries)
    program = [("multiply", False, 0) + no_shift, ("forward", True, L // 2) + no_shift,
               ("inverse", False, 0) + no_shift, ("multiply", False, 448) + no_shift]
    lines = [random_line(rng, L, kind) for kind in ("chirp", "uniform", "extreme")]
    exps = [3, -7, 0]
    write_case(os.path.join(outdir, "chirp256"), L, program, lines, exps, ref_words, kernel)

    # Interpolation alone, with offsets and steps from none to nearly two samples.
    for L, offset, step in ((64, 0, 0), (256, 0x3_6666, 0x0400), (64, 0x2_8000, 0xFFFF), (1024, 0xC_E6B5, 0x1000)):
        lines = [random_line(rng, L, kind) for kind in ("chirp", "extreme")]
        exps = [5, -3]
        program = [("interpolate", False, 0, offset, step)]
        write_case(os.path.join(outdir, f"interp{L}_{offset:x}_{step:x}"), L, program, lines, exps,
                   range_reference(L), kernel)

    # Azimuth line: transform, phase multiply, inverse and interpolation.
    L = 1024
    program = [("forward", False, 0) + no_shift, ("multiply", False, 0) + no_shift,
               ("inverse", False, 0) + no_shift, ("interpolate", False, 0, 0x0_999A, 0x0037)]
    lines = [random_line(rng, L, "chirp")]
    write_case(os.path.join(outdir, "azimuth1024"), L, program, lines, [1], range_reference(L), kernel)

    # Widest samples at the inputs of the last butterfly of stage 1, small
    # values elsewhere. Its y0 is 15 bits wide, so stage 2 must shift by 2.
    unity = model.words_from_entries([(model.UNITY, 0)] * model.TABLE_ENTRIES)
    for L in (64, 256, 1024):
        quarter = L // 4
        for op, positions in (("forward", range(quarter - 1, L, quarter)), ("inverse", range(L - 4, L))):
            lines = [model.as_list(rng.integers(-32, 32, size=(L, 2))) for _ in range(2)]
            for line, widest in zip(lines, ((4095, 4095), (4095, -4096))):
                for p in positions:
                    line[p] = widest
            program = [(op, False, 0) + no_shift, ("multiply", False, 0) + no_shift]
            write_case(os.path.join(outdir, f"last_butterfly{L}_{op}"), L, program, lines, [0, 0], unity, kernel)


def main():
    parser = argparse.ArgumentParser(description="Stimulus and expected results of the tile unit testbench")
    parser.add_argument("outdir")
    arguments = parser.parse_args()
    cases(arguments.outdir)
    return 0


if __name__ == "__main__":
    sys.exit(main())
