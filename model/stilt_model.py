# ===========================================================================
# stilt_model.py  Bit- and cycle-exact reference model of Stilt-ACQ
# ===========================================================================

import bisect
import heapq

import numpy as np

from stimulus import COSINE, SINE, CTRL, MASK32, Stimulus, Timed, write_edge

RATES = 16
BINS = 256
SLOTS = 16
SEGMENT_WORDS = 256
STEP_FIRST_STORE = 1572
STEP_LAST_STORE = 1824
SAMPLES_PER_SEGMENT = 1024
MAP_MAX = 0xFFFFFFFF
FOREVER = 1 << 62

# Event priorities within one edge
PRIORITY_RESET = 0
PRIORITY_TOP = 1
PRIORITY_LOOP = 2
PRIORITY_WRITE = 3
PRIORITY_BRANCH = 4

REGISTERS = [
    ("ID", 0x000), ("CTRL", 0x004), ("STATUS", 0x008), ("IRQ_STATUS", 0x00C),
    ("IRQ_ENABLE", 0x010), ("DWELLS", 0x014), ("POWER_SHIFT", 0x018),
    ("BASE_FREQ", 0x01C), ("THRESHOLD", 0x020), ("NBR_RATIO", 0x024),
    ("LOOP_GAIN", 0x028), ("PEAK", 0x02C), ("PEAK_VALUE", 0x030),
    ("SEED_FREQ", 0x034), ("SEGMENTS", 0x038), ("SWEEP_CYCLES", 0x03C),
] + [("SLOPE%d" % r, 0x040 + 4 * r) for r in range(RATES)]

FIELD_MASKS = {
    "IRQ_ENABLE": 0x7, "DWELLS": 0x7FF, "POWER_SHIFT": 0xF, "BASE_FREQ": MASK32,
    "THRESHOLD": MASK32, "NBR_RATIO": 0xFF, "LOOP_GAIN": 0xFFF,
}
FIELD_MASKS.update({"SLOPE%d" % r: 0xFFFF for r in range(RATES)})
READ_ONLY = {"ID", "STATUS", "PEAK", "PEAK_VALUE", "SEED_FREQ", "SEGMENTS", "SWEEP_CYCLES"}
ID_VALUE = 0x53414351

DMD_FIELDS = ["dmd_track", "dmd_update", "dmd_handoff", "dmd_rate", "dmd_bin",
              "dmd_freq", "dmd_corr0", "dmd_corr1", "dmd_corr2", "dmd_corr3"]


def signed(value, bits):
    value &= (1 << bits) - 1
    return value - (1 << bits) if value >> (bits - 1) else value


def sat16(value):
    return -32768 if value < -32768 else 32767 if value > 32767 else value


# ---------------------------------------------------------------------------
# Segment FFT and power stage
# ---------------------------------------------------------------------------

TWIDDLE_RE = np.array([int(np.floor(16384 * np.cos(2 * np.pi * e / 256) + 0.5))
                       for e in range(256)], dtype=np.int64)
TWIDDLE_IM = np.array([-int(np.floor(16384 * np.sin(2 * np.pi * e / 256) + 0.5))
                       for e in range(256)], dtype=np.int64)


def digit_reverse(u):
    return ((u & 3) << 4) | (u & 12) | (u >> 4)


def fft_butterflies(real, imag):
    """Passes 0 to 2 in place, then the pass-3 outputs per butterfly."""
    real = np.array(real, dtype=np.int64)
    imag = np.array(imag, dtype=np.int64)
    butterfly = np.arange(64)
    for stage in range(4):
        span = 256 >> (2 * stage)
        quarter = span // 4
        group = butterfly // quarter
        offset = butterfly % quarter
        index = [group * span + offset + t * quarter for t in range(4)]
        ar = [real[i] for i in index]
        ai = [imag[i] for i in index]
        br = [(ar[0] + ar[1] + ar[2] + ar[3]) >> 2,
              (ar[0] + ai[1] - ar[2] - ai[3]) >> 2,
              (ar[0] - ar[1] + ar[2] - ar[3]) >> 2,
              (ar[0] - ai[1] - ar[2] + ai[3]) >> 2]
        bi = [(ai[0] + ai[1] + ai[2] + ai[3]) >> 2,
              (ai[0] - ar[1] - ai[2] + ar[3]) >> 2,
              (ai[0] - ai[1] + ai[2] - ai[3]) >> 2,
              (ai[0] + ar[1] - ai[2] - ar[3]) >> 2]
        if stage == 3:
            return br, bi
        for t in range(4):
            exponent = t * offset * (4 ** stage)
            wr = TWIDDLE_RE[exponent]
            wi = TWIDDLE_IM[exponent]
            real[index[t]] = np.clip((br[t] * wr - bi[t] * wi + 8192) >> 14, -32768, 32767)
            imag[index[t]] = np.clip((br[t] * wi + bi[t] * wr + 8192) >> 14, -32768, 32767)


def fft256(real, imag):
    """Segment transform in natural bin order."""
    br, bi = fft_butterflies(real, imag)
    out_real = np.zeros(256, dtype=np.int64)
    out_imag = np.zeros(256, dtype=np.int64)
    base = np.array([digit_reverse(u) for u in range(64)])
    for t in range(4):
        out_real[base + 64 * t] = br[t]
        out_imag[base + 64 * t] = bi[t]
    return out_real, out_imag


def power(real, imag, shift):
    return np.minimum((real * real + imag * imag) >> shift, 0xFFFF)


# ---------------------------------------------------------------------------
# Sweep, map and peak
# ---------------------------------------------------------------------------

def track_offset(slope, segment):
    return ((slope * segment + 128) >> 8) % 256


def dwell_sums(powers, segments, slopes):
    """Map contribution of one dwell: powers[slot][bin] summed over branches."""
    result = np.zeros((RATES, BINS), dtype=np.int64)
    bins = np.arange(BINS)
    for rate in range(RATES):
        for slot in range(SLOTS):
            offset = track_offset(slopes[rate], segments[slot])
            result[rate] += powers[slot][(bins + offset) % BINS]
    return result


def find_peak(values, slopes):
    flat = values.reshape(-1)
    best = int(flat.max())
    candidates = [(abs(slopes[n // BINS]), n // BINS, n % BINS)
                  for n in np.flatnonzero(flat == best)]
    _, rate, bin_ = min(candidates)
    return rate, bin_, best


def neighbor_sum(values, rate, bin_):
    total = 0
    count = 0
    for dr in (-1, 0, 1):
        r = rate + dr
        if r < 0 or r >= RATES:
            continue
        for db in (-1, 0, 1):
            if dr == 0 and db == 0:
                continue
            total += int(values[r, (bin_ + db) % BINS])
            count += 1
    return count, total


def accept(value, count, total, threshold, ratio):
    return value >= threshold and 4 * count * value >= ratio * total


def seed_frequency(base, bin_, slope, segments):
    bin_signed = bin_ - 256 if bin_ >= 128 else bin_
    return (base + (bin_signed << 22) + ((slope * segments) << 14)) & MASK32


# ---------------------------------------------------------------------------
# Transform schedule
# ---------------------------------------------------------------------------

def step_edge(last_write, writes, step):
    """Edge of a transform step, skipping the working store's input writes."""
    start = bisect.bisect_right(writes, last_write)
    edge = last_write + 1 + step
    while True:
        count = bisect.bisect_right(writes, edge) - start
        moved = last_write + 1 + step + count
        if moved == edge:
            return edge
        edge = moved


class Transform:

    def __init__(self, segment, last_write, powers):
        self.segment = segment
        self.last_write = last_write
        self.powers = powers
        self.store_edges = None


class Acquisition:

    def __init__(self, command, config):
        self.start = command + 19
        self.config = config
        self.started = False
        self.end = FOREVER
        self.group = 0
        self.words = []
        self.writes = []
        self.pending = []
        self.slots = []
        self.window = None
        self.dwells = 0
        self.sweep = None


# ---------------------------------------------------------------------------
# Engine
# ---------------------------------------------------------------------------

class Model:

    def __init__(self, run, lanes=4):
        assert lanes in (2, 4, 8)
        self.lanes = lanes
        self.window_length = 65536 // lanes
        self.stimulus = Stimulus(run)
        self.heap = []
        self.sequence = 0
        self.map = np.zeros((RATES, BINS), dtype=np.int64)
        self.map_known = np.zeros((RATES, BINS), dtype=bool)
        self.map_free = np.zeros((RATES, BINS), dtype=bool)
        self.results = []
        self.maps = []
        self.events = {}
        self.sweeps = 0
        self.decisions = 0
        self.stop_edges = set()
        self.stop_maps = []
        self.stop_registers = []
        self.dmd_loads = []
        self.pulses = {"dmd_update": set(), "dmd_handoff": set()}
        self.track_levels = []
        self.epoch = 0
        self._reset_core()

        self.pending_writes = []
        for when, address, data, *strobes in run.get("writes", []):
            self.pending_writes.append((Timed(when), address, data,
                                        strobes[0] if strobes else 0xF))
        self.resets = run.get("resets", [])
        for kind, fall, rise in self.resets:
            if kind == "core":
                self._push(fall + 8, PRIORITY_RESET, self._enter_reset, persistent=True)
        self._schedule_writes()

    # Core state after reset
    def _reset_core(self):
        self.epoch += 1
        self.registers = {name: 0 for name, _ in REGISTERS}
        self.registers["ID"] = ID_VALUE
        self.registers["DWELLS"] = 1
        self.irq = 0
        self.irq_set_edge = [-1, -1, -1]
        self.busy = False
        self.sweeping = False
        self.tracking = False
        self.detect = False
        self.dwells_done = 0
        self.track_start = None
        self.acquisition = None
        self.nco_phase = [0] * 4
        self.nco_freq = [0] * 4
        self.nco_corr = [0] * 4
        self.pilot = 0x7FFF
        self.group_count = 0
        self.group_sum = [[0, 0] for _ in range(4)]
        self.previous = [[0, 0] for _ in range(4)]
        self.fll = 0
        self.pll = [0] * 4
        self.remainder = 0
        self.samples_since_start = 0

    def _push(self, edge, priority, action, *args, persistent=False):
        self.sequence += 1
        epoch = None if persistent else self.epoch
        heapq.heappush(self.heap, (edge, priority, self.sequence, epoch, action, args))

    def _schedule_writes(self):
        waiting = []
        for timed, address, data, strobes in self.pending_writes:
            target = timed.resolve(self.events)
            if target is None:
                waiting.append((timed, address, data, strobes))
                continue
            command = write_edge(target) + 1
            if address == CTRL and strobes & 1 and data & 3:
                self.stop_edges.add(command)
                if data & 3 == 1:
                    self.stimulus.add_start(command)
            self._push(command, PRIORITY_WRITE, self._write, address, data, strobes,
                       persistent=True)
        self.pending_writes = waiting

    def _record(self, name, edge):
        self.events[name] = edge
        self.stimulus.resolve(name, edge)
        self._schedule_writes()

    # -----------------------------------------------------------------------
    # Main loop
    # -----------------------------------------------------------------------

    def simulate(self):
        while True:
            slot = self.stimulus.next_slot()
            if slot is None:
                break
            self._events_until(slot.edge + 2, slot)
            if slot.extra is not None and slot.presented:
                self._push(slot.extra + 1, PRIORITY_TOP, self._overrun)
            if slot.presented:
                self._sample(slot)
        end = self.stimulus.end()
        self._events_until(end, None)
        self.end_edge = end
        self.end_registers = self._register_values()
        return self

    def _events_until(self, edge, slot):
        self.next_slot = slot
        while self.heap and self.heap[0][0] <= edge:
            when, _, _, epoch, action, args = heapq.heappop(self.heap)
            if epoch is not None and epoch != self.epoch:
                continue
            action(when, *args)

    # -----------------------------------------------------------------------
    # Branch front end
    # -----------------------------------------------------------------------

    def _sample(self, slot):
        capture = slot.edge + 2
        acquisition = self.acquisition
        if acquisition is not None and capture >= acquisition.start:
            self.samples_since_start += 1
        if acquisition is not None and not acquisition.started and capture >= acquisition.start \
                and capture < acquisition.end:
            acquisition.started = True
            self.pilot = 0x7FFF
            self.group_count = 0
            self.group_sum = [[0, 0] for _ in range(4)]
            self.previous = [[0, 0] for _ in range(4)]
        if acquisition is not None and acquisition.started and capture < acquisition.end:
            acquisition_active = True
        else:
            acquisition_active = False

        chip = (self.pilot >> 14) & 1
        self.pilot = ((self.pilot << 1) & 0x7FFF) | (((self.pilot >> 14) ^ (self.pilot >> 13)) & 1)
        for branch in range(4):
            xi, xq = slot.values[branch]
            angle = ((self.nco_phase[branch] >> 22) + ((self.nco_corr[branch] & 0xFFFF) >> 6)) & 1023
            self.nco_phase[branch] = (self.nco_phase[branch] + self.nco_freq[branch]) & MASK32
            s = SINE[angle]
            c = COSINE[angle]
            yi = (xi * c + xq * s + 1024) >> 11
            yq = (xq * c - xi * s + 1024) >> 11
            if chip:
                yi = -yi
                yq = -yq
            total = self.group_sum[branch]
            total[0] += yi
            total[1] += yq
        self.group_count += 1
        if self.group_count < 4:
            return

        # Group complete at the fourth sample
        self.group_count = 0
        phase_errors = []
        freq_errors = []
        words = []
        for branch in range(4):
            pi, pq = self.group_sum[branch]
            pi_prev, pq_prev = self.previous[branch]
            phase_errors.append(signed(pq if pi >= 0 else -pq, 16))
            freq_errors.append(sat16((pi_prev * pq - pq_prev * pi) >> 12))
            self.previous[branch] = [pi, pq]
            words.append((pi, pq))
        self.group_sum = [[0, 0] for _ in range(4)]
        self._push(slot.edge + 12, PRIORITY_LOOP, self._loop_update, phase_errors, freq_errors)

        if acquisition_active:
            write = slot.edge + 10
            acquisition.words.append(words)
            acquisition.writes.append(write)
            if len(acquisition.words) == SEGMENT_WORDS:
                self._segment_done(acquisition, write)
                acquisition.words = []
        if acquisition is not None and acquisition.started:
            self._advance_transforms(slot.edge + 10)

    def _segment_done(self, acquisition, last_write):
        shift = acquisition.config["POWER_SHIFT"]
        words = acquisition.words
        powers = []
        for branch in range(4):
            real = [words[n][branch][0] for n in range(SEGMENT_WORDS)]
            imag = [words[n][branch][1] for n in range(SEGMENT_WORDS)]
            out_real, out_imag = fft256(real, imag)
            powers.append(power(out_real, out_imag, shift))
        segment = acquisition.group // SEGMENT_WORDS
        acquisition.group += SEGMENT_WORDS
        acquisition.pending.append(Transform(segment, last_write, powers))

    def _advance_transforms(self, known):
        acquisition = self.acquisition
        if acquisition is None:
            return
        while acquisition.pending:
            transform = acquisition.pending[0]
            last = step_edge(transform.last_write, acquisition.writes, STEP_LAST_STORE)
            if last > known:
                return
            transform.store_edges = [step_edge(transform.last_write, acquisition.writes,
                                               STEP_FIRST_STORE + 4 * u) for u in range(64)]
            acquisition.pending.pop(0)
            self._store(acquisition, transform, transform.store_edges[0], last)

    def _store(self, acquisition, transform, first, last):
        if first >= acquisition.end:
            return
        if acquisition.window is not None:
            window_start, window_end = acquisition.window
            if window_start <= first <= window_end:
                return
        acquisition.slots.append((transform.segment, transform.powers))
        if len(acquisition.slots) < SLOTS or last + 1 >= acquisition.end:
            return

        # Dwell complete, sweep window opens
        start = last + 1
        finish = start + self.window_length - 1
        acquisition.window = (start, finish)
        segments = [segment for segment, _ in acquisition.slots]
        powers = [np.sum(np.array(branch_powers, dtype=np.int64), axis=0)
                  for _, branch_powers in acquisition.slots]
        slopes = acquisition.config["SLOPES"]
        contribution = dwell_sums(powers, segments, slopes)
        acquisition.slots = []
        self.sweeps += 1
        self._record("sweep.%d" % self.sweeps, start)
        self.results.append(("sweep.%d" % self.sweeps, start))
        beat = finish + 4 + (1 if self.lanes == 8 else 0)
        acquisition.sweep = (start, finish, contribution)
        self.sweeping = True
        self._push(beat, PRIORITY_TOP, self._dwell_done, acquisition)

    # -----------------------------------------------------------------------
    # Top: map, decision and loops
    # -----------------------------------------------------------------------

    def _apply_dwell(self, contribution, mask=None):
        if mask is None:
            mask = np.ones((RATES, BINS), dtype=bool)
        first = self.acquisition.dwells == 0
        if first:
            updated = contribution
        else:
            updated = np.minimum(self.map + contribution, MAP_MAX)
        self.map = np.where(mask, updated, self.map)
        self.map_known |= mask
        self.map_free &= ~mask

    def _dwell_done(self, edge, acquisition):
        if acquisition is not self.acquisition or acquisition.sweep is None:
            return
        _, _, contribution = acquisition.sweep
        acquisition.sweep = None
        self._apply_dwell(contribution)
        acquisition.dwells += 1
        self.dwells_done = min(self.dwells_done + 1, 0x7FF)
        self.sweeping = False
        self.registers["SWEEP_CYCLES"] = self.window_length
        if acquisition.dwells == acquisition.config["DWELLS"]:
            acquisition.end = edge + 2
            self._push(edge + 40, PRIORITY_TOP, self._decision, acquisition, edge)

    def _cut_sweep(self, edge):
        """Partial map update of a sweep that a STOP or START ends."""
        acquisition = self.acquisition
        if acquisition is None or acquisition.sweep is None:
            return
        start, finish, contribution = acquisition.sweep
        acquisition.sweep = None
        self.sweeping = False
        groups = BINS // self.lanes
        written = np.zeros((RATES, BINS), dtype=bool)
        free = np.zeros((RATES, BINS), dtype=bool)
        for rate in range(RATES):
            for group in range(groups):
                last_read = start + 16 * (rate * groups + group) + 15
                bins = [group + lane * groups for lane in range(self.lanes)]
                if last_read <= edge - 32:
                    written[rate, bins] = True
                elif last_read <= edge + 1:
                    free[rate, bins] = True
        if start > edge + 1:
            return
        self._apply_dwell(contribution, written)
        self.map_free |= free

    def _decision(self, edge, acquisition, beat):
        if acquisition is not self.acquisition:
            return
        config = acquisition.config
        slopes = config["SLOPES"]
        rate, bin_, value = find_peak(self.map, slopes)
        count, total = neighbor_sum(self.map, rate, bin_)
        accepted = accept(value, count, total, self.registers["THRESHOLD"],
                          self.registers["NBR_RATIO"])
        self.registers["PEAK"] = (1 << 31) | (rate << 8) | bin_
        self.registers["PEAK_VALUE"] = value
        self.detect = accepted
        self.busy = False
        self.irq |= 1
        self.irq_set_edge[0] = edge
        self.decisions += 1
        index = self.decisions
        self.acquisition = None

        if accepted:
            captured = self.samples_captured(acquisition, edge)
            segments = captured // SAMPLES_PER_SEGMENT
            seed = seed_frequency(config["BASE_FREQ"], bin_, slopes[rate], segments)
            self.registers["SEED_FREQ"] = seed
            self.registers["SEGMENTS"] = segments & 0xFFFF
            self.tracking = True
            self.track_start = edge
            self.fll = seed
            self.pll = [0] * 4
            self.remainder = 0
            for branch in range(4):
                self._push(edge + 2, PRIORITY_BRANCH, self._nco_load, branch, seed, 0)
            self.dmd_loads += [(edge + 2, "dmd_rate", rate), (edge + 2, "dmd_bin", bin_),
                               (edge + 2, "dmd_freq", seed)]
            self.dmd_loads += [(edge + 2, "dmd_corr%d" % b, 0) for b in range(4)]
            self.pulses["dmd_update"].add(edge + 2)
            self.pulses["dmd_handoff"].add(edge + 2)
            self.track_levels.append((edge + 2, 1))

        name = "done.%d" % index
        self.results.append((name, edge))
        for register in ("PEAK", "PEAK_VALUE", "SEED_FREQ", "SEGMENTS", "SWEEP_CYCLES"):
            self.results.append(("%s.%d" % (register, index), self.registers[register]))
        self.results.append(("STATUS.%d" % index, self._status()))
        self.maps.append((str(index), self.map.copy(), self.map_known.copy(), self.map_free.copy()))
        self._record(name, edge)
        self._push(edge + 2, PRIORITY_BRANCH, self._note_irq, index, persistent=True)

    def _note_irq(self, edge, index):
        self.results.append(("IRQ_STATUS.%d" % index, self.irq))

    def samples_captured(self, acquisition, edge):
        count = self.samples_since_start
        slot = self.next_slot
        if slot is not None and slot.presented and slot.edge + 2 == edge:
            count += 1
        return count

    def _loop_update(self, edge, phase_errors, freq_errors):
        if not self.tracking or edge <= self.track_start or edge in self.stop_edges:
            return
        gain = self.registers["LOOP_GAIN"]
        kf = gain & 15
        kp = (gain >> 4) & 15
        ki = (gain >> 8) & 15
        error = sum(freq_errors)
        # The mean phase step moves from the phase integrators into fll, with
        # the remainder carried (specification, section 5)
        steps = [phase_error << ki for phase_error in phase_errors]
        total = sum(steps) + self.remainder
        mean = total >> 2
        self.remainder = total - 4 * mean
        self.fll = (self.fll + (error << kf) + mean) & MASK32
        for branch in range(4):
            self.pll[branch] = (self.pll[branch] + steps[branch] - mean) & MASK32
            freq = (self.fll + self.pll[branch]) & MASK32
            corr = (phase_errors[branch] << kp) & 0xFFFF
            self._push(edge + 2, PRIORITY_BRANCH, self._nco_load, branch, freq, corr)
            self.dmd_loads.append((edge + 2, "dmd_corr%d" % branch, corr))
        self.dmd_loads.append((edge + 2, "dmd_freq", self.fll))
        self.pulses["dmd_update"].add(edge + 2)

    def _nco_load(self, edge, branch, freq, corr):
        self.nco_freq[branch] = freq
        self.nco_corr[branch] = corr

    def _overrun(self, edge):
        self.irq |= 2
        self.irq_set_edge[1] = edge

    def _stop_loops(self, edge):
        if self.tracking:
            self.track_levels.append((edge + 2, 0))
        self.tracking = False

    def _end_acquisition(self, edge):
        if self.acquisition is not None:
            self._cut_sweep(edge)
            self.acquisition.end = min(self.acquisition.end, edge + 2)
            self.acquisition = None

    def _enter_reset(self, edge):
        self.epoch += 1
        # Stale events of the old epoch are dropped by the main loop
        if self.acquisition is not None:
            self._cut_sweep(edge)
        self._reset_core()
        for field in DMD_FIELDS:
            self.dmd_loads.append((edge, field, 0))
        self.track_levels.append((edge, 0))

    # -----------------------------------------------------------------------
    # Registers
    # -----------------------------------------------------------------------

    def _status(self):
        return (int(self.busy) | int(self.sweeping) << 1 | int(self.tracking) << 2
                | int(self.detect) << 3 | (self.dwells_done & 0x7FF) << 16)

    def _register_values(self):
        values = dict(self.registers)
        values["STATUS"] = self._status()
        values["IRQ_STATUS"] = self.irq
        values["CTRL"] = 0
        return values

    def _write(self, edge, address, data, strobes):
        names = {offset: name for name, offset in REGISTERS}
        name = names.get(address)
        if name is None or name in READ_ONLY:
            return
        byte_mask = sum(0xFF << (8 * n) for n in range(4) if strobes >> n & 1)
        if name == "CTRL":
            if byte_mask & 0xFF == 0:
                return
            if data & 2:
                self._stop(edge)
            elif data & 1:
                self._start(edge)
            return
        if name == "IRQ_STATUS":
            clear = data & byte_mask & 7
            for bit in range(3):
                if clear >> bit & 1 and self.irq_set_edge[bit] != edge:
                    self.irq &= ~(1 << bit)
            return
        value = (self.registers[name] & ~byte_mask) | (data & byte_mask)
        value &= FIELD_MASKS[name]
        if name == "DWELLS":
            value = 1 if value == 0 else min(value, 1024)
        self.registers[name] = value

    def _stop(self, edge):
        self._stop_loops(edge)
        self._end_acquisition(edge)
        self.busy = False
        base = self.registers["BASE_FREQ"]
        for branch in range(4):
            self._push(edge + 2, PRIORITY_BRANCH, self._nco_load, branch, base, 0)
        # The map and registers as the STOP leaves them, until the next write
        # and the next acquisition's first sweep
        self.stop_maps.append((self.map.copy(), self.map_known.copy(), self.map_free.copy()))
        self.stop_registers.append(self._register_values())

    def _start(self, edge):
        self._stop_loops(edge)
        self._end_acquisition(edge)
        self.busy = True
        self.detect = False
        self.dwells_done = 0
        config = {
            "DWELLS": self.registers["DWELLS"],
            "POWER_SHIFT": self.registers["POWER_SHIFT"],
            "BASE_FREQ": self.registers["BASE_FREQ"],
            "SLOPES": [signed(self.registers["SLOPE%d" % r], 16) for r in range(RATES)],
        }
        acquisition = Acquisition(edge, config)
        self.acquisition = acquisition
        self.samples_since_start = 0
        for branch in range(4):
            self._push(acquisition.start, PRIORITY_BRANCH, self._nco_load, branch,
                       config["BASE_FREQ"], 0)

    # -----------------------------------------------------------------------
    # Demodulator outputs
    # -----------------------------------------------------------------------

    def dmd_changes(self):
        loads = []
        for edge, field, value in self.dmd_loads:
            loads.append((edge, DMD_FIELDS.index(field), field, value))
        for field, edges in self.pulses.items():
            for edge in edges:
                loads.append((edge, DMD_FIELDS.index(field), field, 1))
                if edge + 1 not in edges:
                    loads.append((edge + 1, DMD_FIELDS.index(field), field, 0))
        for edge, level in self.track_levels:
            loads.append((edge, 0, "dmd_track", level))
        loads.sort(key=lambda item: (item[0], item[1]))
        current = {field: 0 for field in DMD_FIELDS}
        changes = []
        for edge, _, field, value in loads:
            if current[field] != value:
                current[field] = value
                changes.append((edge, field, value))
        return changes
