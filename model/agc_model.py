# ----------------------------------------------------------------------
# agc_model.py    Cycle-driven reference model of duitama_agc
# ----------------------------------------------------------------------

import random
from collections import deque

import numpy as np

import arith
from arith import to_quarter_db

# ----------------------------------------------------------------------
# Pipeline latencies
# ----------------------------------------------------------------------
# Edges counted from the start S of the real slot of a window's last frame.
# A and U are measured on the RTL pipeline and must follow it. The other
# offsets are estimates that the vector generator varies, so the expected
# files never depend on them.

TAPS               = 5      # taps per branch, as the top level's default
LATENCY_A          = 17     # first bin at the accumulator, after one slot
LATENCY_U          = 109    # window update applied and queued, after one slot
LATENCY_LOG        = 92     # first log write of the window, after one slot
P_SAMPLE           = 10     # tracker state taken this many edges before U
RING_ARRIVAL       = 54     # stimulus edge to core access edge of a ring request
RESET_RELEASE      = 2      # extra edges in reset after rst_core_n rises
STREAM_LATENCY     = 5      # window queued to its first beat in the output register

# ----------------------------------------------------------------------
# Register map
# ----------------------------------------------------------------------

ADDR_ID          = 0x000
ADDR_CTRL        = 0x001
ADDR_STATUS      = 0x002
ADDR_COMMIT      = 0x003
ADDR_TRACK       = 0x004
ADDR_CLIP        = 0x005
ADDR_WINDOW      = 0x006
ADDR_LIMIT       = 0x007
ADDR_MASK        = 0x008
ADDR_GAIN        = 0x009
ADDR_LOG_ADDR    = 0x00A
ADDR_LOG_DATA    = 0x00B
ADDR_PWR         = 0x00C
ADDR_COEF_SHADOW = 0x040
ADDR_COEF_ACTIVE = 0x080

ID_VALUE      = 0x44414701
RESP_OK       = 4
RESP_ADDRESS  = 5
RESP_CORE     = 6

GAIN_RESET    = 64
FULL_SCALE    = 0xFFFFFF
QUEUE_DEPTH   = 16


class Timing:
    """Latencies and unknowns of one model run."""

    def __init__(self, taps=None, **overrides):
        taps = TAPS if taps is None else taps
        self.taps = taps
        self.cycles_per_branch = (taps + 1) // 2
        self.slot = 16 * self.cycles_per_branch
        self.a = self.slot + LATENCY_A
        self.u = self.slot + LATENCY_U
        self.log = self.slot + LATENCY_LOG
        self.p_sample = P_SAMPLE
        self.arrival = RING_ARRIVAL
        self.reset_release = RESET_RELEASE
        self.stream = STREAM_LATENCY
        self.ready_seed = 1
        for name, value in overrides.items():
            if not hasattr(self, name):
                raise KeyError(name)
            setattr(self, name, value)


class Registers:
    """Settings of the register file, at their reset values."""

    def __init__(self, taps):
        self.agc_enable = 0xF
        self.clip_enable = 0xF
        self.shift = 4
        self.threshold = 2047
        self.backoff = 12
        self.holdoff = 512
        self.window = 4
        self.smooth = 2
        self.margin = 80
        self.target = 120
        self.gmin = 0
        self.gmax = 127
        self.wbceil = 252
        self.mask = 0
        self.log_addr = 0
        self.overrun = 0
        self.log_drop = 0
        self.shadow = list(arith.default_half(taps))
        self.active = list(arith.default_half(taps))


class WindowSettings:
    def __init__(self, regs):
        self.w = regs.window
        self.smooth = regs.smooth
        self.margin = regs.margin
        self.target = regs.target
        self.mask = regs.mask


# ----------------------------------------------------------------------
# Stimulus
# ----------------------------------------------------------------------

class Stimulus:
    """Command list shared with the testbench (see the vector generator)."""

    def __init__(self):
        self.commands = []

    def sample(self, i, q, ovl=0, gap=0):
        self.commands.append(("sample", gap, ovl, tuple(int(v) for v in i), tuple(int(v) for v in q)))

    def idle(self, count):
        if count > 0:
            self.commands.append(("idle", count))

    def ready(self, mode):
        self.commands.append(("ready", mode))

    def write(self, address, data):
        self.commands.append(("write", address, data & 0xFFFFFFFF))

    def read(self, address):
        self.commands.append(("read", address))

    def core_reset(self, length):
        self.commands.append(("core_reset", length))

    def ring_reset(self, length):
        self.commands.append(("ring_reset", length))

    def repeat(self, length, count):
        """Play the preceding length commands (samples and idles only) count more times."""
        body = self.commands[-length:]
        assert all(command[0] in ("sample", "idle") for command in body)
        self.commands.append(("repeat", length, count))

    def end(self, drain):
        self.commands.append(("end", drain))

    def flat(self):
        """Commands with repeats unrolled, each with its index in the list."""
        flat = []
        for index, command in enumerate(self.commands):
            if command[0] == "repeat":
                body = flat[-command[1]:]
                for _ in range(command[2]):
                    flat.extend(body)
            else:
                flat.append((index, command))
        return flat


# ----------------------------------------------------------------------
# Model
# ----------------------------------------------------------------------

class Model:

    def __init__(self, stimulus, timing=None):
        self.timing = timing or Timing()
        self.taps = self.timing.taps
        self.expand(stimulus)
        self.beats = []
        self.gains = []
        self.accesses = []
        self.windows = []
        self.figures = {"frames": 0, "dropped_frames": 0, "windows": 0, "logged": 0,
                        "log_drops": 0, "backoffs": 0, "clips": 0, "updates": 0,
                        "bubbles": 0, "real_slots": 0}
        self.rng = random.Random(self.timing.ready_seed)
        self.log_ram = {}
        self.codes = [GAIN_RESET] * 4
        self.in_reset = False
        self.g_history = {}
        self.p_history = {}
        self.reset_core()

    # ------------------------------------------------------------------
    # Stimulus to edges
    # ------------------------------------------------------------------

    def expand(self, stimulus):
        self.samples = {}
        self.ready_changes = {}
        self.requests = {}
        self.reset_edges = set()
        self.core_resets = []
        edge = 0
        for index, command in stimulus.flat():
            kind = command[0]
            if kind == "sample":
                edge += command[1]
                self.samples[edge] = (command[2], command[3], command[4])
                edge += 1
            elif kind == "idle":
                edge += command[1]
            elif kind == "ready":
                self.ready_changes[edge] = command[1]
            elif kind in ("write", "read"):
                self.requests.setdefault(edge + self.timing.arrival, []).append((index, edge, command))
            elif kind == "core_reset":
                last = edge + command[1] - 1 + self.timing.reset_release
                self.core_resets.append((edge, last))
                self.reset_edges.update(range(edge, last + 1))
            elif kind == "end":
                edge += command[1]
        self.end_edge = edge

    # ------------------------------------------------------------------
    # Core reset
    # ------------------------------------------------------------------

    def reset_core(self):
        taps = self.taps
        self.regs = Registers(taps)
        self.events = {}
        self.valid_count = 0
        self.frame_accepted = False
        self.frame_number = 0
        self.next_frame = 0
        self.frame_data = {}
        self.assembling = None
        self.complete_edge = {}
        self.frames_written = 0
        self.slot_end = -1
        self.slot_kind = None
        self.slot_frame = None
        self.real_started = 0
        self.real_end_edges = deque()
        self.real_ended = 0
        self.commit_pending = False
        self.commit_edge = None
        self.deferred_shadow = []
        self.weights_cache = {}
        self.p = [0, 0, 0, 0]
        self.event_frame = [0, 0, 0, 0]
        self.reseed = [True, True, True, True]
        self.holdoff_until = [-1, -1, -1, -1]
        self.acc_sum = np.zeros((4, 16), dtype=np.int64)
        self.acc_smooth = [[0] * 16 for _ in range(4)]
        self.window_first = 0
        self.window_settings = None
        self.queue = deque()
        self.log_pointer = 0
        self.out_beat = None
        self.pending_beats = deque()
        if self.codes != [GAIN_RESET] * 4:
            self.codes = [GAIN_RESET] * 4

    # ------------------------------------------------------------------
    # Helpers
    # ------------------------------------------------------------------

    def schedule(self, edge, item):
        self.events.setdefault(edge, []).append(item)

    def g_at(self, edge):
        """Write frame count G after the given edge."""
        while edge >= 0 and edge not in self.g_history:
            edge -= 1
        return self.g_history.get(edge, 0)

    def p_at(self, edge):
        while edge >= 0 and edge not in self.p_history:
            edge -= 1
        return self.p_history.get(edge, [0, 0, 0, 0])

    def weights(self, bank):
        key = tuple(bank)
        if key not in self.weights_cache:
            self.weights_cache[key] = arith.branch_weights(bank, self.taps)
        return self.weights_cache[key]

    def clean(self, frame, chain):
        distance = (frame - self.event_frame[chain]) % 65536
        return self.taps <= distance < 32768

    def holdoff_running(self, chain, edge):
        return edge <= self.holdoff_until[chain]

    def queued_windows(self):
        return len(self.queue)

    # ------------------------------------------------------------------
    # Run
    # ------------------------------------------------------------------

    def run(self):
        ready_mode = 0
        for edge in range(self.end_edge + 1):
            if edge in self.ready_changes:
                ready_mode = self.ready_changes[edge]
            if ready_mode == 2:
                ready = self.rng.random() < 0.5
            else:
                ready = ready_mode == 1

            if edge in self.reset_edges:
                if not self.in_reset:
                    self.in_reset = True
                self.reset_core()
                self.g_history[edge] = 0
                self.p_history[edge] = [0, 0, 0, 0]
                for request in self.requests.get(edge, []):
                    self.answer(request, edge, None)
                continue
            self.in_reset = False

            self.step(edge, ready)
        return self

    def step(self, edge, ready):
        events = self.events.pop(edge, [])
        gain_inputs = {"clip": [False] * 4, "write": [None] * 4, "update": [None] * 4}

        # register accesses
        for request in self.requests.get(edge, []):
            self.access(request, edge, gain_inputs)
        if self.commit_edge == edge:
            self.copy_bank(edge)

        # input band, trackers, delay-line writes
        if edge in self.samples:
            self.capture(edge, self.samples[edge])
        for item in events:
            if item[0] == "track":
                self.track(edge, item)
            elif item[0] == "write_sample":
                self.write_sample(edge, item)
            elif item[0] == "clip":
                gain_inputs["clip"][item[1]] = True
        self.g_history[edge] = self.frames_written
        self.p_history[edge] = list(self.p)

        # engine
        self.engine(edge)

        # accumulator, log and decision
        for item in events:
            if item[0] == "frame":
                self.accumulate(edge, item)
        for item in events:
            if item[0] == "log":
                self.log_window(edge, item)
        for item in events:
            if item[0] == "decide":
                self.decide(edge, item, gain_inputs)

        self.gain_control(edge, gain_inputs)
        self.stream(edge, ready)

    # ------------------------------------------------------------------
    # Input band and trackers
    # ------------------------------------------------------------------

    def capture(self, edge, sample):
        ovl, i_values, q_values = sample
        regs = self.regs
        for chain in range(4):
            i = arith.signed(i_values[chain], 12)
            q = arith.signed(q_values[chain], 12)
            energy = i * i + q * q
            clip = bool((ovl >> chain) & 1) or abs(i) >= regs.threshold or abs(q) >= regs.threshold
            self.schedule(edge + 3, ("track", chain, energy >> regs.shift, regs.shift, clip))
            if clip:
                self.schedule(edge + 3, ("clip", chain))
                self.figures["clips"] += 1

        # frame grouping and overrun
        index = self.valid_count % 16
        self.valid_count += 1
        if index == 0:
            number = self.next_frame
            ended = self.slots_ended(edge)
            self.frame_accepted = number - ended <= 2
            if self.frame_accepted:
                self.frame_number = number
                self.next_frame += 1
                self.assembling = (np.zeros((4, 16), dtype=np.int64), np.zeros((4, 16), dtype=np.int64))
                self.frame_data[number] = self.assembling
                self.figures["frames"] += 1
            else:
                self.regs.overrun = 1
                self.figures["dropped_frames"] += 1
        if self.frame_accepted:
            data_i, data_q = self.assembling
            for chain in range(4):
                data_i[chain][index] = arith.signed(i_values[chain], 12)
                data_q[chain][index] = arith.signed(q_values[chain], 12)
            if index == 15:
                self.schedule(edge + 1, ("write_sample", self.frame_number))

    def track(self, edge, item):
        _, chain, energy_shifted, shift, clip = item
        if clip:
            self.p[chain] = FULL_SCALE
        else:
            self.p[chain] = self.p[chain] - (self.p[chain] >> shift) + energy_shifted

    def write_sample(self, edge, item):
        frame = item[1]
        self.complete_edge[frame] = edge
        self.frames_written = (self.frames_written + 1) % 65536

    # ------------------------------------------------------------------
    # Engine
    # ------------------------------------------------------------------

    def slots_ended(self, edge):
        while self.real_end_edges and self.real_end_edges[0] <= edge:
            self.real_end_edges.popleft()
            self.real_ended += 1
        return self.real_ended

    def engine(self, edge):
        if edge <= self.slot_end:
            return
        frame = self.real_started
        ready = frame in self.complete_edge and self.complete_edge[frame] < edge
        if ready:
            self.start_real(edge, frame)
        elif self.slot_kind == "real" and self.slot_end == edge - 1:
            self.slot_kind = "bubble"
            self.slot_end = edge + self.timing.slot - 1
            self.figures["bubbles"] += 1
        else:
            self.slot_kind = None

    def start_real(self, edge, frame):
        timing = self.timing
        self.slot_kind = "real"
        self.slot_frame = frame
        self.slot_end = edge + timing.slot - 1
        self.real_started += 1
        self.real_end_edges.append(self.slot_end)
        self.figures["real_slots"] += 1
        if self.commit_pending and self.commit_edge is None:
            self.commit_edge = self.slot_end

        weights = self.weights(self.regs.active)
        terms = np.zeros((4, 16), dtype=np.int64)
        for chain in range(4):
            history_i = []
            history_q = []
            for t in range(self.taps):
                data = self.frame_data.get(frame - t) if frame - t >= 0 else None
                history_i.append(None if data is None else data[0][chain])
                history_q.append(None if data is None else data[1][chain])
            terms[chain] = arith.frame_terms(history_i, history_q, weights)
        self.frame_data.pop(frame - self.taps - 2, None)
        self.schedule(edge + timing.a, ("frame", frame, terms, edge))

    # ------------------------------------------------------------------
    # Coefficient commit
    # ------------------------------------------------------------------

    def request_commit(self, edge):
        self.commit_pending = True
        if self.slot_kind == "real" and edge <= self.slot_end:
            self.commit_edge = self.slot_end
        else:
            self.commit_edge = edge + 1

    def copy_bank(self, edge):
        self.regs.active = list(self.regs.shadow)
        self.commit_pending = False
        self.commit_edge = None
        for index, value in self.deferred_shadow:
            self.regs.shadow[index] = value
        self.deferred_shadow = []

    # ------------------------------------------------------------------
    # Accumulator
    # ------------------------------------------------------------------

    def accumulate(self, edge, item):
        _, frame, terms, start = item
        if frame == self.window_first:
            self.window_settings = WindowSettings(self.regs)
        settings = self.window_settings
        length = 1 << settings.w
        last = frame == self.window_first + length - 1
        if not last:
            self.acc_sum += terms
            return

        first = self.window_first % 65536
        new_s = [[0] * 16 for _ in range(4)]
        clean = []
        for chain in range(4):
            chain_clean = self.clean(first, chain)
            reseed = chain_clean and self.reseed[chain]
            if reseed:
                self.reseed[chain] = False
            clean.append(chain_clean)
            for k in range(16):
                mean = int(self.acc_sum[chain][k] + terms[chain][k]) >> settings.w
                mean = min(mean, 65535)
                s = self.acc_smooth[chain][k]
                if reseed:
                    s = mean
                elif chain_clean:
                    s = s + ((mean - s) >> settings.smooth)
                self.acc_smooth[chain][k] = s
                new_s[chain][k] = s
        self.acc_sum[:] = 0
        self.window_first = frame + 1
        self.figures["windows"] += 1
        window = {"first": self.window_first - length, "start": start, "settings": settings,
                  "s": new_s, "clean_at_acc": clean}
        window["rssi"] = [[to_quarter_db(new_s[c][k]) for k in range(16)] for c in range(4)]
        self.schedule(start + self.timing.log, ("log", window))
        self.schedule(start + self.timing.u, ("decide", window))

    # ------------------------------------------------------------------
    # Decision, log and gain control
    # ------------------------------------------------------------------

    def occupancy(self, window):
        settings = window["settings"]
        rssi = window["rssi"]
        unmasked = [k for k in range(16) if not (settings.mask >> k) & 1]
        occupancy = 0
        levels = [None] * 4
        if unmasked:
            peaks = [max(rssi[c][k] for k in unmasked) for c in range(4)]
            voters = [c for c in range(4) if peaks[c] >= settings.margin]
            for k in unmasked:
                if any(rssi[c][k] + settings.margin >= peaks[c] for c in voters):
                    occupancy |= 1 << k
            occupied = [k for k in range(16) if (occupancy >> k) & 1]
            if occupied:
                levels = [max(rssi[c][k] for k in occupied) for c in range(4)]
            else:
                levels = peaks
        return occupancy, levels

    def log_window(self, edge, item):
        window = item[1]
        window["occupancy"], window["levels"] = self.occupancy(window)
        words = []
        for k in range(16):
            word = 0
            for c in range(4):
                word |= window["rssi"][c][k] << (8 * c)
            words.append(word)
        window["words"] = words
        window["logged"] = self.queued_windows() < QUEUE_DEPTH
        if window["logged"]:
            slot = self.log_pointer % QUEUE_DEPTH
            self.log_pointer += 1
            window["slot"] = slot
            for k in range(16):
                self.log_ram[16 * slot + k] = words[k]
            self.figures["logged"] += 1
        else:
            self.regs.log_drop = 1
            self.figures["log_drops"] += 1

    def decide(self, edge, item, gain_inputs):
        window = item[1]
        settings = window["settings"]
        self.windows.append(window)
        if window["logged"]:
            self.queue.append(window)
            for k in range(16):
                self.pending_beats.append((edge + self.timing.stream, window, k))
        levels = window["levels"]
        if levels[0] is None:
            return
        power = self.p_at(edge - self.timing.p_sample)
        first = window["first"] % 65536
        for chain in range(4):
            if not (self.regs.agc_enable >> chain) & 1:
                continue
            if not self.clean(first, chain):
                continue
            delta = (settings.target - levels[chain]) >> 1
            if delta > 0:
                wideband = to_quarter_db(power[chain])
                headroom = (self.regs.wbceil - wideband) >> 1 if self.regs.wbceil > wideband else 0
                delta = min(delta, headroom)
            if self.holdoff_running(chain, edge):
                delta = min(delta, 0)
            code = min(max(self.codes[chain] + delta, self.regs.gmin), self.regs.gmax)
            gain_inputs["update"][chain] = code

    def gain_control(self, edge, inputs):
        g_seen = self.g_at(edge - 2)
        changed = False
        for chain in range(4):
            event = False
            code = self.codes[chain]
            if inputs["clip"][chain]:
                event = True
                if (self.regs.clip_enable >> chain) & 1 and not self.holdoff_running(chain, edge):
                    if code > self.regs.gmin:
                        code = max(code - self.regs.backoff, self.regs.gmin)
                    self.holdoff_until[chain] = edge + self.regs.holdoff
                    self.figures["backoffs"] += 1
                    inputs["write"][chain] = None
                    inputs["update"][chain] = None
            if inputs["write"][chain] is not None:
                event = True
                code = inputs["write"][chain]
                inputs["update"][chain] = None
            if inputs["update"][chain] is not None and inputs["update"][chain] != code:
                event = True
                code = inputs["update"][chain]
                self.figures["updates"] += 1
            if event:
                self.event_frame[chain] = g_seen
                self.reseed[chain] = True
            elif (g_seen - self.event_frame[chain]) % 65536 > 16384:
                self.event_frame[chain] = (g_seen - 16384) % 65536
            if code != self.codes[chain]:
                self.codes[chain] = code
                changed = True
        if changed:
            word = 0
            for chain in range(4):
                word |= self.codes[chain] << (7 * chain)
            self.gains.append((edge, word))

    # ------------------------------------------------------------------
    # Status stream
    # ------------------------------------------------------------------

    def stream(self, edge, ready):
        if self.out_beat is not None and ready:
            window, k = self.out_beat
            self.beats.append((edge, window["occupancy"], window["words"][k], k, id(window)))
            self.out_beat = None
            if k == 15:
                self.queue.popleft()
        if self.out_beat is None and self.pending_beats and self.pending_beats[0][0] <= edge:
            _, window, k = self.pending_beats.popleft()
            self.out_beat = (window, k)

    # ------------------------------------------------------------------
    # Register accesses
    # ------------------------------------------------------------------

    def answer(self, request, edge, result):
        index, issued, command = request
        self.accesses.append({"index": index, "issued": issued, "arrival": edge,
                              "command": command, "response": RESP_CORE if result is None else result[0],
                              "data": 0 if result is None else result[1]})

    def reset_overlaps(self, issued, edge):
        return any(start <= edge and last >= issued for start, last in self.core_resets)

    def access(self, request, edge, gain_inputs):
        index, issued, command = request
        if self.reset_overlaps(issued, edge):
            self.answer(request, edge, None)
            return
        if command[0] == "write":
            result = self.write_register(edge, command[1], command[2], gain_inputs)
        else:
            result = self.read_register(edge, command[1])
        self.answer(request, edge, result)

    def write_register(self, edge, address, data, gain_inputs):
        regs = self.regs
        taps = self.taps
        if address == ADDR_CTRL:
            regs.agc_enable = data & 0xF
            regs.clip_enable = (data >> 4) & 0xF
        elif address == ADDR_STATUS:
            if data & 1:
                regs.overrun = 0
            if data & 2:
                regs.log_drop = 0
        elif address == ADDR_COMMIT:
            if data & 1:
                self.request_commit(edge)
        elif address == ADDR_TRACK:
            regs.shift = data & 0xF
            regs.threshold = (data >> 16) & 0xFFF
        elif address == ADDR_CLIP:
            regs.backoff = data & 0x7F
            regs.holdoff = (data >> 16) & 0xFFFF
        elif address == ADDR_WINDOW:
            regs.window = min(max(data & 0xF, 2), 10)
            regs.smooth = (data >> 8) & 0x7
            regs.margin = (data >> 16) & 0xFF
            regs.target = (data >> 24) & 0xFF
        elif address == ADDR_LIMIT:
            regs.gmin = data & 0x7F
            regs.gmax = (data >> 8) & 0x7F
            regs.wbceil = (data >> 16) & 0x1FF
        elif address == ADDR_MASK:
            regs.mask = data & 0xFFFF
        elif address == ADDR_GAIN:
            gain_inputs["write"][(data >> 8) & 3] = data & 0x7F
        elif address == ADDR_LOG_ADDR:
            regs.log_addr = data & 0xFF
        elif ADDR_COEF_SHADOW <= address < ADDR_COEF_SHADOW + 8 * taps:
            if self.commit_pending:
                self.deferred_shadow.append((address - ADDR_COEF_SHADOW, arith.signed(data, 16)))
            else:
                regs.shadow[address - ADDR_COEF_SHADOW] = arith.signed(data, 16)
        else:
            return (RESP_ADDRESS, 0)
        return (RESP_OK, 0)

    def read_register(self, edge, address):
        regs = self.regs
        taps = self.taps
        if address == ADDR_ID:
            value = ID_VALUE
        elif address == ADDR_CTRL:
            value = regs.agc_enable | regs.clip_enable << 4
        elif address == ADDR_STATUS:
            value = regs.overrun | regs.log_drop << 1 | int(self.commit_pending) << 2 | self.queued_windows() << 8
        elif address == ADDR_COMMIT:
            value = 0
        elif address == ADDR_TRACK:
            value = regs.shift | regs.threshold << 16
        elif address == ADDR_CLIP:
            value = regs.backoff | regs.holdoff << 16
        elif address == ADDR_WINDOW:
            value = regs.window | regs.smooth << 8 | regs.margin << 16 | regs.target << 24
        elif address == ADDR_LIMIT:
            value = regs.gmin | regs.gmax << 8 | regs.wbceil << 16
        elif address == ADDR_MASK:
            value = regs.mask
        elif address == ADDR_GAIN:
            value = sum(self.codes[c] << (8 * c) for c in range(4))
        elif address == ADDR_LOG_ADDR:
            value = regs.log_addr
        elif address == ADDR_LOG_DATA:
            value = self.log_ram.get(regs.log_addr)
        elif ADDR_PWR <= address < ADDR_PWR + 4:
            value = self.p[address - ADDR_PWR]
        elif ADDR_COEF_SHADOW <= address < ADDR_COEF_SHADOW + 8 * taps:
            value = regs.shadow[address - ADDR_COEF_SHADOW] & 0xFFFF
        elif ADDR_COEF_ACTIVE <= address < ADDR_COEF_ACTIVE + 8 * taps:
            value = regs.active[address - ADDR_COEF_ACTIVE] & 0xFFFF
        else:
            return (RESP_ADDRESS, 0)
        return (RESP_OK, value)
