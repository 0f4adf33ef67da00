import bisect
import math
import os
import re


def package_taps():
    path = os.path.join(os.path.dirname(os.path.abspath(__file__)), '..', 'rtl', 'demod_pkg.sv')
    with open(path) as handle:
        found = re.findall(r'^\s*localparam\s+int\s+TAPS\s*=\s*(\d+)\s*;', handle.read(), re.M)
    if len(found) != 1:
        raise SystemExit('%s: expected one "localparam int TAPS = N;" line, found %d' % (path, len(found)))
    taps = int(found[0])
    if taps not in (4, 8, 12):
        raise SystemExit('%s: TAPS = %d, must be 4, 8 or 12' % (path, taps))
    return taps


TAPS = package_taps()
TILES = TAPS // 4
LINE = TAPS + 4
BRANCHES = 4
SNAP_ENTRIES = 10 if TAPS == 12 else 16

SYNC = 0xC35A
ESC = 0xC35B

ACQUIRE = 0
TRACK = 1
FADE = 2

OFF = 0
FILL = 1
RUN = 2

HUNT = 0
HEADER = 1
ADDRESS = 2
DATA = 3

CAPACITY = 259
LIMIT = 260
# one sample of arrival jitter leaves a branch silent for 22 cycles at most
SILENCE = 23
# samples that can wait to be written, co-polar and cross-polar
COPOLAR_HOLD = 5
XPOL_HOLD = 6

COSINE = [math.floor(2047 * math.cos(2 * math.pi * k / 1024) + 0.5) for k in range(1024)]
SINE = [math.floor(2047 * math.sin(2 * math.pi * k / 1024) + 0.5) for k in range(1024)]


def sat(value, bits):
    high = (1 << (bits - 1)) - 1
    low = -(1 << (bits - 1))
    return high if value > high else low if value < low else value


def rnd(value, bits):
    return (value + (1 << (bits - 1))) >> bits


def signed(value, bits):
    value &= (1 << bits) - 1
    return value - (1 << bits) if value >> (bits - 1) else value


def unpack_sample(word):
    return (signed(word >> 10, 10), signed(word, 10))


def header_word(op, length):
    return 0xA000 | (op << 10) | (length << 7) | (0x7F ^ ((op << 3) | length))


def slice_axis(value, order):
    k = (value + 1024) >> (11 - order)
    k = min(max(k, 0), (1 << order) - 1)
    decision = (2 * k + 1) * (1 << (10 - order)) - 1024
    return decision, sat(value - decision, 12)


def reduced_axis(value, level):
    decision = level if value >= 0 else -level
    return decision, sat(value - decision, 12)


def reset_windows(pin, period, offset, target_period, target_offset, cycles):
    """Cycles of a target clock that see a reset pin asserted.

    A pin value for cycle k is driven 1000 ps after edge k of its own clock.
    The target logic is in reset from the cycle that contains the falling
    transition up to, but excluding, the cycle that follows the second target
    edge strictly after the rising transition."""
    in_reset = bytearray(cycles)
    low_start = None
    events = []
    for k, value in enumerate(pin):
        if not value and low_start is None:
            low_start = -1.0 if k == 0 else offset + k * period + 1000
        elif value and low_start is not None:
            events.append((low_start, offset + k * period + 1000))
            low_start = None
    if low_start is not None:
        events.append((low_start, None))
    for fall, rise in events:
        if fall < 0:
            first = 0
        else:
            first = max(0, math.floor((fall - target_offset) / target_period))
        if rise is None:
            last = cycles
        else:
            edge = math.floor((rise - target_offset) / target_period) + 1
            last = min(cycles, edge + 1)
        for t in range(first, last):
            in_reset[t] = 1
    return in_reset


def xpol_running(own, from_core):
    """xpol_running at the end of each clk_xpol cycle.

    It is the synchronized clk_xpol reset passed through two more flops, which
    the core reset window clears."""
    def held(window, j):
        return j < 0 or window[j]

    return bytearray(0 if held(from_core, j) or held(from_core, j - 1) or held(from_core, j - 2) or held(own, j - 2)
                     else 1 for j in range(len(own)))


def running_seen(running, xpol_period, xpol_offset, core_period, cycles):
    """Core cycles in which the cross-polar branches are OFF.

    The core samples xpol_running through two flops with no reset, so cycle t
    shows the value that stood at edge t - 1."""
    seen = bytearray(cycles)
    for t in range(cycles):
        j = math.floor(((t - 1) * core_period - xpol_offset) / xpol_period)
        seen[t] = 1 if j < 0 or not running[min(j, len(running) - 1)] else 0
    return seen


class Frame:
    __slots__ = ('index', 'start', 'present', 'line', 'taps_read', 'y', 'z', 'decision',
                 'error', 'monitor_error', 'state', 'config', 'cosine', 'sine', 'rotated',
                 'phase_extra', 'window', 'save_entry', 'restore_entry', 'pd')

    def __init__(self, index, start, present, line):
        self.index = index
        self.start = start
        self.present = present
        self.line = line
        self.taps_read = [[None] * TAPS for _ in range(BRANCHES)]
        self.window = [[None] * TAPS for _ in range(BRANCHES)]
        self.save_entry = None
        self.restore_entry = None


class CrossPolarWriter:
    """Write side of one cross-polar buffer, in clk_xpol."""

    def __init__(self):
        self.reset()

    def reset(self):
        self.captured = None
        self.held = []
        self.write_times = []
        self.values = []
        self.drop_times = []
        self.wait_times = []


class Demodulator:

    def __init__(self, core_period, xpol_period, xpol_offset, core_inputs, xpol_inputs, requests):
        self.core_period = core_period
        self.xpol_period = xpol_period
        self.xpol_offset = xpol_offset
        self.core_inputs = core_inputs
        self.xpol_inputs = xpol_inputs
        self.requests = requests
        cycles = len(core_inputs)
        xcycles = len(xpol_inputs)

        core_pin = [entry[0] for entry in core_inputs]
        xpol_pin = [entry[0] for entry in xpol_inputs]
        self.core_reset = reset_windows(core_pin, core_period, 0, core_period, 0, cycles)

        # only a core reset clears the write side, a clk_xpol reset stops its input registers
        own = reset_windows(xpol_pin, xpol_period, xpol_offset, xpol_period, xpol_offset, xcycles)
        self.writer_reset = reset_windows(core_pin, core_period, 0, xpol_period, xpol_offset, xcycles)
        self.running = xpol_running(own, self.writer_reset)
        self.xpol_seen = running_seen(self.running, xpol_period, xpol_offset, core_period, cycles)

        self.writers = [CrossPolarWriter(), CrossPolarWriter()]
        self.next_xpol_edge = 1
        self.released_history = [[], []]

        self.symbols = []
        self.responses = []
        self.history = []
        self.log = []
        self.accepted = []
        self.processed = []
        self.xpol_writes = set()
        self.max_output_queue = 0
        self.request_index = 0
        self.request_offer = 0
        self.cycle = 0
        self.writes = []
        self.reset_core()

    # reset state
    def reset_core(self):
        self.ctrl_enable = 0xF
        self.order = 5
        self.adapt = 1
        self.mu = 12
        self.carrier_gain = 0x0E08
        self.timing_gain = 0x0C06
        self.lock_threshold = 64
        self.fade_threshold = 512
        self.acq_level = 682
        self.monitor = 0x0004
        self.acq_timeout = 0
        self.hold = 256
        self.save_interval = 1024
        self.starve = 8
        self.delay = [0] * BRANCHES
        self.events_starved = [0] * BRANCHES
        self.events_overflow = [0] * BRANCHES
        self.tap_select = 0
        self.tap_load_i = 0
        self.tap_load_q = 0
        self.captured_i = 0
        self.captured_q = 0
        self.load_pending = None
        self.restore_command = False

        self.taps = [[(0, 0)] * TAPS for _ in range(BRANCHES)]
        self.taps[0][TAPS // 2] = (16384, 0)
        self.snapshots = [[[(0, 0)] * TAPS for _ in range(SNAP_ENTRIES)] for _ in range(BRANCHES)]
        self.snap_newest = 0
        self.snap_valid = 0

        self.state = ACQUIRE
        self.avg = 1 << 23
        self.acq_count = 0
        self.hold_count = 0
        self.save_count = 0
        self.integ_c = 0
        self.phase = 0
        self.integ_t = 0
        self.steer = 0
        self.previous = None
        self.restore_for = {}

        self.branch_state = [OFF] * BRANCHES
        self.lines = [[(0, 0)] * LINE for _ in range(BRANCHES)]
        self.head = [0] * BRANCHES
        self.read_pointer = [0] * BRANCHES
        self.read_front = [0] * BRANCHES
        self.released = [0] * BRANCHES
        self.silence = [0] * BRANCHES
        self.previous_visible = [0] * BRANCHES
        self.previous_drop = [0] * BRANCHES
        self.restarted = [False] * BRANCHES
        self.copolar_values = [[], []]
        self.copolar_visible_at = [[], []]
        self.copolar_drops = [0, 0]
        self.copolar_captured = [None, None]
        self.copolar_held = [[], []]
        self.last_start = None
        self.trim_next = False
        self.backlog = False
        self.capacity_seen = [False] * BRANCHES
        self.full_last = [False] * BRANCHES
        self.waited = [False] * BRANCHES
        self.symbol_count = 0
        self.frames = []
        self.schedule = {}
        self.soft_data = 0

        self.input_queue = []
        self.output_queue = []
        self.generator = []
        self.parser = HUNT
        self.escape = False
        self.packet_op = 0
        self.packet_length = 0
        self.packet_address = 0
        self.packet_count = 0
        self.status_due = True

    # clk_xpol side
    def released_at(self, branch, time):
        history = self.released_history[branch - 2]
        cycle = math.ceil(time / self.core_period) - 1
        if cycle < 0 or cycle >= len(history):
            return 0
        return history[cycle]

    def advance_xpol(self, until):
        while True:
            edge = self.next_xpol_edge
            time = self.xpol_offset + edge * self.xpol_period
            if time >= until or edge > len(self.xpol_inputs):
                return
            ended = edge - 1
            if self.writer_reset[ended]:
                for writer in self.writers:
                    writer.reset()
            else:
                entry = self.xpol_inputs[ended]
                for index, writer in enumerate(self.writers):
                    branch = index + 2
                    # samples that meet a full buffer wait in the holding queue, oldest first
                    queue = writer.held + ([writer.captured] if writer.captured is not None else [])
                    if queue:
                        synced = self.released_at(branch, self.xpol_offset + (edge - 2) * self.xpol_period)
                        if len(writer.values) - synced >= 256:
                            writer.wait_times.append(time)
                            if len(queue) > XPOL_HOLD:
                                writer.drop_times.append(time)
                                queue = queue[:XPOL_HOLD]
                        else:
                            writer.values.append(queue.pop(0))
                            writer.write_times.append(time)
                            self.xpol_writes.add(time)
                        writer.held = queue
                        writer.captured = None
                    valid, data = entry[1 + 2 * index], entry[2 + 2 * index]
                    if valid and self.running[ended]:
                        writer.captured = unpack_sample(data)
            self.next_xpol_edge += 1

    # buffer views in the core
    def visible(self, branch, t):
        if branch < 2:
            return bisect.bisect_right(self.copolar_visible_at[branch], t)
        writer = self.writers[branch - 2]
        return bisect.bisect_left(writer.write_times, (t - 2) * self.core_period)

    def drop_seen(self, branch, t):
        if branch < 2:
            return self.copolar_drops[branch] & 0xFF
        writer = self.writers[branch - 2]
        return bisect.bisect_left(writer.drop_times, (t - 2) * self.core_period) & 0xFF

    def sample(self, branch, index):
        if branch < 2:
            return self.copolar_values[branch][index]
        return self.writers[branch - 2].values[index]

    # registers
    def status_word(self):
        run = sum(1 << b for b in range(BRANCHES) if self.branch_state[b] == RUN)
        fill = sum(1 << b for b in range(BRANCHES) if self.branch_state[b] == FILL)
        pending = 1 if self.load_pending is not None else 0
        return self.state | (run << 2) | (fill << 6) | (pending << 10)

    def read_register(self, address):
        t = self.cycle
        if address == 0x00:
            return 0xD3A0
        if address == 0x01:
            return 0x0100 | TAPS
        if address == 0x02:
            return self.status_word()
        if address == 0x03:
            return self.symbol_count & 0xFFFF
        if address == 0x04:
            return self.ctrl_enable | (self.order << 5) | (self.adapt << 8)
        if address == 0x05:
            return self.mu
        if address == 0x06:
            return self.carrier_gain
        if address == 0x07:
            return self.timing_gain
        if address == 0x08:
            return self.lock_threshold
        if address == 0x09:
            return self.fade_threshold
        if address == 0x0A:
            return self.monitor
        if address == 0x0B:
            return self.acq_timeout
        if address == 0x0C:
            return self.hold
        if address == 0x0D:
            return self.save_interval
        if address == 0x0E:
            return self.starve
        if address == 0x0F:
            return self.acq_level
        if 0x10 <= address <= 0x13:
            return self.delay[address - 0x10]
        if 0x14 <= address <= 0x17:
            return self.drop_seen(address - 0x14, t)
        if 0x18 <= address <= 0x1B:
            b = address - 0x18
            return self.events_starved[b] | (self.events_overflow[b] << 8)
        if address == 0x1C:
            return min(self.avg, 0xFFFF)
        if address == 0x1D:
            return (self.integ_c >> 16) & 0xFFFF
        if address == 0x1E:
            return (self.integ_t >> 16) & 0xFFFF
        if address == 0x1F:
            return self.snap_newest | (self.snap_valid << 4)
        if address == 0x20:
            return self.tap_select
        if address == 0x21:
            return self.captured_i & 0xFFFF
        if address == 0x22:
            return self.captured_q & 0xFFFF
        if address == 0x23:
            return 1 if self.load_pending is not None else 0
        return 0

    def apply_write(self, address, value):
        if address == 0x04:
            self.ctrl_enable = value & 0xF
            if value & 0x10:
                self.restore_command = True
            self.order = min(max((value >> 5) & 7, 1), 5)
            self.adapt = (value >> 8) & 1
        elif address == 0x05:
            self.mu = value & 0x1F
        elif address == 0x06:
            self.carrier_gain = value & 0x1F1F
        elif address == 0x07:
            self.timing_gain = value & 0x1F1F
        elif address == 0x08:
            self.lock_threshold = value
        elif address == 0x09:
            self.fade_threshold = value
        elif address == 0x0A:
            centre = min((value >> 8) & 0xF, 8)
            self.monitor = (value & 0xFF) | (centre << 8)
        elif address == 0x0B:
            self.acq_timeout = value
        elif address == 0x0C:
            self.hold = value
        elif address == 0x0D:
            self.save_interval = value
        elif address == 0x0E:
            self.starve = value & 0xFF
        elif address == 0x0F:
            self.acq_level = value & 0x3FF
        elif 0x10 <= address <= 0x13:
            self.delay[address - 0x10] = min(value & 0x1FF, 256)
        elif 0x18 <= address <= 0x1B:
            self.events_starved[address - 0x18] = 0
            self.events_overflow[address - 0x18] = 0
        elif address == 0x1D:
            self.integ_c = signed(value, 16) << 16
        elif address == 0x1E:
            self.integ_t = signed(value, 16) << 16
        elif address == 0x20:
            self.tap_select = value & 0x3F
            self.captured_i = 0
            self.captured_q = 0
        elif address == 0x21:
            self.tap_load_i = signed(value, 16)
        elif address == 0x22:
            self.tap_load_q = signed(value, 16)
        elif address == 0x23:
            self.load_pending = (self.tap_select & 3, self.tap_select >> 2, self.tap_load_i, self.tap_load_q)

    # configuration port, steps 1 to 4
    def configuration_port(self, writes):
        if self.status_due:
            self.status_due = False
            self.generator = [('word', SYNC), ('word', header_word(3, 3)), ('word', 0x8000)]
            self.generator += [('read', a) for a in range(4)]

        if not self.generator and self.input_queue:
            word = self.input_queue.pop(0)
            self.parse(word, writes)

        if self.generator and len(self.output_queue) < 32:
            kind, value = self.generator[0]
            if kind == 'read':
                self.log.append((self.cycle, 'read', value))
                value = self.read_register(value)
                if value in (SYNC, ESC):
                    self.generator[0] = ('word', value ^ 0x0100)
                    value = ESC
                else:
                    self.generator.pop(0)
            else:
                self.generator.pop(0)
            self.output_queue.append(value)
            self.max_output_queue = max(self.max_output_queue, len(self.output_queue))

    def parse(self, word, writes):
        if word == SYNC:
            self.parser = HEADER
            self.escape = False
            return
        if self.parser == HUNT:
            return
        if word == ESC and not self.escape:
            self.escape = True
            return
        if self.escape:
            word ^= 0x0100
            self.escape = False
        if self.parser == HEADER:
            op = (word >> 10) & 3
            length = (word >> 7) & 7
            if word >> 12 != 0xA or op > 1 or (word & 0x7F) != (0x7F ^ ((op << 3) | length)):
                self.parser = HUNT
                return
            self.packet_op = op
            self.packet_length = length
            self.parser = ADDRESS
        elif self.parser == ADDRESS:
            if word >> 8:
                self.parser = HUNT
                return
            self.packet_address = word
            if self.packet_op == 1:
                self.generator = [('word', header_word(3, self.packet_length)), ('word', word)]
                self.generator += [('read', (word + i) & 0xFF) for i in range(self.packet_length + 1)]
                self.parser = HEADER
            else:
                self.packet_count = 0
                self.parser = DATA
        elif self.parser == DATA:
            writes.append(((self.packet_address + self.packet_count) & 0xFF, word))
            self.processed.append((self.cycle, (self.packet_address + self.packet_count) & 0xFF))
            self.packet_count += 1
            if self.packet_count == self.packet_length + 1:
                self.generator = [('word', header_word(2, self.packet_length)), ('word', self.packet_address)]
                self.parser = HEADER

    # one clk_core cycle
    def step(self):
        t = self.cycle
        self.advance_xpol(t * self.core_period)
        entry = self.core_inputs[t]
        _, cp_main_valid, cp_main_data, cp_div_valid, cp_div_data, cfg_out_ready = entry

        if self.core_reset[t]:
            self.reset_core()
            for index in range(2):
                self.released_history[index].append(0)
            self.offer_request(t, accept=False)
            self.cycle += 1
            return

        # outputs of this cycle
        for frame in self.frames:
            if frame.start + 29 == t:
                z_i, z_q = frame.z
                self.soft_data = ((z_i & 0xFFF) << 12) | (z_q & 0xFFF)
                self.symbols.append((t, self.soft_data, self.steer))
        taken = bool(self.output_queue) and bool(cfg_out_ready)
        accepted = self.offer_request(t, accept=len(self.input_queue) <= 1)

        # configuration port
        writes = []
        self.configuration_port(writes)
        if taken:
            self.responses.append(self.output_queue.pop(0))
        if accepted is not None:
            self.input_queue.append(accepted)

        # alignment buffers and frame sequencer
        events = self.sequencer(t, writes)

        # data path
        self.writes = writes
        self.data_path(t)

        # register writes act at the end of the cycle
        for address, value in writes:
            self.apply_write(address, value)
        for b, kind in events:
            if kind == 'starve':
                self.events_starved[b] = min(self.events_starved[b] + 1, 255)
            else:
                self.events_overflow[b] = min(self.events_overflow[b] + 1, 255)

        # co-polar input registers
        for b, (valid, data) in enumerate(((cp_main_valid, cp_main_data), (cp_div_valid, cp_div_data))):
            self.copolar_captured[b] = unpack_sample(data) if valid else None

        self.cycle += 1

    def offer_request(self, t, accept):
        if self.request_index >= len(self.requests):
            return None
        earliest, word = self.requests[self.request_index]
        if t < max(earliest, self.request_offer):
            return None
        if not accept:
            return None
        self.request_index += 1
        self.request_offer = t + 1
        self.accepted.append((t, word))
        return word

    def sequencer(self, t, writes):
        events = []
        counts = [0] * BRANCHES
        visible = [0] * BRANCHES
        for b in range(BRANCHES):
            visible[b] = self.visible(b, t)

        drops = [self.drop_seen(b, t) for b in range(BRANCHES)]
        for b in (2, 3):
            self.released_history[b - 2].append(self.released[b])

        # silence, which a full branch does not gather, since its samples may wait to be written
        for b in range(BRANCHES):
            if self.restarted[b] or visible[b] > self.previous_visible[b]:
                self.silence[b] = 0
            elif self.full_last[b]:
                self.silence[b] = 1
            else:
                self.silence[b] = min(self.silence[b] + 1, 4095)
            self.restarted[b] = False
        start_head = list(self.head)
        start_state = list(self.branch_state)
        for b in range(BRANCHES):
            counts[b] = visible[b] - self.head[b]

        # restarts
        delay_written = set()
        enable_rise = set()
        for address, value in writes:
            if 0x10 <= address <= 0x13:
                delay_written.add(address - 0x10)
            elif address == 0x04:
                for b in range(BRANCHES):
                    if (value >> b) & 1 and not (self.ctrl_enable >> b) & 1:
                        enable_rise.add(b)
        # The running branches hold a backlog from a starvation up to the cycle after a frame start
        # that leaves RUN empty or some branch in it with slack below 2. In the cycle after a frame
        # start that leaves a FILL or RUN branch at the capacity while they hold it, or a FILL branch
        # at the capacity for the second frame start in a row, the running branches discard a
        # sample, and again in the next cycle. The test takes the count of the frame start, and the
        # running slack as the previous cycle left it, before the arrivals and restarts of this one.
        xoff = self.xpol_seen[t]
        enabled = [b for b in range(BRANCHES) if (self.ctrl_enable >> b) & 1 and not (b >= 2 and xoff)]
        trim = self.trim_next
        self.trim_next = False
        backlog = self.backlog
        if self.last_start is not None and t - self.last_start == 1:
            run = [b for b in enabled if self.branch_state[b] == RUN]
            left = [self.previous_visible[b] - self.head[b] for b in range(BRANCHES)]
            full = [b for b in enabled if self.branch_state[b] in (FILL, RUN) and self.capacity_seen[b]]
            waiting = [b for b in full if self.branch_state[b] == FILL]
            again = [b for b in waiting if self.waited[b]]
            if run and all(left[b] - self.delay[b] >= 2 for b in run):
                if (self.backlog and full) or again:
                    trim = True
                    self.trim_next = True
            else:
                backlog = False
            self.waited = [b in waiting for b in range(BRANCHES)]

        any_full = any(self.branch_state[b] == RUN and counts[b] >= 258 for b in range(BRANCHES))
        starve_limit = 16 * self.starve
        restart = [False] * BRANCHES
        for b in range(BRANCHES):
            slack = counts[b] - self.delay[b]
            if b in delay_written or b in enable_rise:
                restart[b] = True
            if drops[b] != self.previous_drop[b]:
                restart[b] = True
                events.append((b, 'overflow'))
                self.log.append((t, 'overflow', b))
            if self.branch_state[b] == RUN:
                silent = self.silence[b]
                if silent >= SILENCE and ((self.starve and silent >= starve_limit) or (any_full and slack < 2)):
                    restart[b] = True
                    backlog = True
                    events.append((b, 'starve'))
                    self.log.append((t, 'starve', b))
        self.backlog = backlog
        self.previous_drop = drops
        self.previous_visible = visible
        self.capacity_seen = [counts[b] >= CAPACITY and not restart[b] and b in enabled for b in range(BRANCHES)]
        self.full_last = [counts[b] >= CAPACITY for b in range(BRANCHES)]

        for b in range(BRANCHES):
            off = not (self.ctrl_enable >> b) & 1 or (b >= 2 and xoff)
            if off or restart[b]:
                self.waited[b] = False
            if off:
                self.branch_state[b] = OFF
                self.head[b] = visible[b]
                if restart[b]:
                    self.restarted[b] = True
                continue
            if self.branch_state[b] == OFF:
                self.branch_state[b] = FILL
            if restart[b]:
                self.branch_state[b] = FILL
                self.head[b] = visible[b]
                self.restarted[b] = True

        # frame start
        running = [b for b in range(BRANCHES) if self.branch_state[b] == RUN and not restart[b]]
        filling = [b for b in range(BRANCHES) if self.branch_state[b] == FILL and not restart[b]]
        slack = [visible[b] - self.head[b] - self.delay[b] for b in range(BRANCHES)]
        start = False
        if self.last_start is None or t - self.last_start >= 16:
            if running:
                if all(slack[b] >= 2 for b in running):
                    start = True
                    reference = min(slack[b] for b in running)
            else:
                ready = [slack[b] for b in filling if slack[b] >= 2]
                if ready:
                    start = True
                    reference = min(ready)
        present = [False] * BRANCHES
        if start:
            for b in filling:
                if slack[b] >= reference:
                    self.head[b] += slack[b] - reference
                    self.branch_state[b] = RUN
                    self.log.append((t, 'join', b, slack[b] - reference))
            present = [self.branch_state[b] == RUN for b in range(BRANCHES)]
            for b in range(BRANCHES):
                if present[b]:
                    older = self.sample(b, self.head[b])
                    newer = self.sample(b, self.head[b] + 1)
                    self.head[b] += 2
                else:
                    older = newer = (0, 0)
                self.lines[b] = [newer, older] + self.lines[b][:-2]
            self.start_frame(t, present)

        if trim:
            for b in running:
                self.head[b] += 1
                self.log.append((t, 'trim', b))

        # a cross-polar FILL branch whose count passes the capacity discards its oldest sample unless it joined
        for b in filling:
            if b >= 2 and not present[b] and counts[b] >= LIMIT:
                self.head[b] += 1
                self.log.append((t, 'shed', b))

        # Co-polar writes at the end of this cycle. A sample is written when the count, taken
        # before the restarts, joins and takes of the cycle, is below the limit or the branch
        # fills, and the read side has fetched the word that it overwrites. Until then it waits
        # in the holding queue, and a sample captured while the queue is full is dropped.
        for b in range(2):
            captured = self.copolar_captured[b]
            queue = self.copolar_held[b] + ([captured] if captured is not None else [])
            if not queue:
                continue
            fill = start_state[b] == FILL and (self.ctrl_enable >> b) & 1
            keep = counts[b] < LIMIT or fill
            free = len(self.copolar_values[b]) - self.read_front[b] < 256
            if not (keep and free):
                self.log.append((t, 'wait', b))
                if len(queue) > COPOLAR_HOLD:
                    self.copolar_drops[b] += 1
                    self.log.append((t, 'drop', b))
                    queue.pop()
                self.copolar_held[b] = queue
                continue
            self.copolar_values[b].append(queue.pop(0))
            self.copolar_visible_at[b].append(t + 1)
            # a co-polar FILL branch discards its oldest sample as it writes one at the capacity
            if b in filling and not present[b] and counts[b] >= CAPACITY:
                self.head[b] += 1
                self.log.append((t, 'shed', b))
            self.copolar_held[b] = queue

        # Sram read pointers. A discard can move the read pointer by many words, so the
        # pointer that the cross-polar write side sees is released one word per cycle behind
        # it. The co-polar write side compares with the pointer before a jump of this cycle.
        for b in range(BRANCHES):
            pointer = self.read_pointer[b]
            if b >= 2 and self.released[b] < pointer:
                self.released[b] += 1
            if pointer - start_head[b] < 4 and pointer < visible[b]:
                pointer += 1
            self.read_front[b] = pointer
            self.read_pointer[b] = max(pointer, self.head[b])
        return events

    def start_frame(self, t, present):
        frame = Frame(self.symbol_count, t, present, [list(line) for line in self.lines])
        self.history.append(frame)
        self.symbol_count += 1
        self.last_start = t
        self.frames.append(frame)
        schedule = self.schedule
        for k in range(16):
            schedule.setdefault(t + 6 + k, []).append((0, 'mac', frame, k))
            schedule.setdefault(t + 35 + k, []).append((6, 'window', frame, k))
        schedule.setdefault(t + 26, []).append((1, 'c0', frame, 0))
        schedule.setdefault(t + 30, []).append((2, 'monitor', frame, 0))
        schedule.setdefault(t + 31, []).append((3, 'carrier', frame, 0))
        schedule.setdefault(t + 32, []).append((4, 'phase', frame, 0))
        schedule.setdefault(t + 37, []).append((5, 'timing', frame, 0))

    def data_path(self, t):
        work = self.schedule.pop(t, None)
        if work is None:
            return
        work.sort(key=lambda item: item[0])
        for _, kind, frame, k in work:
            getattr(self, 'do_' + kind)(frame, k, t)

    def do_mac(self, frame, k, t):
        b = k // 4
        for j in range(TILES):
            p = 4 * j + (k % 4)
            frame.taps_read[b][p] = self.taps[b][p]

    def do_c0(self, frame, k, t):
        acc_i = 0
        acc_q = 0
        for b in range(BRANCHES):
            if not frame.present[b]:
                continue
            for p in range(TAPS):
                w_i, w_q = frame.taps_read[b][p]
                x_i, x_q = frame.line[b][p]
                acc_i += w_i * x_i - w_q * x_q
                acc_q += w_i * x_q + w_q * x_i
        y_i = sat(rnd(acc_i, 13), 12)
        y_q = sat(rnd(acc_q, 13), 12)
        frame.y = (y_i, y_q)

        index = (self.phase >> 22) & 0x3FF
        c = COSINE[index]
        s = SINE[index]
        frame.cosine = c
        frame.sine = s
        z_i = sat(rnd(y_i * c + y_q * s, 11), 12)
        z_q = sat(rnd(y_q * c - y_i * s, 11), 12)
        frame.z = (z_i, z_q)

        frame.state = self.state
        monitor = self.monitor
        frame.config = {
            'order': self.order,
            'adapt': self.adapt,
            'mu': self.mu if self.mu else 1,
            'kp': self.carrier_gain & 0x1F,
            'ki': (self.carrier_gain >> 8) & 0x1F,
            'tp': self.timing_gain & 0x1F,
            'ti': (self.timing_gain >> 8) & 0x1F,
            'avg': monitor & 0xF,
            'age': (monitor >> 4) & 0xF,
            'centre': (monitor >> 8) & 0xF,
            'lock': self.lock_threshold,
            'fade': self.fade_threshold,
            'timeout': self.acq_timeout,
            'hold': self.hold if self.hold else 1,
            'interval': self.save_interval if self.save_interval else 1,
            'acq_level': self.acq_level,
        }
        order = self.order
        if frame.state == ACQUIRE:
            d_i, e_i = reduced_axis(z_i, frame.config['acq_level'])
            d_q, e_q = reduced_axis(z_q, frame.config['acq_level'])
        else:
            d_i, e_i = slice_axis(z_i, order)
            d_q, e_q = slice_axis(z_q, order)
        frame.decision = (d_i, d_q)
        frame.error = (e_i, e_q)
        _, m_i = slice_axis(z_i, order)
        _, m_q = slice_axis(z_q, order)
        frame.monitor_error = (m_i, m_q)
        frame.rotated = (sat(rnd(e_i * c - e_q * s, 11), 12), sat(rnd(e_q * c + e_i * s, 11), 12))
        frame.pd = z_q * d_i - z_i * d_q

    def do_monitor(self, frame, k, t):
        config = frame.config
        state = frame.state
        if state == TRACK:
            self.save_count = min(self.save_count + 1, 0xFFFF)
            if self.save_count >= config['interval']:
                self.save_count = 0
                if self.snap_valid == 0:
                    self.snap_newest = 0
                else:
                    self.snap_newest = (self.snap_newest + 1) % SNAP_ENTRIES
                self.snap_valid = min(self.snap_valid + 1, SNAP_ENTRIES)
                frame.save_entry = self.snap_newest
        else:
            self.save_count = 0

        m_i, m_q = frame.monitor_error
        power = m_i * m_i + m_q * m_q
        self.avg = self.avg + ((power - self.avg) >> config['avg'])
        level = min(self.avg, 0xFFFF)

        new_state = state
        entry = False
        if self.restore_command:
            self.restore_command = False
            new_state = FADE
            entry = True
        elif state == ACQUIRE:
            if level < config['lock']:
                new_state = TRACK
            else:
                self.acq_count = min(self.acq_count + 1, 0xFFFF)
                if config['timeout'] and self.acq_count >= config['timeout']:
                    new_state = FADE
                    entry = True
        elif state == TRACK:
            if level > config['fade']:
                new_state = FADE
                entry = True
        else:
            self.hold_count = min(self.hold_count + 1, 0xFFFF)
            if self.hold_count >= config['hold']:
                new_state = ACQUIRE

        if entry:
            self.hold_count = 0
            age = config['age']
            if self.snap_valid > age:
                self.restore_for[frame.index + 1] = (self.snap_newest - age) % SNAP_ENTRIES
            elif self.snap_valid > 0:
                self.restore_for[frame.index + 1] = (self.snap_newest - self.snap_valid + 1) % SNAP_ENTRIES
            if frame.index + 1 in self.restore_for:
                self.log.append((t, 'restore', self.restore_for[frame.index + 1], self.snap_newest, self.snap_valid))
        elif new_state == ACQUIRE and state != ACQUIRE:
            self.acq_count = 0
            self.avg = 1 << 23
        if new_state != state or entry:
            self.log.append((t, 'state', new_state, frame.index, level))
        self.state = new_state

    def do_carrier(self, frame, k, t):
        config = frame.config
        if frame.state == FADE:
            frame.phase_extra = 0
            return
        scaled = frame.pd * 4096
        self.integ_c = sat(self.integ_c + (scaled >> config['ki']), 32)
        frame.phase_extra = scaled >> config['kp']

    def do_phase(self, frame, k, t):
        self.phase = (self.phase + self.integ_c + frame.phase_extra) & 0xFFFFFFFF

    def do_timing(self, frame, k, t):
        config = frame.config
        previous = self.previous
        z_i, z_q = frame.z
        d_i, d_q = frame.decision
        if previous is None:
            pz_i = pz_q = pd_i = pd_q = 0
        else:
            pz_i, pz_q = previous.z
            pd_i, pd_q = previous.decision
        ted = (z_i * pd_i + z_q * pd_q) - (pz_i * d_i + pz_q * d_q)
        if frame.state == FADE:
            control = self.integ_t
        else:
            centre = 0
            if previous is not None:
                for k in range(1, TAPS // 2):
                    for p, sign in ((TAPS // 2 - k, 1), (TAPS // 2 + k, -1)):
                        w_i, w_q = previous.window[0][p]
                        centre += sign * (abs(w_i) + abs(w_q))
            cterm = centre << (config['centre'] - 1) if config['centre'] else 0
            self.integ_t = sat(self.integ_t + (ted >> config['ti']) + cterm, 32)
            control = sat(self.integ_t + (ted >> config['tp']), 32)
        # a TIMING_INTEG write in this cycle wins, and the control word is formed from it
        for address, value in self.writes:
            if address == 0x1E:
                written = signed(value, 16) << 16
                control = written if frame.state == FADE else sat(written + (ted >> config['tp']), 32)
        self.steer = (control >> 16) & 0xFFFF
        self.previous = frame

    def do_window(self, frame, k, t):
        b = k // 4
        config = frame.config
        restore = self.restore_for.get(frame.index)
        allowed = frame.present[b] and config['adapt'] and frame.state != FADE
        g_i, g_q = frame.rotated
        mu = config['mu']
        for j in range(TILES):
            p = 4 * j + (k % 4)
            pending = self.load_pending
            if pending is not None and pending[0] == b and pending[1] == p:
                value = (pending[2], pending[3])
                self.load_pending = None
            elif restore is not None:
                value = self.snapshots[b][restore][p]
            elif allowed:
                x_i, x_q = frame.line[b][p]
                u_i = g_i * x_i + g_q * x_q
                u_q = g_q * x_i - g_i * x_q
                w_i, w_q = self.taps[b][p]
                value = (sat(w_i - rnd(u_i, mu), 16), sat(w_q - rnd(u_q, mu), 16))
            else:
                value = self.taps[b][p]
            self.taps[b][p] = value
            frame.window[b][p] = value
            if frame.save_entry is not None:
                self.snapshots[b][frame.save_entry][p] = value
            if self.tap_select == (b | (p << 2)):
                self.captured_i, self.captured_q = value
        # a load beyond the last tap writes nothing and is dropped at its slot
        pending = self.load_pending
        if pending is not None and pending[0] == b and pending[1] >= TAPS and pending[1] % 4 == k % 4:
            self.load_pending = None
        if k == 15:
            self.restore_for.pop(frame.index, None)
            self.frames.remove(frame)

    def run(self, cycles=None):
        total = len(self.core_inputs) if cycles is None else cycles
        while self.cycle < total:
            self.step()
        return self.symbols, self.responses
