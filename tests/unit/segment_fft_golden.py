#!/usr/bin/env python3
# ===========================================================================
# segment_fft_golden.py  Expected segment FFT values for the unit testbench
# ===========================================================================

import argparse
import cmath
import math
import pathlib
import random

POINTS = 256


def twiddle(exponent):
    angle = 2.0 * math.pi * exponent / POINTS
    return math.floor(16384 * math.cos(angle) + 0.5), -math.floor(16384 * math.sin(angle) + 0.5)


def sat16(value):
    return max(-32768, min(32767, value))


def butterfly(a):
    (r0, i0), (r1, i1), (r2, i2), (r3, i3) = a
    return [
        ((r0 + r1 + r2 + r3) >> 2, (i0 + i1 + i2 + i3) >> 2),
        ((r0 + i1 - r2 - i3) >> 2, (i0 - r1 - i2 + r3) >> 2),
        ((r0 - r1 + r2 - r3) >> 2, (i0 - i1 + i2 - i3) >> 2),
        ((r0 - i1 - r2 + i3) >> 2, (i0 + r1 - i2 - r3) >> 2),
    ]


def rotate(value, exponent, counters):
    br, bi = value
    wr, wi = twiddle(exponent)
    out_r = (br * wr - bi * wi + 8192) >> 14
    out_i = (br * wi + bi * wr + 8192) >> 14
    if sat16(out_r) != out_r or sat16(out_i) != out_i:
        counters["saturated"] += 1
    return sat16(out_r), sat16(out_i)


def transform(segment, counters):
    words = list(segment)
    passes = []
    for pass_index in range(3):
        span = POINTS >> (2 * pass_index)
        quarter = span // 4
        for index in range(64):
            group, offset = divmod(index, quarter)
            addresses = [group * span + offset + t * quarter for t in range(4)]
            outputs = butterfly([words[a] for a in addresses])
            for t in range(4):
                exponent = (t * offset * 4 ** pass_index) % POINTS
                words[addresses[t]] = rotate(outputs[t], exponent, counters)
        passes.append(list(words))
    spectrum = [None] * POINTS
    butterflies = []
    for index in range(64):
        outputs = butterfly(words[4 * index:4 * index + 4])
        digits = [(index >> 4) & 3, (index >> 2) & 3, index & 3]
        bin_base = digits[2] * 16 + digits[1] * 4 + digits[0]
        for t in range(4):
            spectrum[bin_base + 64 * t] = outputs[t]
        butterflies.append(outputs)
    return passes, butterflies, spectrum


def word(value):
    re, im = value
    return ((re & 0xFFFF) << 16) | (im & 0xFFFF)


def make_segment(kind, rng):
    if kind == "random":
        return [(rng.randint(-32768, 32767), rng.randint(-32768, 32767)) for _ in range(POINTS)]
    if kind == "small":
        return [(rng.randint(-1000, 1000), rng.randint(-1000, 1000)) for _ in range(POINTS)]
    if kind == "extreme":
        return [(rng.choice((-32768, 32767)), rng.choice((-32768, 32767))) for _ in range(POINTS)]
    if kind == "tone":
        tone_bin = rng.randrange(POINTS)
        return [(int(32000 * math.cos(2 * math.pi * tone_bin * n / POINTS)),
                 int(32000 * math.sin(2 * math.pi * tone_bin * n / POINTS))) for n in range(POINTS)]
    if kind == "impulse":
        segment = [(0, 0)] * POINTS
        segment[rng.randrange(POINTS)] = (32767, -32768)
        return segment
    raise ValueError(kind)


def main():
    parser = argparse.ArgumentParser(description="Write segment FFT inputs and expected values.")
    parser.add_argument("--output", type=pathlib.Path, required=True)
    parser.add_argument("--seed", type=int, default=1)
    arguments = parser.parse_args()
    rng = random.Random(arguments.seed)
    kinds = ["random", "extreme", "tone", "small", "random", "impulse",
             "random", "extreme", "tone", "random", "random", "random"]

    arguments.output.mkdir(parents=True, exist_ok=True)
    inputs, passes, outputs = [], [], []
    worst_error = 0.0
    for number, kind in enumerate(kinds):
        segment = make_segment(kind, rng)
        counters = {"saturated": 0}
        segment_passes, butterflies, spectrum = transform(segment, counters)
        inputs += [word(value) for value in segment]
        for pass_words in segment_passes:
            passes += [word(value) for value in pass_words]
        for outputs_of_butterfly in butterflies:
            outputs.append(sum(word(value) << (32 * t) for t, value in enumerate(outputs_of_butterfly)))

        # Float DFT scaled by 1/256, as a check of the bin order
        error = 0.0
        samples = [complex(re, im) for re, im in segment]
        for bin_index in range(POINTS):
            exact = sum(samples[n] * cmath.exp(-2j * math.pi * bin_index * n / POINTS)
                        for n in range(POINTS)) / POINTS
            error = max(error, abs(exact - complex(*spectrum[bin_index])))
        if counters["saturated"] == 0:
            worst_error = max(worst_error, error)
        print(f"segment {number:2d} {kind:8s} saturated words {counters['saturated']:4d}"
              f"  largest error against float DFT {error:8.2f}")

    (arguments.output / "input.hex").write_text("".join(f"{value:08x}\n" for value in inputs))
    (arguments.output / "pass.hex").write_text("".join(f"{value:08x}\n" for value in passes))
    (arguments.output / "bfly.hex").write_text("".join(f"{value:032x}\n" for value in outputs))
    (arguments.output / "segments.txt").write_text(f"{len(kinds)}\n")
    print(f"segments {len(kinds)}, largest error without saturation {worst_error:.2f} LSB")


if __name__ == "__main__":
    main()
