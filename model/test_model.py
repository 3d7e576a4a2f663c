#!/usr/bin/env python3
# ===========================================================================
# test_model.py  Self-test of the Stilt-ACQ reference model
# ===========================================================================

import pathlib
import sys
import unittest

import numpy as np

sys.path.insert(0, str(pathlib.Path(__file__).resolve().parent))

import stilt_model  # noqa: E402
import stimulus  # noqa: E402
from stilt_model import (BINS, RATES, SLOTS, Model, accept, dwell_sums, fft256,  # noqa: E402
                         find_peak, neighbor_sum, seed_frequency, step_edge, track_offset)

MASK32 = 0xFFFFFFFF


# ---------------------------------------------------------------------------
# Literal forms of the documented rules
# ---------------------------------------------------------------------------

def sweep_by_reads(powers, segments, slopes, lanes):
    """Map by the sweep's own read order, word by word and lane by lane."""
    groups = BINS // lanes
    result = np.zeros((RATES, BINS), dtype=np.int64)
    for rate in range(RATES):
        for group in range(groups):
            sums = [0] * lanes
            for slot in range(SLOTS):
                offset = track_offset(slopes[rate], segments[slot])
                word = (group + offset) % 64
                words = [word, (word + 32) % 64] if lanes == 8 else [word]
                held = {k + 64 * t for k in words for t in range(4)}
                for lane in range(lanes):
                    bin_ = (group + lane * groups + offset) % BINS
                    assert bin_ in held
                    sums[lane] += int(powers[slot][bin_])
            for lane in range(lanes):
                assert sums[lane] < 1 << 22
                result[rate, group + lane * groups] = sums[lane]
    return result


def stimulus_by_text(run, slots, start_commands=()):
    """Stimulus computed slot by slot as the test plan writes it."""
    phase = run.get("ph0", 0)
    freq = run.get("f0", 0)
    doppler = run.get("d", 0)
    amplitude = run.get("amp", [1000] * 4)
    offsets = run.get("pofs", [0, 256, 512, 768])
    noise = run.get("na", 256)
    seed = run.get("seed", 0x2545F491)
    state = [(seed + b * 0x9E3779B9) % (1 << 32) for b in range(4)]
    pilot = 0x7FFF
    steps = dict(run.get("steps", []))
    overruns = dict(run.get("overruns", []))
    missing = set(run.get("missing", []))
    quiet = run.get("quiet")
    edge = run.get("s0", 400)
    last_presented = None
    out = []
    for k in range(slots):
        presented = k not in missing
        if presented:
            for command in start_commands:
                if (last_presented is None or last_presented < command + 17) and edge >= command + 17:
                    pilot = 0x7FFF
        values = []
        for b in range(4):
            angle = ((phase >> 22) + offsets[b]) % 1024
            s, c = stimulus.sine_cosine(angle)
            si = (amplitude[b] * c) >> 11
            sq = (amplitude[b] * s) >> 11
            z = stimulus.xorshift(state[b])
            ni = (stimulus.sext12(z >> 20) * noise) >> 11
            z = stimulus.xorshift(z)
            nq = (stimulus.sext12(z >> 20) * noise) >> 11
            state[b] = z
            chip = (pilot >> 14) & 1
            sign = -1 if chip else 1
            values.append((max(-2048, min(2047, sign * si + ni)),
                           max(-2048, min(2047, sign * sq + nq))))
        if quiet is not None and edge >= quiet:
            values = [(0, 0)] * 4
        if presented:
            pilot = ((pilot << 1) & 0x7FFF) | (((pilot >> 14) ^ (pilot >> 13)) & 1)
            last_presented = edge
        out.append((edge, presented, values))
        phase = (phase + freq) % (1 << 32)
        freq = (freq + doppler) % (1 << 32)
        edge += 4 + steps.get(k, 0) + overruns.get(k, 0)
    return out


# ---------------------------------------------------------------------------
# Tests
# ---------------------------------------------------------------------------

class FftTest(unittest.TestCase):

    def test_tone_against_numpy(self):
        n = np.arange(256)
        for bin_, amplitude in ((0, 4000), (17, 6000), (128, 3000), (201, 8000)):
            angle = 2 * np.pi * (bin_ * n / 256 + 0.1)
            real = np.round(amplitude * np.cos(angle)).astype(np.int64)
            imag = np.round(amplitude * np.sin(angle)).astype(np.int64)
            out_real, out_imag = fft256(real, imag)
            exact = np.fft.fft(real + 1j * imag) / 256
            error = np.max(np.abs(out_real + 1j * out_imag - exact))
            self.assertLess(error, 3.0, "bin %d" % bin_)
            self.assertEqual(int(np.argmax(out_real ** 2 + out_imag ** 2)), bin_)

    def test_noise_against_numpy(self):
        generator = np.random.default_rng(7)
        real = generator.integers(-16000, 16000, 256)
        imag = generator.integers(-16000, 16000, 256)
        out_real, out_imag = fft256(real, imag)
        exact = np.fft.fft(real + 1j * imag) / 256
        self.assertLess(np.max(np.abs(out_real + 1j * out_imag - exact)), 3.0)

    def test_saturation(self):
        real = np.full(256, 32767)
        imag = np.full(256, -32768)
        out_real, out_imag = fft256(real, imag)
        self.assertEqual((int(out_real[0]), int(out_imag[0])), (32767, -32768))
        self.assertTrue(np.all(np.abs(out_real[1:]) <= 2))


class SweepTest(unittest.TestCase):

    def test_against_reads(self):
        generator = np.random.default_rng(3)
        powers = generator.integers(0, 4 * 65536, (SLOTS, BINS))
        segments = [5 + s + (4 if s > 9 else 0) for s in range(SLOTS)]
        slopes = [24 * (r - 8) for r in range(RATES)]
        slopes[3] = -32768
        slopes[4] = 32767
        expected = dwell_sums(powers, segments, slopes)
        for lanes in (2, 4, 8):
            self.assertTrue(np.array_equal(sweep_by_reads(powers, segments, slopes, lanes),
                                           expected), "L=%d" % lanes)

    def test_direct_sum(self):
        generator = np.random.default_rng(4)
        powers = generator.integers(0, 65536, (SLOTS, BINS))
        segments = list(range(40, 56))
        slopes = [37 * r - 300 for r in range(RATES)]
        result = dwell_sums(powers, segments, slopes)
        for rate, bin_ in ((0, 0), (7, 100), (15, 255)):
            total = 0
            for slot in range(SLOTS):
                shift = round(slopes[rate] * segments[slot] / 256 + 1e-9)
                total += int(powers[slot][(bin_ + shift) % 256])
            self.assertEqual(int(result[rate, bin_]), total)

    def test_track_offset_rounding(self):
        self.assertEqual(track_offset(64, 2), 1)
        self.assertEqual(track_offset(64, 1), 0)
        self.assertEqual(track_offset(-64, 2), 0)
        self.assertEqual(track_offset(-64, 3), 255)
        self.assertEqual(track_offset(-256, 1), 255)


class PeakTest(unittest.TestCase):

    def test_tie_rule(self):
        values = np.zeros((RATES, BINS), dtype=np.int64)
        slopes = [10 * r - 70 for r in range(RATES)]
        slopes[12] = 0
        slopes[5] = 0
        slopes[2] = 1
        for rate, bin_ in ((2, 10), (12, 3), (5, 200), (9, 0)):
            values[rate, bin_] = 500
        # Smallest magnitude first, then lowest rate, then lowest bin
        self.assertEqual(find_peak(values, slopes), (5, 200, 500))
        values[5, 17] = 500
        self.assertEqual(find_peak(values, slopes), (5, 17, 500))
        values[5, :] = 0
        self.assertEqual(find_peak(values, slopes), (12, 3, 500))
        values[12, 3] = 0
        self.assertEqual(find_peak(values, slopes), (2, 10, 500))

    def test_neighbors_at_rate_0_and_15(self):
        values = np.zeros((RATES, BINS), dtype=np.int64)
        values[0, 0] = 1000
        values[15, 255] = 77
        values[15, 0] = 5
        values[1, 255] = 3
        values[1, 1] = 4
        values[0, 1] = 6
        self.assertEqual(neighbor_sum(values, 0, 0), (5, 13))
        self.assertEqual(neighbor_sum(values, 15, 0), (5, 77))
        self.assertEqual(neighbor_sum(values, 15, 255), (5, 5))
        self.assertEqual(neighbor_sum(values, 7, 128), (8, 0))

    def test_acceptance(self):
        # 4 * N * V >= ratio * S with N = 5 at the edge rows
        self.assertTrue(accept(100, 5, 500, 100, 4))
        self.assertFalse(accept(100, 5, 501, 100, 4))
        self.assertFalse(accept(99, 5, 0, 100, 0))
        self.assertTrue(accept(100, 8, 3200, 0, 1))
        self.assertFalse(accept(100, 8, 3201, 0, 1))

    def test_seed(self):
        self.assertEqual(seed_frequency(0, 1, 0, 0), 1 << 22)
        self.assertEqual(seed_frequency(0, 255, 0, 0), (-(1 << 22)) & MASK32)
        self.assertEqual(seed_frequency(0, 128, 0, 0), 0xE0000000)
        self.assertEqual(seed_frequency(0x12345678, 37, 72, 60),
                         (0x12345678 + (37 << 22) + (72 * 60 << 14)) & MASK32)
        self.assertEqual(seed_frequency(0xFFFFFFFF, 0, -3, 5), (0xFFFFFFFF - (15 << 14)) & MASK32)


class MapTest(unittest.TestCase):

    def test_saturating_add(self):
        model = Model(dict(end=0))
        model.acquisition = stilt_model.Acquisition(0, {})
        contribution = np.full((RATES, BINS), 4 * 16 * 65535, dtype=np.int64)
        model._apply_dwell(contribution)
        self.assertEqual(int(model.map[0, 0]), 4194240)
        model.acquisition.dwells = 1
        model.map[:] = 0xFFFF0000
        model._apply_dwell(contribution)
        self.assertTrue(np.all(model.map == 0xFFFFFFFF))
        model.map[:] = 5
        model.acquisition.dwells = 0
        model._apply_dwell(contribution)
        self.assertTrue(np.all(model.map == 4194240))


class ScheduleTest(unittest.TestCase):

    def test_steps_skip_input_writes(self):
        self.assertEqual(step_edge(1000, [1000], 0), 1001)
        self.assertEqual(step_edge(1000, [1000], 1820), 2821)
        writes = [1000 + 16 * n for n in range(400)]
        # One input write in every 16 edges after the segment's last
        self.assertEqual(step_edge(1000, writes, 14), 1015)
        self.assertEqual(step_edge(1000, writes, 15), 1017)
        last = step_edge(1000, writes, 1820)
        self.assertEqual(last - 1000 - (last - 1000) // 16, 1821)
        self.assertNotIn(last, writes)


class StimulusTest(unittest.TestCase):

    def test_against_text(self):
        run = dict(end=40000, f0=0x01234567, d=-1234, ph0=0x89ABCDEF, na=700,
                   amp=[2047, 1000, 5, 0], steps=[(30, 1), (31, 2)], missing=[40, 41, 99],
                   overruns=[(70, 3)])
        expected = stimulus_by_text(run, 3000, start_commands=[2001])
        source = stimulus.Stimulus(run)
        source.add_start(2001)
        for edge, presented, values in expected:
            slot = source.next_slot()
            self.assertEqual((slot.edge, slot.presented), (edge, presented))
            if presented:
                self.assertEqual(slot.values, values)
        self.assertEqual(stimulus.Stimulus(run).next_slot().edge, 400)

    def test_quiet(self):
        run = dict(end=4000, f0=0x01234567, quiet=1203, missing=[200])
        expected = stimulus_by_text(run, 600)
        source = stimulus.Stimulus(run)
        for edge, presented, values in expected:
            slot = source.next_slot()
            self.assertEqual((slot.edge, slot.presented), (edge, presented))
            if presented:
                self.assertEqual(slot.values, values)
            self.assertEqual(all(value == (0, 0) for value in slot.values), edge >= 1203)

    def test_table(self):
        self.assertEqual(stimulus.TABLE[0], 6)
        self.assertEqual(stimulus.TABLE[255], 2047)
        self.assertEqual(stimulus.sine_cosine(0), (6, 2047))
        self.assertEqual(stimulus.sine_cosine(512), (-6, -2047))


class LoopTest(unittest.TestCase):
    """Loop arithmetic of the specification, section 5."""

    def start(self, gain, seed=0x40000000):
        model = Model(dict(end=0))
        model.registers["LOOP_GAIN"] = gain
        model.tracking = True
        model.track_start = 0
        model.fll = seed
        model.pll = [0] * 4
        model.remainder = 0
        return model

    def check_updates(self, model, errors, gain):
        kf, ki = gain & 15, (gain >> 8) & 15
        fll_alone = model.fll
        pll_alone = [0] * 4
        for edge, (phase_errors, freq_errors) in enumerate(errors, start=1):
            model._loop_update(edge, phase_errors, freq_errors)
            words = [(model.fll + pll) & MASK32 for pll in model.pll]
            # The NCO words of loops in which fll integrates E alone
            fll_alone = (fll_alone + (sum(freq_errors) << kf)) & MASK32
            pll_alone = [(pll + (error << ki)) & MASK32
                         for pll, error in zip(pll_alone, phase_errors)]
            self.assertEqual(words, [(fll_alone + pll) & MASK32 for pll in pll_alone])
            # The pll_b sum to R, so fll is the mean rounded down while no
            # pll_b leaves the signed 32-bit range
            self.assertIn(model.remainder, range(4))
            self.assertEqual(sum(model.pll) & MASK32, model.remainder)
            steps = [stilt_model.signed((word - model.fll) & MASK32, 32) for word in words]
            if all(abs(step) < 1 << 29 for step in steps):
                self.assertEqual(sum(steps), model.remainder)
                self.assertEqual(sum(steps) // 4, 0)
            self.assertEqual(model.dmd_loads[-1], (edge + 2, "dmd_freq", model.fll))
        return fll_alone

    def test_random_errors(self):
        generator = np.random.default_rng(11)
        for gain in (0x81A, 0x406, 0x888, 0x000, 0xF0F, 0x301):
            errors = [([int(e) for e in generator.integers(-20000, 20000, 4)],
                       [int(e) for e in generator.integers(-32768, 32767, 4)])
                      for _ in range(300)]
            self.check_updates(self.start(gain), errors, gain)

    def test_steady_bias(self):
        # Phase errors with a steady bias and frequency errors against it
        # move fll and the pll_b apart without the mean step; with it, fll
        # stays with the NCO words
        gain = 0x406
        errors = [([3, 4, 5, 6], [-1, 0, 0, 0] if n % 2 else [0, 0, 0, 0]) for n in range(5000)]
        model = self.start(gain)
        fll_alone = self.check_updates(model, errors, gain)
        # fll without the mean step would sit 5,000 mean steps of
        # (3 + 4 + 5 + 6) * 16 / 4 below the NCO words
        self.assertEqual(stilt_model.signed(model.fll - fll_alone, 32), 5000 * 72)

    def test_remainder_carried(self):
        model = self.start(0x000)
        model._loop_update(1, [1, 1, 1, 0], [0, 0, 0, 0])
        self.assertEqual((model.remainder, model.fll), (3, 0x40000000))
        model._loop_update(2, [1, 0, 0, 0], [0, 0, 0, 0])
        self.assertEqual((model.remainder, model.fll), (0, 0x40000001))
        model._loop_update(3, [-1, 0, 0, 0], [0, 0, 0, 0])
        self.assertEqual((model.remainder, model.fll), (3, 0x40000000))


class EngineTest(unittest.TestCase):

    def run_model(self, lanes, **extra):
        base = 0x01000000
        slope = 64
        writes = [(100, 0x018, 8), (116, 0x01C, base), (132, 0x040 + 4 * 5, slope),
                  (148, 0x028, 0x81A), (164, 0x024, 4), (180, 0x020, 1000), (200, 0x004, 1)]
        first_slot = (201 + 17 - 400 + 3) // 4
        run = dict(end=("done.1", 2000), f0=(base + (10 << 22) - 16 * slope * first_slot) & MASK32,
                   d=16 * slope, writes=writes)
        run.update(extra)
        return Model(run, lanes).simulate()

    def test_acquisition_and_hand_off(self):
        for lanes in (2, 4, 8):
            model = self.run_model(lanes)
            results = dict(model.results)
            window = 65536 // lanes
            self.assertEqual(results["PEAK.1"], 0x80000000 | (5 << 8) | 10)
            self.assertEqual(results["SWEEP_CYCLES.1"], window)
            self.assertEqual(results["done.1"] - results["sweep.1"],
                             window - 1 + 4 + (1 if lanes == 8 else 0) + 40)
            segments = results["SEGMENTS.1"]
            self.assertEqual(results["SEED_FREQ.1"],
                             (0x01000000 + (10 << 22) + ((64 * segments) << 14)) & MASK32)
            changes = model.dmd_changes()
            self.assertEqual(changes[0], (results["done.1"] + 2, "dmd_track", 1))
            updates = [edge for edge, field, value in changes
                       if field == "dmd_update" and value == 1]
            self.assertEqual(updates[0], results["done.1"] + 2)
            self.assertTrue(all(b - a >= 16 for a, b in zip(updates[1:], updates[2:])))

    def test_missing_sample_moves_the_sweep(self):
        plain = dict(self.run_model(4).results)
        gap = dict(self.run_model(4, missing=[16 * 1024 - 30]).results)
        self.assertEqual(gap["sweep.1"] - plain["sweep.1"], 4)


if __name__ == "__main__":
    unittest.main()
