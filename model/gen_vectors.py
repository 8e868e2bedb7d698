#!/usr/bin/env python3
# ----------------------------------------------------------------------
# gen_vectors.py    Stimulus and expected files of the testbench runs
# ----------------------------------------------------------------------

import math
import os
import random
import sys

import agc_model as am
from agc_model import Model, Stimulus, Timing

ROOT      = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
CASES     = os.path.join(ROOT, "tests", "cases")
GENERATOR = "model/gen_vectors.py"
SPACING   = 200          # edges between ring requests
RING_WAKE = 20           # edges from the end of a ring reset to the next request
MAX_STIM  = 65536
MAX_BEATS = 16384
MAX_GAINS = 4096
COEFS     = 8 * am.TAPS  # coefficients in each bank

OP = {"sample": 0x01, "idle": 0x02, "ready": 0x03, "write": 0x04, "read": 0x05,
      "core_reset": 0x06, "ring_reset": 0x07, "repeat": 0x08, "end": 0x0F}


# ----------------------------------------------------------------------
# Signals
# ----------------------------------------------------------------------

def centre(k):
    """Subchannel k centre in cycles per sample."""
    return (k - 7.5) / 16


def dbfs(level):
    return 2047 * 10 ** (level / 20)


class Signal:
    """Sum of complex tones per chain, rounded and limited to 12 bits.

    The tones swing together by up to swing dB, as a sine over period
    samples."""

    def __init__(self, tones, noise=0.0, seed=1, swing=0.0, period=1):
        self.tones = tones
        self.noise = noise
        self.swing = swing
        self.period = period
        self.rng = random.Random(seed)
        self.n = 0

    def next(self):
        i_values = []
        q_values = []
        scale = 10 ** (self.swing * math.sin(2 * math.pi * self.n / self.period) / 20)
        for chain in range(4):
            re = 0.0
            im = 0.0
            for frequency, amplitude, phase in self.tones[chain]:
                angle = 2 * math.pi * frequency * self.n + phase
                re += scale * amplitude * math.cos(angle)
                im += scale * amplitude * math.sin(angle)
            if self.noise:
                re += self.rng.gauss(0, self.noise)
                im += self.rng.gauss(0, self.noise)
            i_values.append(max(-2047, min(2047, round(re))) & 0xFFF)
            q_values.append(max(-2047, min(2047, round(im))) & 0xFFF)
        self.n += 1
        return i_values, q_values


class Pattern:
    """Random samples on chain 0 and zeros on the others, replayed."""

    def __init__(self, length, amplitude, seed):
        rng = random.Random(seed)
        self.i = [rng.randint(-amplitude, amplitude) for _ in range(length)]
        self.q = [rng.randint(-amplitude, amplitude) for _ in range(length)]
        self.n = 0

    def next(self):
        index = self.n % len(self.i)
        self.n += 1
        return [self.i[index] & 0xFFF, 0, 0, 0], [self.q[index] & 0xFFF, 0, 0, 0]


class Ties:
    """Random samples of the form 4 m + 1 on every chain, replayed.

    Halved by a single tap of 1024, each sample is an exact tie whose floor
    is even."""

    def __init__(self, length, amplitude, seed):
        rng = random.Random(seed)
        self.i = [[4 * rng.randint(-amplitude // 4, amplitude // 4) + 1 for _ in range(length)] for _ in range(4)]
        self.q = [[4 * rng.randint(-amplitude // 4, amplitude // 4) + 1 for _ in range(length)] for _ in range(4)]
        self.n = 0

    def next(self):
        index = self.n % len(self.i[0])
        self.n += 1
        return ([self.i[c][index] & 0xFFF for c in range(4)],
                [self.q[c][index] & 0xFFF for c in range(4)])


def tone_set(levels, seed):
    """One chain's tones: {subchannel: dBFS} at subchannel centres, random phases."""
    rng = random.Random(seed)
    return [(centre(k), dbfs(level), rng.uniform(0, 2 * math.pi)) for k, level in sorted(levels.items())]


# ----------------------------------------------------------------------
# Stimulus builder
# ----------------------------------------------------------------------

class Builder:

    def __init__(self, seed=1):
        self.stim = Stimulus()
        self.edge = 0
        self.last_access = -SPACING
        self.ring_awake = 0
        self.rng = random.Random(seed)
        self.sample_edges = []
        self.grid = None

    def sample(self, i, q, ovl=0, gap=0):
        self.stim.sample(i, q, ovl, gap)
        self.edge += gap
        self.sample_edges.append(self.edge)
        self.edge += 1

    def idle(self, count):
        if count > 0:
            self.stim.idle(count)
            self.edge += count
            self.grid = None

    def ready(self, mode):
        self.stim.ready(mode)

    def access(self, kind, address, data=0):
        assert self.edge - self.last_access >= SPACING, "ring requests too close"
        assert self.edge >= self.ring_awake, "ring request too soon after a ring reset"
        self.last_access = self.edge
        if kind == "write":
            self.stim.write(address, data)
        else:
            self.stim.read(address)

    def write(self, address, data):
        self.access("write", address, data)

    def read(self, address):
        self.access("read", address)

    def settle(self):
        """Idle until the next ring request may start."""
        self.idle(self.last_access + SPACING - self.edge)

    def quiet_write(self, address, data):
        self.settle()
        self.write(address, data)

    def quiet_read(self, address):
        self.settle()
        self.read(address)

    def core_reset(self, length):
        self.stim.core_reset(length)

    def ring_reset(self, length):
        self.stim.ring_reset(length)
        self.ring_awake = self.edge + length + RING_WAKE

    def reset_in_traffic(self, signal, length, flags):
        """A core reset with a sample every third edge around it.

        The samples run from about six edges before the reset to the edge at
        which rst_core_n rises, and take their overload bits from flags in
        turn. They stop there because the ensemble moves the release by up
        to three edges, and the next stream starts afresh."""
        offsets = list(range(length, -7, -3))[::-1]
        reset_edge = self.edge - offsets[0]
        for number, offset in enumerate(offsets):
            if offset >= 0 and self.edge <= reset_edge:
                self.idle(reset_edge - self.edge)
                self.core_reset(length)
            i, q = signal.next()
            self.sample(i, q, flags[number % len(flags)], reset_edge + offset - self.edge)
        self.grid = None

    def stream(self, signal, count, rate=3, jitter=2, events=None):
        """count samples at one per rate edges on average, with bounded jitter.

        events maps a sample index of the run to (ovl, {chain: (i, q)}). A
        stream that starts from idle sends its first frame at one sample an
        edge, so the engine always finds the next frame complete and never
        falls back to a bubble slot at full rate."""
        start = self.edge
        previous = start - 1
        if self.grid is None:
            base = start + 16 - 16 * rate
            prime = 16
        else:
            base = max(self.grid, start)
            prime = 0
        for n in range(count):
            if n < prime:
                target = start + n
            else:
                target = base + rate * n + (self.rng.randint(0, jitter) if jitter else 0)
            target = max(target, previous + 1)
            i, q = signal.next()
            flags = 0
            index = len(self.sample_edges)
            if events and index in events:
                flags, overrides = events[index]
                for chain, (i_value, q_value) in overrides.items():
                    i[chain] = i_value & 0xFFF
                    q[chain] = q_value & 0xFFF
            self.sample(i, q, flags, target - previous - 1)
            previous = target
        self.grid = base + rate * count

    def periodic(self, signal, period, repeats, gap=2):
        """period samples, gap idle edges before each, then repeated."""
        for _ in range(period):
            i, q = signal.next()
            self.sample(i, q, 0, gap)
        self.stim.repeat(period, repeats)
        self.edge += period * (gap + 1) * repeats
        signal.n += period * repeats

    def end(self, drain):
        self.stim.end(drain)


def guarded_edges(model, margin=6):
    """Edges near a window's clean decision (S + A) or update (S + U)."""
    edges = set()
    for window in model.windows:
        for offset in (model.timing.a, model.timing.u):
            centre_edge = window["start"] + offset
            edges.update(range(centre_edge - margin, centre_edge + margin + 1))
    return edges


def place_events(build, events):
    """Move each clip to the first sample whose backoff edge is off every guard."""
    stim, builder = build(events)
    guarded = guarded_edges(Model(stim).run())
    placed = {}
    for index, event in sorted(events.items()):
        while builder.sample_edges[index] + 3 in guarded or index in placed:
            index += 1
        placed[index] = event
    return build(placed)[0]


def window_writes(w, smooth=2, margin=80, target=120):
    return w | smooth << 8 | margin << 16 | target << 24


# ----------------------------------------------------------------------
# Ensemble
# ----------------------------------------------------------------------

def variants(taps=None):
    taps = am.TAPS if taps is None else taps
    """Timings the expected files must not depend on.

    A and U are exact properties of the RTL, so they move by two edges only,
    to keep every event off a knife edge; those variants check values and not
    edges. The ring arrival, reset release, log write and stream latency are
    left free by the specification and move over their whole range."""
    base = dict(taps=taps)
    nominal = am.Timing(taps)
    table = [
        ({}, True),
        ({"a": nominal.a - 2}, False),
        ({"a": nominal.a + 2}, False),
        ({"u": nominal.u - 2}, False),
        ({"u": nominal.u + 2}, False),
        ({"log": nominal.a + 12}, True),
        ({"log": nominal.u - 6}, True),
        ({"arrival": 36}, True),
        ({"arrival": 45}, True),
        ({"arrival": 63}, True),
        ({"arrival": 72}, True),
        ({"reset_release": 1}, True),
        ({"reset_release": 4}, True),
        ({"stream": 1}, True),
        ({"stream": 24, "ready_seed": 2}, True),
        ({"ready_seed": 3}, True),
    ]
    timings = []
    for entry, edges in table:
        timing = Timing(**base, **entry)
        timing.exact_edges = edges
        timings.append(timing)
    return timings


class EnsembleError(Exception):
    pass


def windows_of(beats):
    return [tuple(beat[1:4] for beat in beats[start:start + 16]) for start in range(0, len(beats), 16)]


def merge(name, stim, models, alternatives):
    base = models[0]
    for model in models:
        if len(model.beats) % 16:
            raise EnsembleError("%s: a window is cut (%d beats)" % (name, len(model.beats)))
        if model.queue or model.out_beat is not None:
            raise EnsembleError("%s: status queue not drained at the end" % name)

    # beats
    per_model = [windows_of(model.beats) for model in models]
    counts = {len(windows) for windows in per_model}
    if len(counts) != 1:
        raise EnsembleError("%s: window count differs between variants: %s" % (name, sorted(counts)))
    windows = []
    for index in range(len(per_model[0])):
        options = []
        for windows_list in per_model:
            if windows_list[index] not in options:
                options.append(windows_list[index])
        if len(options) > 1 and not alternatives:
            raise EnsembleError("%s: window %d depends on timing" % (name, index))
        if len(options) > 4:
            raise EnsembleError("%s: window %d has %d alternatives" % (name, index, len(options)))
        windows.append(options)

    # gains
    lengths = {len(model.gains) for model in models}
    if len(lengths) != 1:
        raise EnsembleError("%s: gain change count differs: %s" % (name, sorted(lengths)))
    gains = []
    for index in range(len(base.gains)):
        words = {model.gains[index][1] for model in models}
        if len(words) != 1:
            raise EnsembleError("%s: gain change %d differs: %s" % (name, index, [hex(w) for w in words]))
        edges = [model.gains[index][0] for model in models if model.timing.exact_edges]
        gains.append((min(edges), max(edges), base.gains[index][1]))

    # register accesses
    results = {}
    for model in models:
        for access in model.accesses:
            entry = results.setdefault(access["index"], {"types": set(), "data": []})
            entry["types"].add(access["response"])
            if access["response"] == am.RESP_OK:
                entry["data"].append(access["data"])
    for index, entry in results.items():
        values = entry["data"]
        if not values or any(v is None for v in values):
            entry["value"], entry["mask"] = 0, 0
            continue
        mask = 0xFFFFFFFF
        for value in values:
            mask &= ~(value ^ values[0])
        entry["value"], entry["mask"] = values[0] & mask, mask & 0xFFFFFFFF
    return windows, gains, results


# ----------------------------------------------------------------------
# Files
# ----------------------------------------------------------------------

def header(handle, name, what):
    handle.write("// %s.%s.hex    generated by %s, do not edit\n" % (name, what, GENERATOR))


def write_files(name, stim, windows, gains, results):
    os.makedirs(CASES, exist_ok=True)
    records = []
    for index, command in enumerate(stim.commands):
        kind = command[0]
        word = OP[kind] << 120
        if kind == "sample":
            _, gap, ovl, i_values, q_values = command
            i_bus = sum((v & 0xFFF) << (12 * c) for c, v in enumerate(i_values))
            q_bus = sum((v & 0xFFF) << (12 * c) for c, v in enumerate(q_values))
            assert gap < 65536
            word |= gap << 104 | ovl << 96 | i_bus << 48 | q_bus
        elif kind in ("idle", "core_reset", "ring_reset", "end"):
            word |= command[1]
        elif kind == "ready":
            word |= command[1]
        elif kind == "repeat":
            word |= command[1] << 32 | command[2]
        elif kind in ("write", "read"):
            entry = results.get(index)
            if entry is None:
                raise EnsembleError("%s: request %d never reached the core" % (name, index))
            mask = sum(1 << t for t in entry["types"])
            word |= mask << 112 | command[1] << 32
            if kind == "write":
                word |= command[2]
            else:
                word |= entry["mask"] << 80 | entry["value"] << 48
        records.append(word)
    assert len(records) < MAX_STIM
    with open(os.path.join(CASES, name + ".stim.hex"), "w") as handle:
        header(handle, name, "stim")
        for word in records:
            handle.write("%032x\n" % word)

    beats = 0
    with open(os.path.join(CASES, name + ".beats.hex"), "w") as handle:
        header(handle, name, "beats")
        for options in windows:
            for number, window in enumerate(options):
                for occupancy, word, subch in window:
                    handle.write("%016x\n" % (1 << 60 | number << 56 | len(options) << 52 |
                                              occupancy << 36 | word << 4 | subch))
                    beats += 1
        handle.write("%016x\n" % (0xF << 60))
    assert beats < MAX_BEATS

    assert len(gains) < MAX_GAINS
    with open(os.path.join(CASES, name + ".gain.hex"), "w") as handle:
        header(handle, name, "gain")
        for earliest, latest, word in gains:
            handle.write("%032x\n" % (1 << 124 | earliest << 88 | latest << 56 | word))
        handle.write("%032x\n" % (0xF << 124))


def quiet_resets(name, models):
    """No gain change and no accepted beat in a core reset or 8 edges after it."""
    for model in models:
        for start, last in model.core_resets:
            near = range(start, last + 9)
            if any(edge in near for edge, _ in model.gains):
                raise EnsembleError("%s: gain change near the core reset at edge %d" % (name, start))
            if any(beat[0] in near for beat in model.beats):
                raise EnsembleError("%s: beat accepted near the core reset at edge %d" % (name, start))


def generate(name, stim, alternatives=False, checks=None):
    # Only the first model keeps its history of every edge, which the checks
    # read, so that a run of a million edges fits in memory.
    models = []
    for timing in variants():
        model = Model(stim, timing).run()
        if models:
            model.g_history.clear()
            model.p_history.clear()
        models.append(model)
    quiet_resets(name, models)
    windows, gains, results = merge(name, stim, models, alternatives)
    if checks:
        checks(models[0], results)
    write_files(name, stim, windows, gains, results)
    sizes = sum(os.path.getsize(os.path.join(CASES, "%s.%s.hex" % (name, what))) for what in ("stim", "beats", "gain"))
    base = models[0]
    alts = sum(1 for options in windows if len(options) > 1)
    return "%-13s %7d edges %4d windows %3d alternative %4d gain changes %3d accesses %7.1f kB  %s" % (
        name, base.end_edge, len(windows), alts, len(gains), len(results), sizes / 1024.0,
        " ".join("%s=%d" % item for item in sorted(base.figures.items())))


# ----------------------------------------------------------------------
# Runs
# ----------------------------------------------------------------------

def limit_word(gmin=0, gmax=127, wbceil=252):
    return gmin | gmax << 8 | wbceil << 16


def spectra(base_levels, seed, offsets=(0, -3, -6, -9), extra=None):
    tones = []
    for chain in range(4):
        levels = {k: level + offsets[chain] for k, level in base_levels.items()}
        if extra:
            levels.update(extra.get(chain, {}))
        tones.append(tone_set(levels, seed + chain))
    return tones


def final_reads(b, addresses=(am.ADDR_STATUS, am.ADDR_GAIN)):
    for address in addresses:
        b.quiet_read(address)


def run_workload():
    b = Builder(seed=11)
    b.ready(1)
    b.quiet_write(am.ADDR_LIMIT, limit_word(16, 112, 511))
    b.quiet_write(am.ADDR_WINDOW, window_writes(2, smooth=1, margin=40, target=140))
    b.settle()
    levels = {0: -20, 1: -22, 2: -18, 4: -21, 5: -19, 6: -23, 7: -20}
    tones = spectra(levels, 100, offsets=(0, -1, -2, -3), extra={1: {12: -35}, 2: {13: -30}})
    signal = Signal(tones, noise=3.0, seed=5, swing=6.0, period=16 * 4 * 24)
    b.stream(signal, 16 * 4 * 24)
    b.write(am.ADDR_WINDOW, window_writes(3, smooth=1, margin=40, target=138))
    b.stream(signal, 16 * 8 * 12)
    b.write(am.ADDR_WINDOW, window_writes(4, smooth=2, margin=40, target=142))
    b.stream(signal, 16 * 16 * 6)
    final_reads(b)
    b.end(800)
    return b.stim


def run_clip():
    levels = {3: -14, 4: -16, 9: -18}

    def build(events):
        b = Builder(seed=12)
        b.ready(1)
        b.quiet_write(am.ADDR_CLIP, 12 | 150 << 16)
        b.quiet_write(am.ADDR_TRACK, 4 | 1800 << 16)
        b.quiet_write(am.ADDR_CTRL, 0x7F)
        b.quiet_write(am.ADDR_LIMIT, limit_word(45, 100, 300))
        b.quiet_write(am.ADDR_WINDOW, window_writes(2, smooth=2, margin=60, target=180))
        b.settle()
        signal = Signal(spectra(levels, 200), noise=2.0, seed=6)
        b.stream(signal, 16 * 4 * 32, events=events)
        final_reads(b, (am.ADDR_GAIN, am.ADDR_PWR, am.ADDR_PWR + 1, am.ADDR_STATUS))
        b.stream(signal, 16 * 4 * 10, events=events)
        b.end(800)
        return b.stim, b

    events = {
        # overload flag bursts, inside and past the hold-off
        300: (0x1, {}), 302: (0x1, {}), 310: (0x1, {}), 420: (0x1, {}),
        # repeated clips down to gmin
        700: (0x4, {}), 760: (0x4, {}), 820: (0x4, {}), 880: (0x4, {}), 940: (0x4, {}),
        # clip guard disabled on chain 3
        1000: (0x8, {}),
        # threshold clips on I, on Q and at -2048
        1150: (0, {1: (1800, 0)}), 1153: (0, {1: (1799, -1799)}), 1300: (0, {1: (0, -1800)}),
        1450: (0, {2: (-2048, 0)}), 1600: (0, {0: (1799, 1799), 3: (0, 1850)}),
        # all chains at once
        1800: (0xF, {}),
    }

    # Hold-off length on each chain: after a backoff, a clip about 135
    # edges later must be ignored and one about 165 edges later must back
    # off again, against the hold-off of 150 edges.
    for chain in range(4):
        first = 16 * 4 * 32 + 40 + 140 * chain
        for offset in (0, 45, 55):
            events[first + offset] = (1 << chain, {})
    return place_events(build, events)


def run_core_reset():
    b = Builder(seed=13)
    b.ready(1)
    b.quiet_write(am.ADDR_WINDOW, window_writes(2, smooth=1, margin=60, target=100))
    b.quiet_write(am.ADDR_CTRL, 0xFF)
    b.settle()
    levels = {2: -16, 3: -18, 11: -20}
    signal = Signal(spectra(levels, 300), noise=2.0, seed=7)
    b.stream(signal, 16 * 4 * 5 + 24)
    b.reset_in_traffic(signal, 12, (0, 0xF, 0x3, 0xC, 0xF, 0x9, 0x6))
    b.idle(20)
    b.read(am.ADDR_WINDOW)
    b.stream(signal, 16 * 4 * 8 + 5)
    b.idle(4)
    b.settle()
    b.core_reset(160)
    b.idle(2)
    b.write(am.ADDR_MASK, 0x00F0)
    b.idle(160 + 8)
    b.settle()
    b.read(am.ADDR_MASK)
    b.stream(signal, 16 * 16 * 3)
    final_reads(b, (am.ADDR_GAIN, am.ADDR_STATUS, am.ADDR_CTRL))
    b.end(800)
    return b.stim


def run_ring_reset():
    b = Builder(seed=14)
    b.ready(1)
    b.quiet_write(am.ADDR_WINDOW, window_writes(2, smooth=2, margin=70, target=110))
    b.settle()
    levels = {6: -15, 7: -15, 8: -17, 9: -19}
    signal = Signal(spectra(levels, 400), noise=2.0, seed=8)
    b.stream(signal, 16 * 4 * 6 + 7)
    b.ring_reset(60)
    b.stream(signal, 28)
    b.read(am.ADDR_WINDOW)
    b.stream(signal, 16 * 4 * 6)
    final_reads(b, (am.ADDR_GAIN, am.ADDR_STATUS))
    b.end(800)
    return b.stim


def run_registers():
    b = Builder(seed=15)
    b.ready(1)
    for address in (am.ADDR_ID, am.ADDR_CTRL, am.ADDR_STATUS, am.ADDR_COMMIT, am.ADDR_TRACK,
                    am.ADDR_CLIP, am.ADDR_WINDOW, am.ADDR_LIMIT, am.ADDR_MASK, am.ADDR_GAIN,
                    am.ADDR_LOG_ADDR, am.ADDR_PWR, am.ADDR_PWR + 3, am.ADDR_COEF_SHADOW,
                    am.ADDR_COEF_SHADOW + COEFS - 1, am.ADDR_COEF_ACTIVE + 1, am.ADDR_COEF_ACTIVE + COEFS - 1):
        b.quiet_read(address)
    patterns = (0xFFFFFFFF, 0x5A5A5A5A)
    for address in (am.ADDR_CTRL, am.ADDR_TRACK, am.ADDR_CLIP, am.ADDR_LIMIT, am.ADDR_MASK,
                    am.ADDR_LOG_ADDR, am.ADDR_WINDOW):
        for pattern in patterns:
            b.quiet_write(address, pattern)
            b.quiet_read(address)
    for w in (0, 1, 2, 10, 11, 15):
        b.quiet_write(am.ADDR_WINDOW, window_writes(w, 3, 20, 200))
        b.quiet_read(am.ADDR_WINDOW)
    for address in (am.ADDR_ID, am.ADDR_LOG_DATA, am.ADDR_PWR, am.ADDR_PWR + 2, am.ADDR_COEF_ACTIVE,
                    am.ADDR_COEF_ACTIVE + COEFS - 1, 0x010, 0x03F, 0x070, 0x07F, 0x0B0, 0x0FF, 0x100, 0x3FFF):
        b.quiet_write(address, 0x12345678)
    for address in (0x010, 0x03F, 0x070, 0x0B0, 0x2000, 0x3FFF):
        b.quiet_read(address)

    # settings used by the traffic below
    b.quiet_write(am.ADDR_CTRL, 0xFF)
    b.quiet_write(am.ADDR_TRACK, 4 | 2047 << 16)
    b.quiet_write(am.ADDR_CLIP, 12 | 512 << 16)
    b.quiet_write(am.ADDR_LIMIT, limit_word(0, 127, 252))
    b.quiet_write(am.ADDR_MASK, 0)
    b.quiet_write(am.ADDR_WINDOW, window_writes(2, 2, 80, 120))

    # gain writes, one chain at a time
    for chain, code in ((0, 10), (1, 127), (2, 0), (3, 99), (2, 0)):
        b.quiet_write(am.ADDR_GAIN, code | chain << 8)
        b.quiet_read(am.ADDR_GAIN)

    # overrun and W1C
    signal = Signal(spectra({4: -12, 12: -20}, 500), noise=2.0, seed=9)
    b.settle()
    b.stream(signal, 16 * 8, rate=1, jitter=0)
    b.idle(400)
    b.quiet_read(am.ADDR_STATUS)
    b.quiet_write(am.ADDR_STATUS, 0x2)
    b.quiet_read(am.ADDR_STATUS)
    b.quiet_write(am.ADDR_STATUS, 0x1)
    b.quiet_read(am.ADDR_STATUS)

    # tracker state and log words after a few windows
    b.settle()
    b.stream(signal, 16 * 4 * 4)
    b.idle(600)
    for chain in range(4):
        b.quiet_read(am.ADDR_PWR + chain)
    for address in (0, 5, 15, 16, 31, 47):
        b.quiet_write(am.ADDR_LOG_ADDR, address)
        b.quiet_read(am.ADDR_LOG_DATA)
    b.quiet_read(am.ADDR_STATUS)
    b.quiet_read(am.ADDR_COMMIT)
    b.quiet_write(am.ADDR_COMMIT, 0)
    b.quiet_read(am.ADDR_STATUS)
    b.end(600)
    return b.stim


def modified_bank(scale, indices):
    bank = list(am.arith.default_half(am.TAPS))
    for index in indices:
        bank[index] = round(bank[index] * scale)
    return bank


EDGE_COMMITS  = 16       # commits against frames that start from idle
COMMIT_PERIOD = 805      # edges from one of those commits to the next
FIRST_READ    = 48       # edges from the COMMIT request to the first read of its frame
FRAME_PERIOD  = 120      # edges between the frames around each commit

# The same at a core period of 0.8 ns, where the ring period is exactly
# five edges and a COMMIT reaches the core 51 to 55 edges after its
# request, one latency for each of the five phases.
GRADE_COMMITS       = 10
GRADE_COMMIT_PERIOD = 806
GRADE_FIRST_READ    = 53


def edge_commits(b, signal, default, count=EDGE_COMMITS, period=COMMIT_PERIOD, first_read=FIRST_READ):
    """Commits that reach the core on the edge of a slot's first read.

    A COMMIT reaches the core 46 to 50 edges after its request, by the
    ring's phase. Each is sent FIRST_READ edges before the first read of a
    frame that starts from idle, the second or third of its window by turns.
    The period moves the ring's phase by 0.355 ns a commit at 0.889 ns, so the
    middle latency comes up for at least two commits in a row, one in each
    frame parity. The variants leave that frame with the old or the new set.
    The other set also changes h[1], so that a slot that takes h[0] and h[16]
    from the old set matches neither. At 0.8 ns a period of 806 edges steps
    through the ring's five phases, so every five commits sent 53 edges
    ahead of their first read meet one whose latency is 53."""
    other = list(default)
    other[0], other[1], other[16] = -1000, 800, 1200

    # whole windows before the first commit
    for _ in range(-len(b.sample_edges) % 64):
        i, q = signal.next()
        b.sample(i, q, gap=2)

    # shadow writes and COMMIT of each set, and the samples of its window
    start = max(b.edge, b.last_access + SPACING) + 3 * SPACING
    events = []
    for number in range(count):
        commit = start + number * period
        bank = other if number % 2 == 0 else default
        for count, index in enumerate((0, 1, 16)):
            events.append((commit - SPACING * (3 - count), am.ADDR_COEF_SHADOW + index, bank[index] & 0xFFFF))
        events.append((commit, am.ADDR_COMMIT, 1))
        position = 1 + number % 2
        for frame in range(4):
            last = commit + first_read - 1 + FRAME_PERIOD * (frame - position)
            events.extend((edge, None, None) for edge in range(last - 15, last + 1))

    for edge, address, data in sorted(events, key=lambda event: (event[0], event[1] is None)):
        b.idle(edge - b.edge)
        if address is None:
            i, q = signal.next()
            b.sample(i, q)
        else:
            b.write(address, data)


def run_coef():
    b = Builder(seed=16)
    b.ready(1)
    b.quiet_write(am.ADDR_CTRL, 0xF0)
    b.quiet_write(am.ADDR_WINDOW, window_writes(2, smooth=0, margin=80, target=120))
    default = am.arith.default_half(am.TAPS)
    first = modified_bank(0.5, range(COEFS - 8, COEFS))
    second = modified_bank(-1.0, range(0, 16))
    for index in range(COEFS - 8, COEFS):
        b.quiet_write(am.ADDR_COEF_SHADOW + index, first[index] & 0xFFFF)
    b.quiet_read(am.ADDR_COEF_SHADOW + COEFS - 8)
    b.quiet_read(am.ADDR_COEF_ACTIVE + COEFS - 8)
    b.settle()
    levels = {1: -14, 5: -16, 6: -16, 14: -20}
    signal = Signal(spectra(levels, 600), noise=2.0, seed=10)

    # commit while frames run
    b.stream(signal, 16 * 4 * 4 + 8)
    b.write(am.ADDR_COMMIT, 1)
    b.stream(signal, 16 * 4 * 4)
    b.quiet_read(am.ADDR_COEF_ACTIVE + COEFS - 8)
    b.quiet_read(am.ADDR_STATUS)

    # commit while idle, then shadow writes, then traffic
    for index in range(0, 16):
        b.quiet_write(am.ADDR_COEF_SHADOW + index, second[index] & 0xFFFF)
    b.quiet_write(am.ADDR_COMMIT, 1)
    for index in range(COEFS - 8, COEFS):
        b.quiet_write(am.ADDR_COEF_SHADOW + index, default[index] & 0xFFFF)
    b.settle()
    b.stream(signal, 16 * 4 * 4)
    b.quiet_read(am.ADDR_COEF_ACTIVE + 0)
    b.quiet_read(am.ADDR_COEF_ACTIVE + COEFS - 8)
    b.quiet_read(am.ADDR_COEF_SHADOW + COEFS - 8)

    # back to the default bank
    for index in range(0, 16):
        b.quiet_write(am.ADDR_COEF_SHADOW + index, default[index] & 0xFFFF)
    b.quiet_write(am.ADDR_COMMIT, 1)
    b.settle()
    b.stream(signal, 16 * 4 * 3)
    b.quiet_read(am.ADDR_COEF_ACTIVE + 0)

    # commits on the first read of a slot, at both core periods
    edge_commits(b, signal, default)
    b.quiet_read(am.ADDR_COEF_ACTIVE + 0)
    edge_commits(b, signal, default, GRADE_COMMITS, GRADE_COMMIT_PERIOD, GRADE_FIRST_READ)
    b.quiet_read(am.ADDR_COEF_ACTIVE + 0)

    # MASK kept through its reads
    b.quiet_write(am.ADDR_MASK, 0x0022)
    b.quiet_read(am.ADDR_MASK)
    b.settle()
    b.stream(signal, 16 * 4 * 2)
    b.quiet_read(am.ADDR_MASK)
    b.end(800)
    return b.stim


def run_backpressure():
    b = Builder(seed=17)
    b.ready(0)
    b.quiet_write(am.ADDR_WINDOW, window_writes(2, smooth=2, margin=60, target=120))
    b.settle()
    levels = {0: -18, 8: -15, 15: -21}
    signal = Signal(spectra(levels, 700), noise=2.0, seed=11)

    # fill the queue and overflow it
    b.stream(signal, 16 * 4 * 18 + 20)
    b.read(am.ADDR_STATUS)
    b.stream(signal, 16 * 4 * 1)

    # a few beats out, then stalled again while windows close
    b.ready(1)
    b.stream(signal, 3, jitter=0)
    b.ready(0)
    b.stream(signal, 16 * 4 * 2)
    b.read(am.ADDR_STATUS)

    # drain at random
    b.stream(signal, 40)
    b.ready(1)
    b.stream(signal, 20, jitter=0)
    b.ready(2)
    b.stream(signal, 16 * 4 * 10)
    b.quiet_read(am.ADDR_STATUS)
    b.quiet_write(am.ADDR_STATUS, 0x2)
    b.quiet_read(am.ADDR_STATUS)
    b.end(2000)
    return b.stim


def run_overrun():
    b = Builder(seed=18)
    b.ready(1)
    b.quiet_write(am.ADDR_WINDOW, window_writes(2, smooth=1, margin=60, target=120))
    b.settle()
    levels = {5: -15, 10: -18}
    signal = Signal(spectra(levels, 800), noise=2.0, seed=12)
    b.stream(signal, 16 * 4 * 3)
    b.stream(signal, 16 * 12, rate=1, jitter=0)
    b.stream(signal, 16 * 20, rate=2, jitter=1)
    b.quiet_read(am.ADDR_STATUS)
    b.quiet_write(am.ADDR_STATUS, 0x1)
    b.quiet_read(am.ADDR_STATUS)
    b.settle()
    b.stream(signal, 16 * 4 * 4)
    b.quiet_read(am.ADDR_STATUS)
    b.end(800)
    return b.stim


def run_windows():
    b = Builder(seed=19)
    b.ready(1)
    b.quiet_write(am.ADDR_TRACK, 4 | 2048 << 16)
    b.quiet_write(am.ADDR_CTRL, 0xF0)
    b.quiet_write(am.ADDR_WINDOW, window_writes(2, smooth=0, margin=40, target=120))
    b.settle()
    tones = [
        [(centre(3), 2047.0, 0.3)],
        [(centre(3), dbfs(-30), 1.1), (centre(10), dbfs(-6.5), 2.0)],
        [(centre(5), dbfs(-30), 0.7), (centre(6), dbfs(-10), 2.9)],
        [(centre(12), dbfs(-30), 1.9)],
    ]
    signal = Signal(tones)
    b.periodic(signal, 32, 4 * 24 // 2 - 1)
    b.write(am.ADDR_WINDOW, window_writes(10, smooth=0, margin=40, target=120))
    b.periodic(signal, 32, 1024 // 2 + 8)
    b.quiet_read(am.ADDR_STATUS)
    b.end(800)
    return b.stim


FADED      = 5
FADE_QUIET = 3


def faded_tones():
    wanted = {k: -12 for k in range(2, 8)}
    chains = [{**wanted, FADED: -37}, {**wanted, FADED: -15}, {**wanted, FADED: -34}, {FADED: -45, 12: -36}]
    return [tone_set(levels, 1000 + c) for c, levels in enumerate(chains)]


def fade_checks(model, results):
    """The faded subchannel is occupied through chain 1 alone, chain 3 does
    not vote, and chain 3's level comes from the map, not from its peak."""
    seen = 0
    for window in model.windows:
        settings = window["settings"]
        if settings.margin != 80:
            continue
        rssi = window["rssi"]
        peaks = [max(rssi[c]) for c in range(4)]
        marks = [rssi[c][FADED] + settings.margin >= peaks[c] for c in range(4)]
        quiet = peaks[FADE_QUIET] < settings.margin
        occupied = (window["occupancy"] >> FADED) & 1
        if marks[:3] == [False, True, False] and quiet and occupied:
            if window["levels"][FADE_QUIET] < peaks[FADE_QUIET]:
                seen += 1
    if seen < 8:
        raise EnsembleError("tones: %d windows show the fade on chains 0 and 2, 8 needed" % seen)


def load_bank(b, current, bank):
    """Shadow writes of the entries that differ, then a commit while idle."""
    for index in range(COEFS):
        if bank[index] != current[index]:
            b.quiet_write(am.ADDR_COEF_SHADOW + index, bank[index] & 0xFFFF)
    b.quiet_write(am.ADDR_COMMIT, 1)
    b.settle()


def run_tones():
    b = Builder(seed=20)
    b.ready(1)
    b.quiet_write(am.ADDR_CTRL, 0xF0)
    b.quiet_write(am.ADDR_WINDOW, window_writes(2, smooth=0, margin=40, target=120))
    b.settle()
    for k in range(16):
        levels = [-12, -14, -16, -18]
        signal = Signal([[(centre(k), dbfs(levels[c]), 0.5 * c)] for c in range(4)])
        b.periodic(signal, 32, 5)
    rng = random.Random(21)
    punctured = [[(centre(k), dbfs(-24), rng.uniform(0, 6.28)) for k in range(16) if k != 9] for c in range(4)]
    b.periodic(Signal(punctured), 32, 8 * 2 - 1)

    # fade on chains 0 and 2, quiet chain 3
    # The gains are enabled after the first window, whose filter history
    # still holds the punctured signal.
    b.quiet_write(am.ADDR_WINDOW, window_writes(2, smooth=0, margin=80, target=150))
    b.settle()
    faded = Signal(faded_tones())
    b.periodic(faded, 32, 2 * 2 - 1)
    b.write(am.ADDR_CTRL, 0xFF)
    b.periodic(faded, 32, 8 * 2 - 1)
    b.idle(SPACING)
    b.quiet_write(am.ADDR_CTRL, 0xF0)
    b.quiet_write(am.ADDR_WINDOW, window_writes(2, smooth=0, margin=40, target=120))

    b.settle()
    b.write(am.ADDR_MASK, 0x0004)
    b.settle()
    blocked = [[(centre(2), dbfs(-8), 0.0), (centre(7), dbfs(-20), 1.0), (centre(8), dbfs(-45), 2.0)]
               for c in range(4)]
    b.periodic(Signal(blocked), 32, 8 * 2 - 1)
    b.settle()
    b.write(am.ADDR_MASK, 0xFFFF)
    b.settle()
    b.periodic(Signal(blocked), 32, 8 * 2 - 1)
    b.quiet_read(am.ADDR_GAIN)

    # A two-frame pattern on chain 0 alone. Its bins sit just above the
    # accumulator floor, where one LSB of a bin can move the RSSI, and two
    # of its twiddle products lie within 1/64 LSB of their rounding point,
    # so the low bits of the FFT's products reach the status beats.
    b.periodic(Pattern(32, 64, 341), 32, 8 * 2 - 1)

    # rounding ties at every filter output
    # The middle tap alone, at 1024, halves each sample, so every sample of
    # Ties is an exact tie with an even floor, on both lanes and all four
    # outputs of each. The bins sit a few LSB above the accumulator floor,
    # where a tie rounded up moves the RSSI.
    ties = [0] * COEFS
    ties[32:] = [1024] * 8
    load_bank(b, am.arith.default_half(am.TAPS), ties)
    b.periodic(Ties(32, 160, 11), 32, 4 * 2 - 1)

    # saturation of the filter, rotator and FFT
    # Taps 0, 2 and 4 add up to a gain of 24. A tone at a subchannel centre
    # flips sign every frame, so it adds up over them as DC does. The I
    # peaks of chain 0 reach 31744 to 32766 at the filter output, just under
    # its limit, while the bins away from the tone stay near zero, so a
    # lower limit shows in every subchannel. Chains 1 to 3 saturate the
    # filter and the rotator both ways, and every chain saturates the FFT.
    loud = list(ties)
    loud[:16] = [8192] * 16
    loud[32:] = [32767] * 8
    load_bank(b, ties, loud)
    saturating = [
        [(centre(4), 1344.0, 2.1)],
        [(centre(11), 2000.0, 0.4)],
        [(0.0, 2121.0, math.pi / 4)],
        [(0.0, 2121.0, -3 * math.pi / 4), (centre(13), 300.0, 0.0)],
    ]
    b.periodic(Signal(saturating), 32, 4 * 2 - 1)
    b.end(800)
    return b.stim


HOLD_TARGET = 176      # chain 3 level plus 2, for a step of +1
HOLD_CYCLES = 1500
CAP_TARGET  = 250
LOW_TARGET  = 120
LOW_GMAX    = 60
TRAIL_SPAN  = 16384    # frames without an event before a chain's event frame trails G


def run_settle():
    tones = [[(centre(4 + c), 300.0 + 100 * c, 0.0)] for c in range(4)]
    starts = {}

    def build(events, trail_gap):
        b = Builder(seed=22)
        b.ready(1)
        b.quiet_write(am.ADDR_WINDOW, window_writes(2, smooth=1, margin=80, target=200))
        b.quiet_write(am.ADDR_CLIP, 10 | 300 << 16)
        b.settle()
        signal = Signal(tones)
        b.stream(signal, 16 * 4 * 20, jitter=0, events=events)
        final_reads(b, (am.ADDR_GAIN, am.ADDR_PWR))

        # a step of +1 on chain 3 held by its hold-off
        b.quiet_write(am.ADDR_WINDOW, window_writes(2, smooth=1, margin=80, target=HOLD_TARGET))
        b.quiet_write(am.ADDR_CLIP, 10 | HOLD_CYCLES << 16)
        b.settle()
        starts["hold"] = len(b.sample_edges)
        b.stream(signal, 16 * 4 * 10, jitter=0, events=events)
        final_reads(b, (am.ADDR_GAIN,))

        # steps capped by the wideband headroom
        b.quiet_write(am.ADDR_CLIP, 80 | 40 << 16)
        b.quiet_write(am.ADDR_WINDOW, window_writes(2, smooth=1, margin=80, target=CAP_TARGET))
        b.settle()
        starts["cap"] = len(b.sample_edges)
        b.stream(signal, 16 * 4 * 12, jitter=0, events=events)
        b.idle(400)
        final_reads(b, (am.ADDR_GAIN,))

        # updates below a gmin that lies above gmax
        b.quiet_write(am.ADDR_GAIN, 30 | 0 << 8)
        b.quiet_write(am.ADDR_GAIN, 20 | 3 << 8)
        b.quiet_write(am.ADDR_LIMIT, limit_word(100, LOW_GMAX, 252))
        b.quiet_write(am.ADDR_WINDOW, window_writes(2, smooth=1, margin=80, target=LOW_TARGET))
        b.settle()
        b.stream(signal, 16 * 4 * 4, jitter=0, events=events)
        final_reads(b, (am.ADDR_GAIN,))

        # trailing event frames, then updates judged while every chain trails
        b.quiet_write(am.ADDR_WINDOW, window_writes(10, smooth=1, margin=80, target=LOW_TARGET))
        b.settle()
        b.periodic(signal, 32, (TRAIL_SPAN - 512) // 2 - 1)
        b.write(am.ADDR_WINDOW, window_writes(2, smooth=1, margin=80, target=LOW_TARGET))
        b.periodic(signal, 32, (512 + 8) // 2 - 1)
        b.write(am.ADDR_LIMIT, limit_word(0, 127, 252))
        starts["trail"] = len(b.sample_edges)
        b.idle(trail_gap)
        b.periodic(signal, 32, 6 - 1)
        final_reads(b, (am.ADDR_GAIN,))
        b.end(800)
        return b.stim, b

    # a clip on chains 0 and 1 after the clean decision and before the update
    # of a window that would raise their gain
    stim, builder = build({}, 0)
    model = Model(stim).run()
    events = {}
    for window in model.windows[8:9]:
        low = window["start"] + model.timing.a + 10
        high = window["start"] + model.timing.u - 10
        index = next(n for n, edge in enumerate(builder.sample_edges) if low <= edge + 3 <= high)
        events[index] = (0x3, {})

    # clips that start the hold-off of chain 3 and lower every code
    guarded = guarded_edges(model)
    for index, flags in ((starts["hold"] + 40, 0x8), (starts["cap"] + 40, 0xF)):
        while builder.sample_edges[index] + 3 in guarded:
            index += 1
        events[index] = (flags, {})

    # The trailing step of a chain follows the frame count by two edges and
    # lasts one cycle, so the gap moves a frame to end four edges before the
    # update of the window ahead of it.
    window = next(w for w in model.windows if w["first"] == starts["trail"] // 16 - 4)
    last = builder.sample_edges[starts["trail"] - 1]
    return build(events, (window["start"] + model.timing.u - 4 - last) % (16 * 3))[0]


def settle_checks(model, results):
    """Chain 3 holds a clean step of +1 in its hold-off, the headroom cap
    sets codes that no subchannel level of the chain would give, an update
    below gmin lands on the lower gmax, and an update changes a code in the
    cycle after a trailing step of its chain. The run has no event without a
    code change after its clips, so the last change gives the event frame."""
    def code_at(edge, chain):
        words = [word for at, word in model.gains if at <= edge]
        return (words[-1] >> (7 * chain)) & 0x7F if words else am.GAIN_RESET

    def headroom(level, wbceil=252):
        return (wbceil - level) >> 1 if level < wbceil else 0

    backoff = next(at for at, _ in model.gains if code_at(at, 3) < code_at(at - 1, 3)
                   and all(code_at(at, chain) == code_at(at - 1, chain) for chain in range(3)))
    event = model.g_at(backoff - 2)
    held = capped = raised = trailed = 0
    for window in model.windows:
        edge = window["start"] + model.timing.u
        target = window["settings"].target
        levels = window["levels"]
        power = [am.to_quarter_db(p) for p in model.p_at(edge - model.timing.p_sample)]
        steps = [(target - level) >> 1 for level in levels]
        if target == HOLD_TARGET and edge <= backoff + HOLD_CYCLES:
            clean = model.taps <= (window["first"] - event) % 65536 < 32768
            if clean and min(steps[3], headroom(power[3])) == 1 and code_at(edge, 3) == code_at(edge - 1, 3):
                held += 1
        for chain in range(4):
            before = code_at(edge - 1, chain)
            after = code_at(edge, chain)
            if target == CAP_TARGET and 0 < after - before == headroom(power[chain]) < steps[chain]:
                others = {min(before + min(steps[chain], headroom(level)), 127) for level in window["rssi"][chain]}
                if after not in others:
                    capped += 1
            if target == LOW_TARGET and steps[chain] < 0 and before < after == LOW_GMAX:
                raised += 1
            if before != after:
                changes = [at for at, _ in model.gains if at < edge and code_at(at, chain) != code_at(at - 1, chain)]
                last_event = model.g_at(changes[-1] - 2) if changes else 0
                frame = model.g_at(edge - 3)
                if frame != model.g_at(edge - 4) and (frame - last_event) % 65536 > TRAIL_SPAN:
                    trailed += 1
    if not (held and capped and raised and trailed):
        raise EnsembleError("settle: %d held steps of +1, %d capped steps, %d updates onto gmax, %d updates "
                            "after a trailing step; one of each needed" % (held, capped, raised, trailed))


def run_commit_reset():
    b = Builder(seed=23)
    b.ready(1)
    for offset in (64, 72, 80, 88):
        b.settle()
        b.write(am.ADDR_TRACK, 7 | 1000 << 16)
        b.idle(offset)
        b.core_reset(8)
        b.idle(8 + 8)
        b.settle()
        b.read(am.ADDR_TRACK)
    b.settle()
    b.write(am.ADDR_COMMIT, 1)
    b.idle(70)
    b.core_reset(8)
    b.idle(16)
    b.settle()
    b.read(am.ADDR_STATUS)
    b.settle()
    b.write(am.ADDR_GAIN, 20 | 1 << 8)
    b.idle(80)
    b.core_reset(8)
    b.idle(16)
    b.settle()
    b.read(am.ADDR_GAIN)
    b.settle()
    signal = Signal(spectra({3: -15, 4: -15}, 900), noise=2.0, seed=13)
    b.stream(signal, 16 * 4 * 4)
    b.end(800)
    return b.stim


RUNS = [
    ("workload",     run_workload,     False, None),
    ("clip",         run_clip,         False, None),
    ("core_reset",   run_core_reset,   False, None),
    ("ring_reset",   run_ring_reset,   False, None),
    ("registers",    run_registers,    False, None),
    ("coef",         run_coef,         True,  None),
    ("backpressure", run_backpressure, False, None),
    ("overrun",      run_overrun,      False, None),
    ("windows",      run_windows,      False, None),
    ("tones",        run_tones,        False, fade_checks),
    ("settle",       run_settle,       False, settle_checks),
    ("commit_reset", run_commit_reset, False, None),
]


def main(argv):
    selected = argv[1:] or [name for name, _, _, _ in RUNS]
    failures = 0
    for name, builder, alternatives, checks in RUNS:
        if name not in selected:
            continue
        try:
            print(generate(name, builder(), alternatives, checks))
        except EnsembleError as error:
            print("FAIL", error)
            failures += 1
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main(sys.argv))
