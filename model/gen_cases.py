#!/usr/bin/env python3
# ===========================================================================
# gen_cases.py  Writes the testbench's expected files
# ===========================================================================

import argparse
import re
import pathlib
import sys
import time

sys.path.insert(0, str(pathlib.Path(__file__).resolve().parent))

from stilt_model import REGISTERS, Model  # noqa: E402

CASES = pathlib.Path(__file__).resolve().parent.parent / "tests" / "cases"

# Register offsets
CTRL = 0x004
IRQ_STATUS = 0x00C
IRQ_ENABLE = 0x010
DWELLS = 0x014
POWER_SHIFT = 0x018
BASE_FREQ = 0x01C
THRESHOLD = 0x020
NBR_RATIO = 0x024
LOOP_GAIN = 0x028
PEAK = 0x02C
SLOPE = 0x040
MAP = 0x4000

START = 1
STOP = 2
BIN = 1 << 22
BINS_PER_MAP = 256
MASK32 = 0xFFFFFFFF


def after(reference, offset):
    return (reference, offset)


def shifted(first, offset):
    if isinstance(first, tuple):
        return (first[0], first[1] + offset)
    return first + offset


def block(first, registers, slopes=None):
    """Configuration writes 16 edges apart, then the slope table, then START."""
    items = list(registers)
    if slopes is not None:
        items += [(SLOPE + 4 * rate, value & 0xFFFF) for rate, value in enumerate(slopes)]
    items.append((CTRL, START))
    return [(shifted(first, 16 * number), address, data)
            for number, (address, data) in enumerate(items)]


def first_slot(writes, s0=400):
    """Slot of the first sample of the acquisition that an absolute START begins."""
    start = writes[-1][0]
    return max(0, (start + 1 + 17 - s0 + 3) // 4)


# ---------------------------------------------------------------------------
# Slope tables
# ---------------------------------------------------------------------------

SPREAD = [24 * (rate - 8) for rate in range(16)]
TIE_LOW_RATE = [0, 1, -40, 48, -56, 64, -72, 80, 0, 96, -104, 112, -120, 128, -136, 144]
TIE_MAGNITUDE = [-40, 48, -56, 1, 64, -72, 80, -88, 96, -104, 112, -120, -1, 128, -136, 0]
RATE15 = [-120 + 8 * rate for rate in range(16)]

GAINS = 0x81A


# ---------------------------------------------------------------------------
# Runs
# ---------------------------------------------------------------------------

def workload():
    base = 0x12345678
    slope = SPREAD[11]
    writes = block(100, [(POWER_SHIFT, 8), (DWELLS, 3), (THRESHOLD, 100000), (NBR_RATIO, 4),
                         (LOOP_GAIN, GAINS), (BASE_FREQ, base), (IRQ_ENABLE, 1)], SPREAD)
    frequency = (base + 37 * BIN - 16 * slope * first_slot(writes)) & MASK32
    return dict(name="workload", f0=frequency, d=16 * slope, writes=writes,
                end=after("done.1", 4000))


def peaks():
    carrier = 0x40000000
    # Ratios of 24 reject a peak with five neighbors that eight would accept
    writes = block(100, [(IRQ_ENABLE, 7), (POWER_SHIFT, 8), (THRESHOLD, 1000), (NBR_RATIO, 24),
                         (LOOP_GAIN, GAINS), (BASE_FREQ, carrier)], TIE_LOW_RATE)
    later = [(-1, TIE_MAGNITUDE, 4), (-128, RATE15, 24), (64, SPREAD, 15)]
    for number, (offset, slopes, ratio) in enumerate(later, start=1):
        base = (carrier - offset * BIN) & MASK32
        writes += block(after("done.%d" % number, 1500), [(NBR_RATIO, ratio), (BASE_FREQ, base)],
                        slopes)
    # A clear of DONE that meets the decision on its own edge when done.i is odd
    for number in range(1, 5):
        writes.append((after("done.%d" % number, 0), IRQ_STATUS, 1))
    # One edge of delay gives decisions 3 and 4 the other edge parity
    return dict(name="peaks", f0=carrier, writes=writes, steps=[(after("done.2", 1000), 1)],
                end=after("done.4", 600))


def resets():
    base = 0x00C00000
    slope = SPREAD[3]
    registers = [(POWER_SHIFT, 8), (THRESHOLD, 1000), (NBR_RATIO, 4), (LOOP_GAIN, GAINS),
                 (BASE_FREQ, base)]
    # DWELLS of 2 before the core reset must fall back to 1
    writes = block(100, registers + [(DWELLS, 2)], SPREAD)
    second = block(30000, registers, SPREAD)
    frequency = (base + 90 * BIN - 16 * slope * first_slot(second)) & MASK32
    # A phase step in the sweep window puts a segment end on the first edge
    # of the seed multiplication
    return dict(name="resets", f0=frequency, d=16 * slope, writes=writes + second,
                resets=[("core", 20000, 20016), ("axi", 24000, 24016),
                        ("core", 27000, 27016), ("axi", 27000, 27016)],
                steps=[(after("sweep.1", 1000), 1972)], end=after("done.1", 1500))


def registers_run():
    writes = [
        (100, DWELLS, 0),
        (116, DWELLS, 2000),
        (132, DWELLS, 1025),
        (148, BASE_FREQ, 0xA5A5A5A5, 0x5),
        (164, BASE_FREQ, 0x3C3C3C3C, 0xA),
        (180, NBR_RATIO, 0xFFFFFF17),
        (196, LOOP_GAIN, 0xFFFFFFFF),
        (212, POWER_SHIFT, 0x000000F3, 0x2),
        (228, PEAK, 0xFFFFFFFF),
        (244, 0x0F0, 0x12345678),
        (260, MAP + 4 * 77, 0x12345678),
        (276, SLOPE + 4 * 15, 0xFFFF8001),
        (292, IRQ_ENABLE, 0xFFFFFFFF),
        (308, THRESHOLD, 0xDEADBEEF, 0xC),
        (324, IRQ_STATUS, 0x2, 0xE),
        (700, IRQ_STATUS, 0x2),
        (1400, CTRL, START | STOP),
        (1416, DWELLS, 7),
    ]
    return dict(name="registers", overruns=[(10, 2), (250, 3)], writes=writes, end=2000)


# Phase step in the track run's second sweep window that puts a loop
# update's filter edge at B + 41 of the second decision, by lane count
TRACK_HANDOFF_STEP = {2: 5, 4: 5, 8: 6}


def track(lanes):
    first_base = 0x0ABC0000
    second_base = 0xF0100000
    slope = SPREAD[6]
    writes = block(100, [(POWER_SHIFT, 8), (THRESHOLD, 1000), (NBR_RATIO, 4),
                         (LOOP_GAIN, GAINS), (BASE_FREQ, first_base)], SPREAD)
    frequency = (first_base - 56 * BIN - 16 * slope * first_slot(writes)) & MASK32
    writes += block(after("done.1", 2400), [(BASE_FREQ, second_base)])
    # One edge of delay every 400 edges walks smp_valid through all four phases
    steps = [(after("done.1", 400 * n), 1) for n in range(1, 5)]
    # A step in the second sweep window moves the fourth sample of a group
    # to B + 29, so that the first update after the second hand-off has its
    # filter edge at B + 41 and its dmd_update at B + 43, one edge after the
    # hand-off strobe
    steps.append((after("sweep.2", 1000), TRACK_HANDOFF_STEP[lanes]))
    run = dict(name="track", f0=frequency, d=16 * slope, writes=writes, steps=steps,
               end=after("done.2", 1500))
    model = Model(dict(run, end=after("done.2", 16)), lanes).simulate()
    done = model.events["done.2"]
    if not {done + 2, done + 3} <= model.pulses["dmd_update"]:
        raise ValueError("track: no loop update at B + 43 of the second decision")
    return run


def missing():
    base = 0x00400000
    slope = SPREAD[12]
    # POWER_SHIFT 0 puts the low bits of every square and the power
    # saturation into the map
    writes = block(100, [(POWER_SHIFT, 0), (THRESHOLD, 1000), (NBR_RATIO, 4),
                         (BASE_FREQ, base), (DWELLS, 2)], SPREAD)
    first = first_slot(writes)
    # One sample missing while the dwell's last spectrum is transformed. A
    # gap of five segments in the first sweep window moves the second dwell
    # to segments 19 to 34, off the multiples of eight of the runs without it.
    return dict(name="missing", f0=(base - 20 * BIN - 16 * slope * first) & MASK32,
                d=16 * slope, writes=writes, missing=[first + 16 * 1024 + 40],
                overruns=[(first + 3 * 1024 + 7, 1)],
                steps=[(after("sweep.1", 4000), 5 * 4096)], end=after("done.1", 600))


RESTART_S0 = 401
RESTART_STORE = 67929
RESTART_STORE_SECOND = 135417


def restart():
    base = 0x00400000
    slope = SPREAD[12]
    writes = block(100, [(POWER_SHIFT, 8), (THRESHOLD, 1000), (NBR_RATIO, 4),
                         (BASE_FREQ, base)], SPREAD)
    first = first_slot(writes, RESTART_S0)
    run = dict(name="restart", s0=RESTART_S0, d=16 * slope,
               f0=(base - 20 * BIN - 16 * slope * first) & MASK32)

    # Edge of the dwell's last store write, from the same run without the
    # STOP and START. It does not depend on the lane count.
    alone = Model(dict(run, writes=list(writes), end=after("sweep.1", 16))).simulate()
    if alone.events["sweep.1"] - 1 != RESTART_STORE:
        raise ValueError("restart: last store write at %d, expected %d"
                         % (alone.events["sweep.1"] - 1, RESTART_STORE))

    # STOP during the store of the dwell's last spectrum, then a START whose
    # acq_start leaves the top at that spectrum's last store write
    writes += [(RESTART_STORE - 35, CTRL, STOP), (RESTART_STORE - 19, CTRL, START)]

    # The same START alone at the second acquisition's last store write
    second = Model(dict(run, writes=list(writes), end=after("sweep.1", 16))).simulate()
    if second.events["sweep.1"] - 1 != RESTART_STORE_SECOND:
        raise ValueError("restart: second last store write at %d, expected %d"
                         % (second.events["sweep.1"] - 1, RESTART_STORE_SECOND))
    writes.append((RESTART_STORE_SECOND - 19, CTRL, START))
    return dict(run, writes=writes, end=RESTART_STORE_SECOND + 2000)


# Peak entry (rate, bin) of the stop run's second acquisition at each lane
# count, whose beat a START cuts
STOP_ABORT_PEAK = {2: (2, 199), 4: (3, 201), 8: (3, 202)}


def beat_capture(lanes, rate, bin_):
    """Edge, from the sweep's first read, at which the top captures an entry's beat."""
    groups = BINS_PER_MAP // lanes
    group = bin_ % groups
    lane = bin_ // groups
    last_read = 16 * (rate * groups + group) + 15
    return last_read + 4 + (1 if lanes == 8 and lane >= 4 else 0)


def stop(lanes):
    writes = block(100, [(POWER_SHIFT, 8), (THRESHOLD, 1000), (NBR_RATIO, 4),
                         (DWELLS, 0xFFFF)], SPREAD)
    writes.append((after("sweep.2", 5000), CTRL, STOP))
    # A second acquisition of one dwell, ended by a START three or four
    # edges after the top captures the beat of its peak entry. Every sample
    # from that START on is 0, so the third acquisition's map is 0.
    writes += block(after("sweep.2", 5400), [(DWELLS, 1)])
    run = dict(name="stop", f0=-33 * BIN & MASK32, d=16 * SPREAD[2], stop_map=True)

    # The cut beat holds the second acquisition's peak, as the same run
    # without the START finds it
    rate, bin_ = STOP_ABORT_PEAK[lanes]
    alone = Model(dict(run, writes=list(writes), end=after("done.1", 16)), lanes).simulate()
    results = dict(alone.results)
    if results["PEAK.1"] != (1 << 31) | (rate << 8) | bin_:
        raise ValueError("stop: second acquisition's peak 0x%08X, expected rate %d bin %d"
                         % (results["PEAK.1"], rate, bin_))
    cut = after("sweep.3", beat_capture(lanes, rate, bin_) + 3)
    writes.append((cut, CTRL, START))
    return dict(run, writes=writes, quiet=cut, end=after("done.1", 600))


RUNS = [workload, peaks, resets, registers_run, track, missing, stop, restart]

# Runs whose schedule depends on the lane count
LANE_RUNS = [track, stop]


# ---------------------------------------------------------------------------
# Files
# ---------------------------------------------------------------------------

def header(lanes):
    return "# generated by python3 model/gen_cases.py --lanes %d, do not edit\n" % lanes


def hex32(value):
    return "0x%08X" % (int(value) & MASK32)


def write_results(path, model, lanes, stop=False):
    lines = [header(lanes)]
    for name, value in model.results:
        if name.startswith(("sweep.", "done.")):
            lines.append("%s %d\n" % (name, value))
        else:
            lines.append("%s %s\n" % (name, hex32(value)))
    lines.append("END %d\n" % model.end_edge)
    for name, _ in REGISTERS:
        if name == "CTRL":
            continue
        lines.append("%s.end %s\n" % (name, hex32(model.end_registers[name])))
    # Registers as the run's first STOP leaves them
    if stop:
        for name, _ in REGISTERS:
            if name != "CTRL":
                lines.append("%s.stop %s\n" % (name, hex32(model.stop_registers[0][name])))
    path.write_text("".join(lines))


def write_map(path, values, known, free, lanes):
    lines = [header(lanes)]
    for rate in range(16):
        for bin_ in range(256):
            if free[rate, bin_] or not known[rate, bin_]:
                lines.append("xxxxxxxx\n")
            else:
                lines.append("%08X\n" % int(values[rate, bin_]))
    path.write_text("".join(lines))


def write_dmd(path, model, lanes):
    lines = [header(lanes)]
    for edge, field, value in model.dmd_changes():
        lines.append("%d %s %s\n" % (edge, field, hex32(value)))
    path.write_text("".join(lines))


def main():
    parser = argparse.ArgumentParser(description="Write the expected files of the testbench runs")
    package = pathlib.Path(__file__).resolve().parent.parent / "rtl" / "stilt_pkg.sv"
    lanes = int(re.search(r"SWEEP_LANES\s*=\s*(\d+)", package.read_text())[1])
    parser.add_argument("--lanes", type=int, default=lanes, choices=(2, 4, 8))
    parser.add_argument("--out", type=pathlib.Path, default=CASES)
    parser.add_argument("--run", action="append", help="run name (default every run)")
    options = parser.parse_args()

    options.out.mkdir(parents=True, exist_ok=True)
    for make in RUNS:
        if options.run and make.__name__.replace("_run", "") not in options.run:
            continue
        run = make(options.lanes) if make in LANE_RUNS else make()
        began = time.time()
        model = Model(run, options.lanes).simulate()
        stem = "%s_l%d" % (run["name"], options.lanes)
        write_results(options.out / (stem + ".res"), model, options.lanes,
                      run.get("stop_map", False))
        for index, values, known, free in model.maps:
            write_map(options.out / ("%s_%s.map" % (stem, index)), values, known, free,
                      options.lanes)
        if run.get("stop_map"):
            values, known, free = model.stop_maps[0]
            write_map(options.out / (stem + "_stop.map"), values, known, free, options.lanes)
        write_dmd(options.out / (stem + ".dmd"), model, options.lanes)
        summary = " ".join("%s=%s" % item for item in model.results
                           if item[0].startswith(("done.", "PEAK.", "SEED_FREQ.")))
        print("%-10s L=%d end %7d  %5.1f s  %s" % (run["name"], options.lanes, model.end_edge,
                                                  time.time() - began, summary))


if __name__ == "__main__":
    main()
