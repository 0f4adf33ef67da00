import math

import numpy as np

from demod_model import SYNC, ESC, header_word

CORE_PERIOD = 7518


def qam_levels(rng, order, count):
    levels = 1 << order
    i = 2 * rng.integers(0, levels, count) + 1 - levels
    q = 2 * rng.integers(0, levels, count) + 1 - levels
    return i + 1j * q


def half_symbol_pulse():
    # interpolating pulse at T/2 spacing, its mid-symbol samples never exceed
    # the largest symbol level
    return {0: 1.0, 1: 0.5, -1: 0.5, 3: -0.05, -3: -0.05}


class Link:
    """Received T/2 samples of both polarizations on the four branches.

    Sample index 2i is the on-time sample of symbol i. Every branch gets its
    own short multipath channel, a leak of the other polarization, noise, a
    common carrier rotation and a common fade profile."""

    def __init__(self, seed, order, symbols, channels, leaks, noise=1.0, offset=0.0, phase=0.0,
                 fades=(), orders=None, first=-400, amplitude=1.0, bursts=(), steps=()):
        self.rng = np.random.default_rng(seed)
        self.order = order
        self.first = first
        count = symbols - first
        if orders is None:
            main = qam_levels(self.rng, order, count).astype(complex)
            scale = np.full(count, float(1 << (9 - order)))
        else:
            main = np.zeros(count, complex)
            scale = np.zeros(count)
            for start, stop, bits in orders:
                lo = max(start - first, 0)
                hi = min(stop - first, count)
                main[lo:hi] = qam_levels(self.rng, bits, hi - lo)
                scale[lo:hi] = 1 << (9 - bits)
        other = qam_levels(self.rng, order, count).astype(complex)
        self.symbols_h = main
        up_h = np.zeros(2 * count, complex)
        up_v = np.zeros(2 * count, complex)
        up_h[0::2] = main * scale
        up_v[0::2] = other * float(1 << (9 - order))

        pulse = half_symbol_pulse()
        length = 2 * count
        index = np.arange(length)
        angle = offset * (index / 2 + first) + phase
        for symbol, jump in steps:
            angle[index >= 2 * (symbol - first)] += jump
        sigma = np.full(length, float(noise))
        for start, stop, level in bursts:
            sigma[max(2 * (start - first), 0):max(2 * (stop - first), 0)] = level
        rotation = np.exp(1j * angle)
        gain = np.ones(length)
        for start, stop, depth in fades:
            lo = max(2 * (start - first), 0)
            hi = min(2 * (stop - first), length)
            ramp = min(64, (hi - lo) // 4)
            profile = np.full(hi - lo, depth)
            if ramp > 0:
                profile[:ramp] = np.linspace(1.0, depth, ramp)
                profile[-ramp:] = np.linspace(depth, 1.0, ramp)
            gain[lo:hi] = profile
        self.streams = []
        for b in range(4):
            total = np.zeros(length, complex)
            for source, response in ((up_h, channels[b]), (up_v, leaks[b])):
                combined = {}
                for delay, value in response.items():
                    for shift, weight in pulse.items():
                        combined[delay + shift] = combined.get(delay + shift, 0) + value * weight
                for delay, value in combined.items():
                    total += value * np.roll(source, delay)
            total = total * rotation * gain * amplitude
            total += sigma * (self.rng.standard_normal(length) + 1j * self.rng.standard_normal(length))
            i = np.clip(np.round(total.real), -512, 511).astype(int)
            q = np.clip(np.round(total.imag), -512, 511).astype(int)
            self.streams.append((i, q))

    def sample(self, branch, index):
        position = index - 2 * self.first
        i, q = self.streams[branch]
        if position < 0 or position >= len(i):
            return 0
        return ((int(i[position]) & 0x3FF) << 10) | (int(q[position]) & 0x3FF)

    def symbol(self, index):
        return self.symbols_h[index - self.first]


def raised_cosine(time, rolloff):
    time = np.asarray(time, float)
    edge = np.isclose(np.abs(2 * rolloff * time), 1.0)
    inner = np.where(edge, 0.0, time)
    value = np.sinc(inner) * np.cos(np.pi * rolloff * inner) / (1 - (2 * rolloff * inner) ** 2)
    return np.where(edge, np.pi / 4 * np.sinc(1 / (2 * rolloff)), value)


class PulseLink:
    """4-point symbols on branch 0 through a raised-cosine pulse, sampled at T/2.

    Sample 2i + h is taken at i + h/2 + tau symbols, with tau (positive when
    late) from the last entry of offsets that starts at or before symbol i."""

    def __init__(self, seed, symbols, offsets, level=256, rolloff=0.5, span=8):
        rng = np.random.default_rng(seed)
        data = level * ((2 * rng.integers(0, 2, symbols) - 1) + 1j * (2 * rng.integers(0, 2, symbols) - 1))
        values = np.zeros(2 * symbols, complex)
        for index in range(2 * symbols):
            tau = [value for start, value in offsets if start <= index // 2][-1]
            time = index / 2 + tau
            near = np.arange(max(0, math.floor(time) - span), min(symbols, math.floor(time) + span + 1))
            values[index] = np.sum(data[near] * raised_cosine(time - near, rolloff))
        self.i = np.clip(np.round(values.real), -512, 511).astype(int)
        self.q = np.clip(np.round(values.imag), -512, 511).astype(int)

    def sample(self, branch, index):
        if branch or index < 0 or index >= len(self.i):
            return 0
        return ((int(self.i[index]) & 0x3FF) << 10) | (int(self.q[index]) & 0x3FF)


def xpol_cycle_for(visible, core_period, xpol_period, xpol_offset):
    """Latest clk_xpol cycle whose sample is visible in the core by cycle visible."""
    # visible(j) = floor((offset + (j + 2) * period) / core_period) + 3
    j = math.floor(((visible - 2) * core_period - xpol_offset) / xpol_period) - 2
    while math.floor((xpol_offset + (j + 3) * xpol_period) / core_period) + 3 <= visible:
        j += 1
    while math.floor((xpol_offset + (j + 2) * xpol_period) / core_period) + 3 > visible:
        j -= 1
    return j


def xpol_visible(j, core_period, xpol_period, xpol_offset):
    return math.floor((xpol_offset + (j + 2) * xpol_period) / core_period) + 3


class Stimulus:

    def __init__(self, core_cycles, core_period=CORE_PERIOD, xpol_period=CORE_PERIOD, xpol_offset=3000):
        self.core_cycles = core_cycles
        self.core_period = core_period
        self.xpol_period = xpol_period
        self.xpol_offset = xpol_offset
        end = core_cycles * core_period
        self.xpol_cycles = max(1, math.ceil((end - xpol_offset) / xpol_period))
        self.core_reset = [1] * core_cycles
        self.core_reset[0] = 0
        self.xpol_reset = [1] * self.xpol_cycles
        self.xpol_reset[0] = 0
        self.ready = [1] * core_cycles
        self.cp = [[None] * core_cycles for _ in range(2)]
        self.xp = [[None] * self.xpol_cycles for _ in range(2)]
        self.requests = []

    def check_edges(self):
        def near_core(time):
            distance = time % self.core_period
            return min(distance, self.core_period - distance) < 200

        def near_xpol(time):
            distance = (time - self.xpol_offset) % self.xpol_period
            return min(distance, self.xpol_period - distance) < 200

        for j in range(self.xpol_cycles):
            if near_core(self.xpol_offset + j * self.xpol_period):
                raise ValueError('clk_xpol edge %d within 200 ps of a clk_core edge' % j)
        for j in range(1, self.xpol_cycles):
            if self.xpol_reset[j] != self.xpol_reset[j - 1]:
                if near_core(self.xpol_offset + j * self.xpol_period + 1000):
                    raise ValueError('rst_xpol_n changes close to a clk_core edge in cycle %d' % j)
        for t in range(1, self.core_cycles):
            if self.core_reset[t] != self.core_reset[t - 1]:
                if near_xpol(t * self.core_period + 1000):
                    raise ValueError('rst_core_n changes close to a clk_xpol edge in cycle %d' % t)

    # sample traffic
    def place(self, link, visible, latency, enabled=None):
        """Offer slot s of branch b so that it is visible in core cycle visible[s]."""
        for b in range(4):
            for s, when in enumerate(visible):
                if enabled is not None and not enabled(b, s, when):
                    continue
                lag = latency(b, s) if callable(latency) else latency[b]
                self.place_one(link, b, s, when, lag)

    def place_one(self, link, b, s, when, lag):
        # the newer sample of each frame pair is the on-time one
        word = link.sample(b, s - lag - 1)
        if b < 2:
            cycle = when - 2
            if 0 <= cycle < self.core_cycles:
                self.cp[b][cycle] = word
        else:
            j = xpol_cycle_for(when, self.core_period, self.xpol_period, self.xpol_offset)
            if 0 <= j < self.xpol_cycles:
                self.xp[b - 2][j] = word

    def core_inputs(self):
        rows = []
        for t in range(self.core_cycles):
            main = self.cp[0][t]
            div = self.cp[1][t]
            rows.append((self.core_reset[t], int(main is not None), main or 0,
                         int(div is not None), div or 0, self.ready[t]))
        return rows

    def xpol_inputs(self):
        rows = []
        for j in range(self.xpol_cycles):
            main = self.xp[0][j]
            div = self.xp[1][j]
            rows.append((self.xpol_reset[j], int(main is not None), main or 0,
                         int(div is not None), div or 0))
        return rows

    # configuration packets
    @staticmethod
    def escaped(words):
        out = []
        for word in words:
            if word in (SYNC, ESC):
                out += [ESC, word ^ 0x0100]
            else:
                out.append(word)
        return out

    def write(self, earliest, address, values):
        if isinstance(values, int):
            values = [values]
        words = [header_word(0, len(values) - 1), address] + self.escaped(values)
        self.raw(earliest, words)

    def read(self, earliest, address, length=1):
        self.raw(earliest, [header_word(1, length - 1), address])

    def sync(self, earliest):
        self.raw(earliest, [SYNC])

    def raw(self, earliest, words):
        for word in words:
            self.requests.append((earliest, word & 0xFFFF))


def regular_visible(start, count, spacing=8):
    return [start + spacing * s for s in range(count)]
