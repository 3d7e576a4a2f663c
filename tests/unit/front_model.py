#!/usr/bin/env python3
# ===========================================================================
# front_model.py  Branch front-end stimulus and reference model
# ===========================================================================

import argparse
import math
import pathlib
import random

STIMULUS_FIELDS = [
    ("smp_valid", 1), ("smp_i", 12), ("smp_q", 12),
    ("cfg_valid", 1), ("cfg_addr", 5), ("cfg_data", 16),
    ("acq_start", 1), ("acq_stop", 1),
    ("nco_load", 1), ("nco_freq", 32), ("nco_corr", 16),
]

EXPECT_FIELDS = [
    ("derot_valid", 1), ("derot_first", 1), ("derot_i", 13), ("derot_q", 13),
    ("disc_valid", 1), ("disc_phase", 16), ("disc_freq", 16),
    ("fft_in_valid", 1), ("fft_in_first", 1), ("fft_in_data", 32),
    ("acq_run", 1), ("acq_clear", 1), ("power_shift", 4), ("slopes", 256),
]

# Branch input edge to derotated sample, and to stage 3 of pilot_wipe
DEROT_LATENCY = 4
STAGE_3_LATENCY = 7

SINE = [math.floor(2047 * math.sin(2 * math.pi * (k + 0.5) / 1024) + 0.5) for k in range(256)]


def pack(fields, values):
    word = 0
    for name, width in fields:
        value = values.get(name, 0)
        word = (word << width) | (value & ((1 << width) - 1))
    return word


def hex_width(fields):
    return (sum(width for _, width in fields) + 3) // 4


def signed(value, width):
    value &= (1 << width) - 1
    return value - (1 << width) if value >> (width - 1) else value


def sat16(value):
    return max(-32768, min(32767, value))


# ===========================================================================
# Stimulus
# ===========================================================================

def make_stimulus(cycles, seed):
    rng = random.Random(seed)
    stimulus = [dict() for _ in range(cycles)]

    def sample_value():
        roll = rng.random()
        if roll < 0.05:
            return -2048
        if roll < 0.10:
            return 2047
        return rng.randint(-2048, 2047)

    # Samples one in four to seven cycles, mostly one in four
    cycle = 10
    while cycle < cycles:
        stimulus[cycle].update(smp_valid=1, smp_i=sample_value(), smp_q=sample_value())
        cycle += 4 if rng.random() < 0.7 else rng.randint(5, 7)

    # NCO words, a share of them in the same cycle as a sample
    for cycle in range(cycles):
        chance = 0.25 if stimulus[cycle].get("smp_valid") else 0.05
        if rng.random() < chance:
            stimulus[cycle].update(nco_load=1, nco_freq=rng.getrandbits(32), nco_corr=rng.getrandbits(16))

    # Configuration writes, including unused addresses
    for cycle in rng.sample(range(cycles), 60):
        stimulus[cycle].update(cfg_valid=1, cfg_addr=rng.randint(0, 31), cfg_data=rng.getrandbits(16))

    # Acquisition commands: starts, restarts, stops, and a start and stop
    # in the same cycle
    commands = sorted(rng.sample(range(200, cycles - 200), 12))
    for number, cycle in enumerate(commands):
        if number % 4 == 3:
            stimulus[cycle].update(acq_stop=1)
        elif number == 6:
            stimulus[cycle].update(acq_start=1, acq_stop=1)
        else:
            stimulus[cycle].update(acq_start=1)
    stimulus[150].update(acq_start=1)
    stimulus[cycles - 150].update(acq_stop=1)

    # Commands a few edges after a first sample, inside the front-end pipeline
    sample_edges = [cycle for cycle in range(cycles) if stimulus[cycle].get("smp_valid")]
    for follow, offset in [("acq_stop", 2), ("acq_start", 3), ("acq_stop", 4), ("acq_stop", 5),
                           ("acq_start", 6), ("acq_stop", 8)]:
        edge = rng.choice(sample_edges[len(sample_edges) // 4:-len(sample_edges) // 4])
        stimulus[edge].update(acq_start=1)
        stimulus[edge + offset].update({follow: 1})
    return stimulus


# ===========================================================================
# Reference model
# ===========================================================================

def run_model(stimulus):
    cycles = len(stimulus)
    expect = [dict() for _ in range(cycles + STAGE_3_LATENCY + 1)]

    freq = 0
    corr = 0
    phase = 0
    slopes = [0] * 16
    power_shift = 0
    pending = False
    run = False
    boundaries = []

    pilot = 0x7FFF
    count = 0
    group_sum = (0, 0)
    previous = (0, 0)
    group_first_edge = None
    group_zero = False
    acquisition_first_edge = None
    acquisition_groups = []

    coverage = {"samples": 0, "groups": 0, "fft_inputs": 0, "fft_first": 0,
                "load_with_sample": 0, "acquisitions": 0, "saturated": 0}

    for edge, inputs in enumerate(stimulus):
        get = inputs.get
        start = get("acq_start", 0)
        stop = get("acq_stop", 0)
        valid = get("smp_valid", 0)

        # Registers loaded at this edge
        if get("nco_load", 0):
            freq = get("nco_freq", 0)
            corr = get("nco_corr", 0)
            coverage["load_with_sample"] += valid
        if get("cfg_valid", 0):
            address = get("cfg_addr", 0)
            if address < 16:
                slopes[address] = get("cfg_data", 0)
            elif address == 16:
                power_shift = get("cfg_data", 0) & 0xF

        expect[edge]["acq_clear"] = start | stop
        expect[edge]["acq_run"] = int(run)
        expect[edge]["power_shift"] = power_shift
        expect[edge]["slopes"] = sum(value << (16 * rate) for rate, value in enumerate(slopes))

        first = valid and not stop and (start or pending)
        pending = not stop and (start or pending) and not valid
        run_next = not stop and (start or run)
        if start or stop:
            boundaries.append(edge)

        if valid:
            coverage["samples"] += 1

            # Derotation
            x_i = signed(get("smp_i", 0), 12)
            x_q = signed(get("smp_q", 0), 12)
            angle = ((phase >> 22) + (corr >> 6)) & 0x3FF
            phase = (phase + freq) & 0xFFFFFFFF
            quadrant = angle >> 8
            index = angle & 0xFF
            direct = SINE[index]
            mirror = SINE[255 - index]
            s, c = [(direct, mirror), (mirror, -direct), (-direct, -mirror), (-mirror, direct)][quadrant]
            y_i = (x_i * c + x_q * s + 1024) >> 11
            y_q = (x_q * c - x_i * s + 1024) >> 11
            expect[edge + DEROT_LATENCY].update(derot_valid=1, derot_first=int(first), derot_i=y_i, derot_q=y_q)

            # Pilot wipe-off and pre-integration
            if first:
                pilot = 0x7FFF
                count = 0
                previous = (0, 0)
                group_zero = True
                acquisition_first_edge = edge
                coverage["acquisitions"] += 1
            chip = pilot >> 14
            pilot = ((pilot << 1) & 0x7FFF) | ((pilot >> 14) ^ ((pilot >> 13) & 1))
            w = (-y_i, -y_q) if chip else (y_i, y_q)
            if count == 0:
                group_sum = w
                group_first_edge = edge
                if not first:
                    group_zero = False
            else:
                group_sum = (group_sum[0] + w[0], group_sum[1] + w[1])
            position = count
            count = (count + 1) % 4

            if position == 3:
                coverage["groups"] += 1
                p_i, p_q = group_sum
                disc_phase = p_q if p_i >= 0 else -p_q
                raw = (previous[0] * p_q - previous[1] * p_i) >> 12
                coverage["saturated"] += int(raw != sat16(raw))
                out_edge = edge + STAGE_3_LATENCY
                expect[out_edge].update(disc_valid=1, disc_phase=disc_phase, disc_freq=sat16(raw),
                                        fft_in_data=((p_i & 0xFFFF) << 16) | (p_q & 0xFFFF))
                if acquisition_first_edge is not None and group_first_edge >= acquisition_first_edge:
                    acquisition_groups.append((acquisition_first_edge, out_edge, group_zero))
                previous = group_sum

        run = run_next

    # A group reaches the FFT when no start or stop is captured after its
    # acquisition's first sample and before its stage 3 edge
    for first_edge, out_edge, group_zero in acquisition_groups:
        if not any(first_edge < boundary < out_edge for boundary in boundaries):
            expect[out_edge].update(fft_in_valid=1, fft_in_first=int(group_zero))
            coverage["fft_inputs"] += 1
            coverage["fft_first"] += int(group_zero)

    return expect[:cycles], coverage


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--out", required=True)
    parser.add_argument("--cycles", type=int, default=60000)
    parser.add_argument("--seed", type=int, default=1)
    args = parser.parse_args()

    out = pathlib.Path(args.out)
    out.mkdir(parents=True, exist_ok=True)
    stimulus = make_stimulus(args.cycles, args.seed)
    expect, coverage = run_model(stimulus)

    width = hex_width(STIMULUS_FIELDS)
    (out / "stimulus.hex").write_text("".join(f"{pack(STIMULUS_FIELDS, v):0{width}x}\n" for v in stimulus))
    width = hex_width(EXPECT_FIELDS)
    (out / "expect.hex").write_text("".join(f"{pack(EXPECT_FIELDS, v):0{width}x}\n" for v in expect))
    print(f"cycles {args.cycles} seed {args.seed} " + " ".join(f"{k} {v}" for k, v in coverage.items()))


if __name__ == "__main__":
    main()
