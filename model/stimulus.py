# ===========================================================================
# stimulus.py  Sample and AXI stimulus of the testbench runs
# ===========================================================================

import math

MASK32 = 0xFFFFFFFF
CTRL = 0x004
GOLDEN = 0x9E3779B9
RUN_LIMIT = 4000000


# ---------------------------------------------------------------------------
# Quarter-wave table and quadrant rule
# ---------------------------------------------------------------------------

TABLE = [math.floor(2047 * math.sin(2 * math.pi * (k + 0.5) / 1024) + 0.5)
         for k in range(256)]


def sine_cosine(angle):
    quadrant = (angle >> 8) & 3
    index = angle & 255
    if quadrant == 0:
        return TABLE[index], TABLE[255 - index]
    if quadrant == 1:
        return TABLE[255 - index], -TABLE[index]
    if quadrant == 2:
        return -TABLE[index], -TABLE[255 - index]
    return -TABLE[255 - index], TABLE[index]


SINE = [sine_cosine(angle)[0] for angle in range(1024)]
COSINE = [sine_cosine(angle)[1] for angle in range(1024)]


def xorshift(z):
    z ^= (z << 13) & MASK32
    z ^= z >> 17
    z ^= (z << 5) & MASK32
    return z


def sat12(value):
    return -2048 if value < -2048 else 2047 if value > 2047 else value


def sext12(value):
    return value - 4096 if value & 0x800 else value


def pilot_step(pilot):
    return ((pilot << 1) & 0x7FFF) | (((pilot >> 14) ^ (pilot >> 13)) & 1)


# ---------------------------------------------------------------------------
# Timed values
# ---------------------------------------------------------------------------

class Timed:
    """An edge that is either absolute or an offset from a model event."""

    def __init__(self, value):
        if isinstance(value, int):
            self.base = None
            self.delta = value
        else:
            self.base, self.delta = value

    def resolve(self, events):
        if self.base is None:
            return self.delta
        if self.base in events:
            return events[self.base] + self.delta
        return None


def write_edge(target):
    # Largest even edge at or before the target
    return target - (target & 1)


# ---------------------------------------------------------------------------
# Slot stream
# ---------------------------------------------------------------------------

class Slot:
    __slots__ = ("index", "edge", "presented", "values", "extra")

    def __init__(self, index, edge, presented, values, extra):
        self.index = index
        self.edge = edge
        self.presented = presented
        self.values = values
        self.extra = extra


class Stimulus:

    def __init__(self, run):
        self.end_timed = Timed(run["end"])
        self.amplitude = run.get("amp", [1000] * 4)
        self.offset = run.get("pofs", [0, 256, 512, 768])
        self.noise = run.get("na", 256)
        self.doppler = run.get("d", 0) & MASK32
        self.phase = run.get("ph0", 0) & MASK32
        self.freq = run.get("f0", 0) & MASK32
        seed = run.get("seed", 0x2545F491)
        self.state = [(seed + b * GOLDEN) & MASK32 for b in range(4)]
        self.pilot = 0x7FFF

        self.steps = [(Timed(when), size) for when, size in run.get("steps", [])]
        self.missing = [Timed(when) for when in run.get("missing", [])]
        self.overruns = [(Timed(when), size) for when, size in run.get("overruns", [])]
        self.core_resets = [(f, r) for kind, f, r in run.get("resets", []) if kind == "core"]
        # Every presented sample from this edge on is 0 on all branches
        self.quiet = Timed(run["quiet"]) if "quiet" in run else None

        self.events = {}
        self.start_edges = []
        self.index = 0
        self.edge = run.get("s0", 400)
        self.last_edge = -1
        self.last_presented = -(1 << 40)
        self.in_window = False

    def resolve(self, name, edge):
        self.events[name] = edge
        for items in (self.steps, self.overruns):
            for timed, size in items:
                self._check_future(timed, name)
        for timed in self.missing:
            self._check_future(timed, name)
        if self.quiet is not None:
            self._check_future(self.quiet, name)

    def _check_future(self, timed, name):
        if timed.base == name:
            target = timed.resolve(self.events)
            if target <= self.last_edge:
                raise ValueError("slot item at edge %d resolved after its slot" % target)

    def add_start(self, command_edge):
        self.start_edges.append(command_edge)

    def end(self):
        return self.end_timed.resolve(self.events)

    def _hits(self, timed, edge):
        # Slot number for absolute items, first slot at or after an edge otherwise
        if timed.base is None:
            return self.index == timed.delta
        target = timed.resolve(self.events)
        return target is not None and self.last_edge < target <= edge

    def next_slot(self):
        edge = self.edge
        end = self.end()
        if end is not None and edge > end:
            return None
        if end is None and edge > RUN_LIMIT:
            raise RuntimeError("END not resolved by edge %d" % RUN_LIMIT)

        presented = not any(self._hits(timed, edge) for timed in self.missing)
        window = False
        for fall, rise in self.core_resets:
            if fall - 16 <= edge <= rise + 32:
                window = True
        if window:
            presented = False
            self.in_window = True
        elif self.in_window and presented:
            self.pilot = 0x7FFF
            self.in_window = False

        if presented:
            for command in self.start_edges:
                if self.last_presented < command + 17 <= edge:
                    self.pilot = 0x7FFF

        # Carrier and noise
        angle_base = self.phase >> 22
        chip = (self.pilot >> 14) & 1
        values = []
        for branch in range(4):
            angle = (angle_base + self.offset[branch]) & 1023
            signal_i = (self.amplitude[branch] * COSINE[angle]) >> 11
            signal_q = (self.amplitude[branch] * SINE[angle]) >> 11
            z = xorshift(self.state[branch])
            noise_i = (sext12(z >> 20) * self.noise) >> 11
            z = xorshift(z)
            noise_q = (sext12(z >> 20) * self.noise) >> 11
            self.state[branch] = z
            if chip:
                signal_i = -signal_i
                signal_q = -signal_q
            values.append((sat12(signal_i + noise_i), sat12(signal_q + noise_q)))
        if self.quiet is not None:
            quiet = self.quiet.resolve(self.events)
            if quiet is not None and edge >= quiet:
                values = [(0, 0)] * 4
        if presented:
            self.pilot = pilot_step(self.pilot)
            self.last_presented = edge

        self.phase = (self.phase + self.freq) & MASK32
        self.freq = (self.freq + self.doppler) & MASK32

        # Schedule changes after this slot
        delay = 0
        extra = None
        for timed, size in self.steps:
            if self._hits(timed, edge):
                delay += size
        for timed, size in self.overruns:
            if self._hits(timed, edge):
                delay += size
                extra = edge + size

        slot = Slot(self.index, edge, presented, values, extra)
        self.last_edge = edge
        self.index += 1
        self.edge = edge + 4 + delay
        return slot
