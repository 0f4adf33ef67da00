import cmath

from demod_model import SYNC, ESC, ACQUIRE, TRACK, FADE, TAPS, BRANCHES, FILL, RUN, Demodulator, header_word
from stimulus import Link, Stimulus, regular_visible, xpol_cycle_for

# four-branch hop: a clean main path, a dispersive diversity path and the
# partner polarization on the cross-polar pair
HOP = [
    {0: 1.0, 2: 0.006, -2: 0.005j},
    {0: 0.8 * cmath.exp(0.7j), 1: 0.08, 2: -0.05j, 5: 0.03},
    {0: 0.05, 1: 0.02j},
    {0: 0.04j},
]
LEAK_HOP = [
    {0: 0.006},
    {0: 0.03j},
    {0: 0.9, 2: 0.03},
    {0: 0.75 * cmath.exp(2.0j), 1: 0.05},
]

# the front end leaves 3 dB of headroom, so the main tap is loaded with 1/0.7
AMPLITUDE = 0.7
MAIN_TAP = round(16384 / AMPLITUDE)
CENTRE_TAP = (TAPS // 2) << 2

REGULAR = 0x01AF


def ctrl(enable=0xF, order=5, adapt=1, restore=0):
    return enable | (restore << 4) | (order << 5) | (adapt << 8)


def standard(cycles, **clock):
    stimulus = Stimulus(cycles, **clock)
    for t in range(4):
        stimulus.core_reset[t] = 0
    for j in range(4):
        stimulus.xpol_reset[j] = 0
    stimulus.sync(8)
    return stimulus


def hop_link(seed, symbols, order=5, offset=2e-4, phase=0.0, noise=1.5, **options):
    return Link(seed=seed, order=order, symbols=symbols, channels=HOP, leaks=LEAK_HOP, noise=noise,
                offset=offset, phase=phase, amplitude=AMPLITUDE, **options)


# the taps start from the channel estimate, so the level follows each symbol (AVG 0)
# and these cases lock on their first symbol
def initialize(stimulus, at, mu=12, carrier=0x0C06, timing=0x0C06, monitor=0x0000, lock=0xFFFF,
               fade=0xFFFF, control=REGULAR):
    stimulus.write(at, 0x04, [control, mu, carrier, timing, lock, fade, monitor])
    stimulus.write(at, 0x20, [CENTRE_TAP, MAIN_TAP, 0, 1])


def decode(responses):
    """Split the response stream into packets, dropping any cut by a SYNC."""
    packets = []
    current = None
    escape = False
    for word in responses:
        if word == SYNC and not escape:
            current = None
            continue
        if word == ESC and not escape:
            escape = True
            continue
        if escape:
            word ^= 0x0100
            escape = False
        if current is None:
            current = [word]
        else:
            current.append(word)
        op = (current[0] >> 10) & 3
        length = (current[0] >> 7) & 7
        count = 2 + (length + 1 if op == 3 else 0)
        if len(current) == count:
            packets.append((op, current[1], current[2:]))
            current = None
    return packets


def reads(model):
    return [(address, data) for op, address, data in decode(model.responses) if op == 3]


def read_of(model, address, which=0):
    found = [data for a, data in reads(model) if a == address]
    return found[which]


def states(model):
    return [(entry[0], entry[2], entry[3]) for entry in model.log if entry[1] == 'state']


def expect(condition, message):
    if not condition:
        raise AssertionError(message)


def workload():
    symbols = 2150
    stimulus = standard(symbols * 16 + 300)
    link = hop_link(11, symbols + 10)
    initialize(stimulus, 10, timing=0x0000, monitor=0x0100)
    stimulus.place(link, regular_visible(200, 2 * symbols), [0, 0, 0, 0])
    stimulus.link = link
    stimulus.read(20000, 0x02, 2)
    stimulus.read(stimulus.core_cycles - 150, 0x02, 2)
    stimulus.read(stimulus.core_cycles - 120, 0x1C, 4)

    def check(model):
        starts = [frame.start for frame in model.history]
        gaps = set(b - a for a, b in zip(starts, starts[1:]))
        expect(gaps == {16}, 'frame gaps %s' % gaps)
        expect(all(frame.present == [True] * 4 for frame in model.history), 'branch missing')
        expect(all(frame.state == TRACK for frame in model.history[2:]), 'left TRACK')
    return stimulus, True, check


def acquire():
    symbols = 1500

    def build(timeout_at, cleared_at=None):
        stimulus = standard(symbols * 16 + 400)
        # an interference burst keeps the 1024-point error power above the lock
        # threshold for the first 250 symbols
        link = hop_link(12, symbols + 10, offset=2e-5, phase=0.1, bursts=[(-400, 250, 7.0)])
        # at 1024 points the 4-point errors are about ten times the cell, so the taps and the
        # carrier loop run slowly in ACQUIRE and the lock level leaves room for their jitter;
        # the tracking gains are written once the state is seen in TRACK
        initialize(stimulus, 10, mu=18, carrier=0x120B, timing=0x0A03, monitor=0x0004, lock=320, fade=0x0FFF)
        stimulus.place(link, regular_visible(200, 2 * symbols), [0, 0, 0, 0])
        stimulus.link = link
        # The monitor uses the timeout as it stands at c0. A timeout written between c0
        # and the monitor step and cleared before the next c0 must not act, and neither
        # must one that is cleared in the cycle before c0.
        if timeout_at is not None:
            stimulus.write(timeout_at - 2, 0x0B, 1)
            stimulus.write(timeout_at + 3, 0x0B, 0)
            stimulus.read(timeout_at + 40, 0x0B, 1)
            stimulus.write(cleared_at - 12, 0x0B, 1)
            stimulus.write(cleared_at - 4, 0x0B, 0)
            stimulus.read(cleared_at + 40, 0x0B, 1)
        stimulus.read(3000, 0x02, 1)
        stimulus.read(3010, 0x1C, 1)
        stimulus.read(9000, 0x02, 1)
        stimulus.write(9100, 0x05, [12, 0x0C06])
        stimulus.read(stimulus.core_cycles - 150, 0x02, 2)
        stimulus.read(stimulus.core_cycles - 120, 0x1C, 2)
        return stimulus

    from generate import simulate
    model = simulate(build(None))
    c0 = model.history[120].start + 26
    cleared = model.history[140].start + 26
    stimulus = build(c0, cleared)

    def check(model):
        changes = states(model)
        expect(changes and changes[0][1] == TRACK, 'no lock %s' % changes)
        expect(len(changes) == 1, 'state changes %s' % changes)
        lock_symbol = changes[0][2]
        expect(lock_symbol > 250, 'locked during the burst')
        expect(read_of(model, 0x02, 0)[0] & 3 == ACQUIRE, 'STATUS before')
        expect(read_of(model, 0x02, 1)[0] & 3 == TRACK, 'STATUS after')
        timeouts = [cycle for cycle, address in model.processed if address == 0x0B]
        expect(timeouts[0] == c0 + 1 and timeouts[1] < c0 + 16, 'ACQ_TIMEOUT writes at %s' % timeouts)
        expect(cleared - 16 < timeouts[2] < cleared - 1 and timeouts[3] == cleared - 1,
               'ACQ_TIMEOUT clear at %s' % timeouts)
        expect(model.history[120].state == ACQUIRE and model.history[140].state == ACQUIRE,
               'not acquiring at the timeout writes')
        acquire.lock_symbol = lock_symbol
    return stimulus, False, check


def irregular_visible(rng, pairs, start):
    visible = []
    first = start
    for k in range(pairs):
        second = first + int(rng.integers(1, 9))
        visible += [first, second]
        if rng.random() < 0.5:
            first = first + int(rng.integers(16, 29))
        else:
            first = first + int(rng.integers(30, 48))
    return visible


def irregular():
    import numpy as np
    rng = np.random.default_rng(3)
    symbols = 1000
    visible = irregular_visible(rng, symbols, 200)
    stimulus = standard(visible[-1] + 100)
    link = hop_link(13, symbols + 20)
    latency = [4, 1, 3, 2]
    initialize(stimulus, 10, timing=0x0804, monitor=0x0300)
    stimulus.write(10, 0x10, [4 - lag for lag in latency])
    stimulus.place(link, visible, latency)
    stimulus.link = link
    stimulus.read(stimulus.core_cycles - 60, 0x02, 2)

    def check(model):
        starts = [frame.start for frame in model.history]
        gaps = [b - a for a, b in zip(starts, starts[1:])]
        short = sum(1 for gap in gaps if gap < 30)
        long = sum(1 for gap in gaps if gap >= 30)
        expect(short > 200 and long > 200, 'gaps %d %d' % (short, long))
        irregular.gaps = (short, long)
    return stimulus, False, check


def frame_waits(stimulus):
    """Cycles in which the frames wait on a short branch in RUN while a branch in FILL
    holds a pair, each with the short and the ready branches."""
    model = Demodulator(stimulus.core_period, stimulus.xpol_period, stimulus.xpol_offset,
                        stimulus.core_inputs(), stimulus.xpol_inputs(), stimulus.requests)
    waits = []
    for t in range(1, stimulus.core_cycles):
        model.run(t)
        if model.core_reset[t] or (model.last_start is not None and t - model.last_start < 16):
            continue
        slack = [model.visible(b, t) - model.head[b] - model.delay[b] for b in range(BRANCHES)]
        short = {b for b in range(BRANCHES) if model.branch_state[b] == RUN and slack[b] < 2}
        ready = {b for b in range(BRANCHES) if model.branch_state[b] == FILL and slack[b] >= 2}
        if short and ready:
            waits.append((t, short, ready))
    return waits


def orders():
    segment = 240
    sequence = [1, 2, 3, 4, 5]
    symbols = segment * len(sequence)
    pause = 100
    visible = []
    cycle = 200
    boundaries = []
    for s in range(2 * symbols + 8):
        # pause before the first frame whose centre symbol has the new order
        if s % (2 * segment) == 4 and s > 4:
            boundaries.append(visible[-1])
            cycle += pause
        visible.append(cycle)
        cycle += 8
    plan = [(segment * k, segment * (k + 1), bits) for k, bits in enumerate(sequence)]
    plan[0] = (-400, segment, sequence[0])
    link = hop_link(14, symbols + 20, orders=plan)

    # Each branch in turn is restarted while another holds back a few samples and
    # then delivers them in one burst. The restarted branch collects samples while the
    # frames wait, so it rejoins with an odd or an even discard, and the frames run
    # back to back on the backlog afterwards.
    pairs = ((0, 1), (0, 3), (1, 2), (1, 0), (3, 0), (3, 1), (2, 1), (2, 3), (3, 2), (2, 0))
    counts = (12, 13, 13, 12, 12, 13, 12, 13, 12, 13)
    held = [(branch, other, 40 + 40 * k + (k == 3), counts[k]) for k, (branch, other) in enumerate(pairs)]

    # A third branch is restarted by its delay write as well, in some rounds while the
    # frames wait on the short branch and the rejoining one already holds a pair, and in
    # others in the cycle of the frame start that the rejoining branch joins. Every
    # branch is written once while the frames wait.
    waiting = {3: 3, 5: 2, 7: 0, 8: 1}
    joining = {0: 3, 1: 1, 6: 1}

    def build(written):
        stimulus = standard(visible[-1] + 100)
        initialize(stimulus, 10, control=ctrl(order=sequence[0]), timing=0x0906)
        for boundary, bits in zip(boundaries, sequence[1:]):
            stimulus.write(boundary + 40, 0x04, ctrl(order=bits))
            stimulus.read(boundary + 60, 0x04, 1)
        skipped = set()
        for branch, other, first, count in held:
            last = first + count - 1
            for s in range(first, last + 1):
                skipped.add((other, s))
                stimulus.place_one(link, other, s, visible[last] - (last - s), 0)
        stimulus.place(link, visible, [0, 0, 0, 0], enabled=lambda b, s, when: (b, s) not in skipped)
        stimulus.link = link
        for branch, other, first, count in held:
            stimulus.write(visible[first] - 3, 0x10 + branch, 0)
        # a write is processed three cycles after its header is offered
        for k, cycle in written.items():
            stimulus.write(cycle - 3, 0x10 + {**waiting, **joining}[k], 0)
        stimulus.requests.sort(key=lambda request: request[0])
        return stimulus

    # the cycles are found round by round, since each write moves the rounds after it
    from generate import simulate
    written = {}
    for k in sorted(set(waiting) | set(joining)):
        branch, other, first, count = held[k]
        if k in joining:
            model = simulate(build(written))
            written[k] = min(entry[0] for entry in model.log
                             if entry[1] == 'join' and entry[2] == branch and entry[0] > visible[first])
        else:
            third = waiting[k]
            waits = [t for t, short, ready in frame_waits(build(written))
                     if visible[first] < t < visible[held[k + 1][2]] and short - {third} and ready - {third}]
            expect(waits, 'round %d never waits' % k)
            written[k] = waits[len(waits) // 2]
    stimulus = build(written)
    waits = frame_waits(stimulus)
    for k, third in waiting.items():
        expect([t for t, short, ready in waits if t == written[k] and short - {third} and ready - {third}],
               'round %d write not in a wait' % k)

    def check(model):
        joins = [entry for entry in model.log if entry[1] == 'join']
        discards = {}
        for entry in joins:
            discards.setdefault(entry[2], set()).add(entry[3] % 2)
        expect(all(discards.get(b) == {0, 1} for b in range(4)), 'join discards %s' % discards)
        expect(not [entry for entry in model.log if entry[1] in ('drop', 'overflow', 'starve')], 'events')
        orders.joins = [entry for entry in joins if entry[3]]
        used = [frame.config['order'] for frame in model.history if hasattr(frame, 'config')]
        expect(sorted(set(used)) == sequence, 'orders %s' % sorted(set(used)))
        expect([data[0] >> 5 & 7 for a, data in reads(model) if a == 0x04] == sequence[1:], 'CTRL reads')
        for k, third in {**waiting, **joining}.items():
            expect((written[k], 0x10 + third) in model.processed, 'DELAY_%d write moved' % third)
        for k in joining:
            joined = [entry for entry in joins if entry[0] == written[k] and entry[2] == held[k][0]]
            expect(joined, 'round %d join moved' % k)
        orders.written = written
    return stimulus, False, check


def max_delay():
    symbols = 900
    stimulus = standard(symbols * 16 + 2540)
    link = hop_link(15, symbols + 300)
    jump_slot = 1200
    jump = 6

    # Later the diversity delay is moved down and back several times. Each move down
    # restarts the branch while it holds more than the read stage, in the cycle before a
    # sample becomes visible, so the read side restarts on a sample that is kept.
    moves = [(1400, 0), (1480, 6), (1563, 1), (1640, 6), (1720, 2), (1800, 6), (1879, 0)]

    start = 200
    visible = regular_visible(start, 2 * symbols + 2 * 140)

    # Before that, the cross-polar diversity delay is moved up to 246 and its front end
    # delivers the backlog in one burst, one sample per cycle. The branch joins with a skip
    # of several samples while its write side is one word short of full, and the burst runs
    # on while the released pointer catches up with the jump of the read pointer, so the
    # write side drops nothing only if the released pointer advances in every cycle of the
    # catch-up.
    refill_slot = 600
    refill_delay = 246
    burst = [visible[refill_slot] + 11 + k for k in range(261)]
    burst_end = xpol_cycle_for(burst[-1], stimulus.core_period, stimulus.xpol_period, stimulus.xpol_offset)
    resume_slot = min(s for s in range(refill_slot, len(visible))
                      if xpol_cycle_for(visible[s], stimulus.core_period, stimulus.xpol_period,
                                        stimulus.xpol_offset) > burst_end + 2)

    def latency(b, s):
        if b == 2:
            return -256
        if b == 1:
            for slot, delay in reversed(moves):
                if s >= slot:
                    return -delay
            if s >= jump_slot:
                return -jump
        if b == 3 and s >= resume_slot:
            return resume_slot - refill_slot - len(burst)
        return 0
    initialize(stimulus, 10, timing=0x0A02)
    stimulus.write(10, 0x12, 300)
    stimulus.read(10, 0x12, 1)

    stimulus.place(link, visible, latency, enabled=lambda b, s, when: not (b == 3 and refill_slot <= s < resume_slot))
    for k, when in enumerate(burst):
        stimulus.place_one(link, 3, refill_slot + k, when, 0)
    stimulus.write(visible[refill_slot] - 4, 0x13, refill_delay)
    stimulus.link = link
    # the diversity path is rerouted and the controller moves its delay
    stimulus.write(visible[jump_slot] + 40, 0x11, jump)
    for slot, delay in moves:
        stimulus.write(visible[slot] - 4, 0x11, delay)
    stimulus.read(visible[jump_slot] + 200, 0x02, 1)
    end = stimulus.core_cycles
    stimulus.read(end - 200, 0x10, 4)
    stimulus.read(end - 170, 0x14, 4)
    stimulus.read(end - 140, 0x18, 4)
    stimulus.read(end - 110, 0x02, 1)

    def check(model):
        joins = [entry for entry in model.log if entry[1] == 'join']
        expect(any(entry[2] == 2 for entry in joins), 'xp_main never joined')
        expect(read_of(model, 0x12)[0] == 256, 'clamp')
        expect(read_of(model, 0x14)[2] == 0 and read_of(model, 0x18)[2] == 0, 'xp_main dropped')
        expect(not [entry for entry in model.log if entry[1] in ('drop', 'overflow', 'starve')], 'events')
        rejoin = [entry for entry in joins if entry[2] == 1 and visible[jump_slot] < entry[0] < visible[moves[0][0]]]
        expect(len(rejoin) == 1, 'cp_div rejoin %s' % rejoin)
        later = [entry for entry in joins if entry[2] == 1 and entry[0] > visible[moves[0][0]]]
        expect(len(later) == len(moves), 'cp_div rejoins %s' % later)
        restarts = [cycle for cycle, address in model.processed if address == 0x11][1:]
        expect(restarts == [visible[slot] - 1 for slot, delay in moves], 'DELAY_1 writes at %s' % restarts)
        expect(model.history[-1].present == [True] * 4, 'not all present')
        refill = [entry for entry in joins if entry[2] == 3 and entry[0] > visible[refill_slot]]
        expect(refill and refill[0][3] >= 3, 'xp_div refill join %s' % refill[:1])
        writer = model.writers[1]
        fill = 0
        for index, time in enumerate(writer.write_times):
            if time > visible[refill_slot] * stimulus.core_period:
                edge = (time - stimulus.xpol_offset) // stimulus.xpol_period
                synced = model.released_at(3, stimulus.xpol_offset + (edge - 2) * stimulus.xpol_period)
                fill = max(fill, index - synced)
        expect(fill == 255, 'xp_div write side at %d words' % fill)
    return stimulus, False, check


def junk(cycle):
    # small samples, so a burst upsets the combined symbol little
    return ((cycle * 0x2F1B5) & 0x1C07) | (0xFF8FF if cycle & 0x100 else 0)


def starve():
    symbols = 1540
    silent = (500, 1000)
    bursts = {1: 12000, 0: 13000, 2: 14000, 3: 15000}
    pulsed = (2 * 1000, 2 * 1530)

    def build(ends):
        stimulus = standard(symbols * 16 + 500)
        link = hop_link(16, symbols + 10)
        initialize(stimulus, 10, timing=0x0A04, monitor=0x0200)
        # a pause in every branch drains the backlog left by the earlier events, so cp_div
        # can rejoin with its first pair
        visible = regular_visible(200, 2 * symbols)
        visible = visible[:pulsed[0] - 8] + [when + 200 for when in visible[pulsed[0] - 8:]]

        # xp_main falls silent, later cp_div delivers only every other pair
        def enabled(b, s, when):
            if b == 2 and silent[0] <= s < silent[1]:
                return False
            return not (b == 1 and pulsed[0] <= s < pulsed[1] and (s // 2) % 2)
        stimulus.place(link, visible, [0, 0, 0, 0], enabled=enabled)

        # one burst per branch, each ending with the first dropped sample
        taken = set(when - 2 for when in visible)
        for b, start in bursts.items():
            if b < 2:
                for cycle in range(start, ends.get(b, start + 400) + 1):
                    if cycle not in taken:
                        stimulus.cp[b][cycle] = junk(cycle)
            else:
                first = xpol_cycle_for(start, stimulus.core_period, stimulus.xpol_period, stimulus.xpol_offset)
                for cycle in range(first, ends.get(b, first + 400) + 1):
                    if stimulus.xp[b - 2][cycle] is None:
                        stimulus.xp[b - 2][cycle] = junk(cycle)
        stimulus.link = link
        stimulus.read(visible[silent[0]] + 400, 0x02, 1)
        stimulus.read(visible[silent[0]] + 420, 0x18, 4)
        stimulus.read(visible[silent[1]] + 800, 0x02, 1)
        for b, start in bursts.items():
            stimulus.read(start + 800, 0x14, 4)
            stimulus.read(start + 830, 0x18, 4)
        stimulus.write(visible[pulsed[0] - 8] - 250, 0x0E, 0)
        stimulus.write(visible[pulsed[0]] - 40, 0x0E, 1)
        stimulus.write(visible[pulsed[1]] + 40, 0x0E, 8)
        stimulus.read(visible[pulsed[1]] + 60, 0x18, 4)
        stimulus.read(visible[pulsed[1]] + 90, 0x02, 1)
        return stimulus, visible

    from generate import simulate
    stimulus, visible = build({})
    model = simulate(stimulus)
    ends = {}
    for b in range(2):
        drops = [entry[0] for entry in model.log if entry[1] == 'drop' and entry[2] == b]
        expect(drops, 'no drop on branch %d' % b)
        ends[b] = drops[0] - 1
    for b in (2, 3):
        if b not in bursts:
            continue
        drops = model.writers[b - 2].drop_times
        expect(drops, 'no drop on branch %d' % b)
        ends[b] = (drops[0] - stimulus.xpol_offset) // stimulus.xpol_period - 2
    stimulus, visible = build(ends)

    def check(model):
        starved = [entry for entry in model.log if entry[1] == 'starve']
        expect(starved[0][2] == 2 and starved[0][0] - visible[silent[0] - 1] == 128, 'starve time')
        expect(set(entry[2] for entry in starved[1:]) == {1}, 'starved %s' % starved[:4])
        expect(len(starved) > 260, 'cp_div starved %d times' % (len(starved) - 1))
        overflow = [entry[2] for entry in model.log if entry[1] == 'overflow']
        expect(sorted(overflow) == [0, 1, 2, 3], 'overflow %s' % overflow)
        expect(read_of(model, 0x18, 0)[2] == 1, 'STARVED_2')
        expect([read_of(model, 0x18, 4)[b] >> 8 for b in range(4)] == [1, 1, 1, 1], 'OVERFLOW counts')
        expect(read_of(model, 0x18, 5)[1] == 0x01FF, 'STARVED_1 saturated')
        expect(read_of(model, 0x02, 0)[0] >> 2 & 0xF == 0xB, 'RUN mask while silent')
        expect(model.history[-1].present == [True] * 4, 'not all present')
        starve.counts = (len(starved), overflow)
    return stimulus, False, check


def pause():
    symbols = 700
    stimulus = standard(symbols * 16 + 2540)
    link = hop_link(17, symbols + 300)
    initialize(stimulus, 10, control=ctrl(adapt=0), timing=0x0A04)
    stimulus.write(10, 0x10, 256)
    visible = regular_visible(200, 2 * symbols + 280)
    gap = (900, 940)
    stimulus.place(link, visible, [-256, 0, 0, 0],
                   enabled=lambda b, s, when: not (b == 2 and gap[0] <= s < gap[1]))
    stimulus.link = link
    stimulus.write(visible[600], 0x04, REGULAR)
    stimulus.read(visible[gap[0]] + 60, 0x18, 4)
    stimulus.read(visible[gap[0]] + 90, 0x02, 1)
    end = stimulus.core_cycles
    stimulus.read(end - 150, 0x14, 4)
    stimulus.read(end - 120, 0x18, 4)
    stimulus.read(end - 90, 0x02, 1)

    def check(model):
        starved = [entry for entry in model.log if entry[1] == 'starve']
        expect([entry[2] for entry in starved] == [2], 'starved %s' % starved)
        expect(starved[0][0] - visible[gap[0] - 1] < 32, 'not starved at once')
        expect(not [entry for entry in model.log if entry[1] in ('drop', 'overflow')], 'cp_main overflow')
        expect(read_of(model, 0x18, 1)[0] == 0 and read_of(model, 0x14)[0] == 0, 'cp_main events')
        expect(model.history[-1].present == [True] * 4, 'not all present')
    return stimulus, False, check


def fade():
    symbols = 1900
    order = 3
    short = (500, 560)
    long = (1050, 1500)

    def cycle_of(symbol):
        return 200 + 16 * (symbol + 2) + 60

    def build(saves):
        stimulus = standard(symbols * 16 + 400)
        link = hop_link(18, symbols + 10, order=order, fades=[(short[0], short[1], 0.05), (long[0], long[1], 0.05)],
                        steps=[(1300, 0.5)])
        # 64 points: the acquisition level is 2/3 * 128 * (8 - 1/8) = 672
        initialize(stimulus, 10, mu=18, control=ctrl(order=order), timing=0x0A04, monitor=0x0022,
                   lock=2048, fade=6144)
        stimulus.write(10, 0x0B, [300, 100, 32, 8, 672])
        stimulus.place(link, regular_visible(200, 2 * symbols), [0, 0, 0, 0])
        stimulus.link = link

        # commanded restores, first with fewer snapshots than RESTORE_AGE, then with age 0
        for symbol, monitor in ((150, 0x0052), (760, 0x0002)):
            stimulus.write(cycle_of(symbol), 0x0A, monitor)
            stimulus.write(cycle_of(symbol) + 40, 0x04, ctrl(order=order, restore=1))
            stimulus.read(cycle_of(symbol) + 60, 0x1F, 1)
            stimulus.write(cycle_of(symbol) + 80, 0x0A, 0x0022)

        # the register is read in the first cycle in which a save shows
        for c0 in saves:
            stimulus.read(c0 + 1, 0x1F, 1)

        stimulus.read(cycle_of(long[0] + 20), 0x1F, 1)
        stimulus.read(cycle_of(long[0] + 300), 0x1F, 1)
        stimulus.read(cycle_of(long[0] + 300) + 20, 0x02, 1)
        stimulus.read(cycle_of(long[1] - 20), 0x1F, 1)
        stimulus.read(stimulus.core_cycles - 120, 0x1F, 1)
        stimulus.read(stimulus.core_cycles - 100, 0x02, 1)
        stimulus.requests.sort(key=lambda request: request[0])
        return stimulus

    from generate import simulate
    model = simulate(build([]))
    saved = [frame for frame in model.history if frame.save_entry]
    picks = [saved[0], saved[len(saved) // 2], saved[-1]]
    saves = [frame.start + 26 for frame in picks]
    stimulus = build(saves)

    def check(model):
        changes = states(model)
        expect(changes[0][1] == TRACK, 'first lock')
        fades = [entry for entry in changes if entry[1] == FADE]
        expect(len(fades) >= 5, 'fades %s' % changes)
        cycles = [entry[0] for entry in model.log if entry[1] == 'read' and entry[2] == 0x1F]
        snapshot = dict(zip(cycles, (data[0] for a, data in reads(model) if a == 0x1F)))
        during = [value for cycle, value in snapshot.items() if cycle_of(long[0]) < cycle < cycle_of(long[1])]
        expect(len(during) == 3 and len(set(during)) == 1, 'snapshots moved during the fade %s' % during)
        expect(snapshot[max(cycles)] != during[0], 'no save after relock')
        expect([snapshot.get(c0 + 5, -1) & 0xF for c0 in saves] == [frame.save_entry for frame in picks],
               'SNAPSHOT reads off the save cycle')
        restores = [entry[2:] for entry in model.log if entry[1] == 'restore']
        expect(restores[0] == (0, 2, 3), 'restore of the oldest entry %s' % restores)
        fade.restores = restores
        relocks = []
        for index, (cycle, state, symbol) in enumerate(changes):
            if state == TRACK and index > 0:
                entry = changes[index - 1]
                relocks.append((entry[2], symbol, symbol - entry[2]))
        fade.relocks = relocks
        fade.changes = changes
        expect(changes[-1][1] == TRACK, 'not relocked')
    return stimulus, False, check


def core_reset():
    symbols = 700
    stimulus = standard(symbols * 16 + 600)
    link = hop_link(19, symbols + 10)
    initialize(stimulus, 10, timing=0x0A04)
    visible = regular_visible(200, 2 * symbols + 40)
    # the pin rises so that the first cycle in which the core acts offers the
    # older sample of a pair
    slot = 2 * 330
    rise = visible[slot] - 2 - 2
    fall = rise - 12
    while (fall - 200 - 29) % 16 in (0, 15, 1):
        fall -= 1
    for t in range(fall, rise):
        stimulus.core_reset[t] = 0
    stimulus.place(link, visible, [0, 0, 0, 0])
    stimulus.link = link

    # fill the response queue, then hold a write in the middle of its packet
    stop = fall - 40
    for t in range(stop, rise + 40):
        stimulus.ready[t] = 0
    stimulus.read(stop - 6, 0x00, 8)
    for k in range(3):
        stimulus.read(stop - 2, 0x08, 8)
    stimulus.raw(stop + 4, [header_word(0, 3), 0x0B, 0x0100, header_word(0, 0), 0x0005, 0x0013])
    stimulus.sync(rise + 10)
    stimulus.read(rise + 10, 0x04, 8)
    stimulus.read(rise + 10, 0x0B, 4)
    initialize(stimulus, rise + 10, timing=0x0A04)
    stimulus.read(stimulus.core_cycles - 100, 0x02, 2)

    def check(model):
        accepted = [t for t, word in model.accepted]
        expect(rise + 2 in accepted, 'held word not accepted after the reset')
        values = read_of(model, 0x04, 0)
        expect(values[1] == 12, 'spurious MU write')
        expect(read_of(model, 0x0B, 0) == [0, 256, 1024, 8], 'spurious write')
        expect(model.responses.count(SYNC) >= 2, 'no status packet after reset')
        starts = [frame.start for frame in model.history]
        expect(any(start > rise for start in starts), 'no frames after reset')
    return stimulus, False, check


def xpol_reset():
    period = 7519
    offset = 210
    cycles = 6900
    stimulus = standard(cycles, xpol_period=period, xpol_offset=offset)
    symbols = (cycles - 300) // 16
    link = hop_link(20, symbols + 10)
    initialize(stimulus, 10, timing=0x0A04)
    visible = regular_visible(200, 2 * symbols)

    # the reset ends so that the first acting clk_xpol cycle offers an older sample
    slot = 2 * 230
    first_acting = xpol_cycle_for(visible[slot], stimulus.core_period, period, offset)
    rise = first_acting - 2
    fall = rise - 40
    for j in range(fall, rise):
        stimulus.xpol_reset[j] = 0
    start_xp = 12
    stimulus.place(link, visible, [0, 0, 0, 0],
                   enabled=lambda b, s, when: b < 2 or s >= start_xp)
    stimulus.link = link
    fall_core = int((offset + fall * period) // stimulus.core_period)
    stimulus.read(fall_core + 20, 0x02, 1)
    stimulus.read(stimulus.core_cycles - 100, 0x02, 1)
    stimulus.read(stimulus.core_cycles - 80, 0x14, 8)

    def check(model):
        xpol = [entry for entry in model.log if entry[1] == 'join' and entry[2] in (2, 3)]
        expect(len(xpol) == 4, 'joins %s' % xpol)
        expect(read_of(model, 0x02, 0)[0] >> 2 & 0xF == 0x3, 'RUN mask during the reset')
        expect(model.history[-1].present == [True] * 4, 'not all present')
        written = model.xpol_writes
        when = offset + (first_acting + 2) * period
        expect(when in written, 'sample of the first acting cycle lost')
    return stimulus, False, check


def config():
    import numpy as np
    rng = np.random.default_rng(21)
    symbols = 330
    stimulus = standard(symbols * 16 + 400)
    link = hop_link(21, symbols + 10)
    initialize(stimulus, 10, timing=0x0A04)
    visible = regular_visible(200, 2 * symbols)
    silent_from = 2 * 200
    stimulus.place(link, visible, [0, 0, 0, 0],
                   enabled=lambda b, s, when: not (b == 3 and s >= silent_from))
    stimulus.link = link
    for t in range(300, 2600):
        stimulus.ready[t] = int(rng.random() < 0.4)
    for t in range(2600, 2700):
        stimulus.ready[t] = 0
    # three long reads and a write acknowledge fill the output queue, so the header of the
    # read after them waits in the generator until the queue drains
    for k in range(3):
        stimulus.read(2600, 0x00, 8)
    stimulus.write(2600, 0x05, 12)
    stimulus.read(2600, 0x00, 8)

    # reads of LEN 8, address wrap, SYNC and ESC as data both ways
    stimulus.read(300, 0x00, 8)
    stimulus.write(320, 0x08, [SYNC, ESC])
    stimulus.read(330, 0x08, 2)
    stimulus.read(340, 0xFE, 4)
    stimulus.write(350, 0x0C, [ESC ^ 0x0100, SYNC ^ 0x0100])
    stimulus.read(360, 0x0C, 2)

    # clamps
    stimulus.write(400, 0x04, [0x00EF])
    stimulus.read(410, 0x04, 1)
    stimulus.write(420, 0x04, [0x010F])
    stimulus.read(430, 0x04, 1)
    stimulus.write(440, 0x0A, [0x0F34])
    stimulus.read(450, 0x0A, 1)
    stimulus.write(460, 0x04, [REGULAR])

    # bad packets: each is followed by words that the parser must drop
    bad = [
        [0xB000 | (header_word(1, 0) & 0x0FFF), 0x0000],
        [header_word(1, 0) ^ 0x0001, 0x0000],
        [header_word(3, 0), 0x0000, 0x1234],
        [header_word(2, 0), 0x0000],
    ]
    at = 600
    for words in bad:
        stimulus.raw(at, words + [header_word(0, 0), 0x05, 0x001F])
        stimulus.sync(at)
        stimulus.read(at, 0x05, 1)
        at += 60
    stimulus.raw(at, [header_word(0, 0), 0x0105, 0x001E, header_word(0, 0), 0x05, 0x001D])
    stimulus.sync(at)
    stimulus.read(at, 0x05, 1)
    at += 60
    stimulus.raw(at, [header_word(0, 1), 0x05, 0x0011, SYNC, header_word(0, 0), 0x05, 0x0010])
    stimulus.read(at, 0x05, 1)
    at += 60

    # read-only and unused addresses
    stimulus.write(at, 0x00, [0x1234, 0x5678])
    stimulus.write(at, 0x0F, 0x4321)
    stimulus.write(at, 0x24, 0x6666)
    stimulus.write(at, 0x14, [1, 2, 3, 4])
    stimulus.write(at, 0x30, 0x7777)
    stimulus.read(at, 0x00, 2)
    stimulus.read(at, 0x0E, 3)
    stimulus.read(at, 0x14, 4)
    stimulus.read(at, 0x2E, 4)
    stimulus.write(at, 0x05, 12)

    build_marks = {'silent_from': visible[silent_from]}
    return stimulus, build_marks


def config_case():
    from generate import simulate
    stimulus, marks = config()
    model = simulate(stimulus)
    starved = [entry[0] for entry in model.log if entry[1] == 'starve' and entry[2] == 3]
    expect(starved, 'xp_div never starved')
    event = starved[0]

    # the data word of the clear must be processed in the cycle of the event,
    # which needs the port idle and the words accepted on consecutive cycles
    stimulus, marks = config()
    stimulus.write(event - 3, 0x1B, 0x0000)
    stimulus.read(event + 20, 0x18, 4)
    stimulus.read(event + 40, 0x18, 4)

    def check(model):
        processed = model.processed
        expect((event, 0x1B) in processed, 'EVENTS_3 clear not in the event cycle')
        expect(read_of(model, 0x18, 0)[3] == 1, 'EVENTS_3 after the clear')
        expect(read_of(model, 0x08, 0) == [SYNC, ESC], 'escaped data')
        expect(read_of(model, 0x05, 0) == [12] and read_of(model, 0x05, 4) == [12], 'bad header wrote')
        expect(read_of(model, 0x05, 5) == [0x10], 'write after SYNC')
        expect(read_of(model, 0x04, 0) == [ctrl(order=5, adapt=0)], 'order clamp high')
        expect(read_of(model, 0x04, 1) == [ctrl(order=1)], 'order clamp low')
        expect(read_of(model, 0x0A, 0) == [0x0834], 'centre clamp')
        expect(read_of(model, 0x00, -1) == [0xD3A0, 0x0100 | TAPS], 'read-only write')
        expect(read_of(model, 0xFE, 0) == [0, 0, 0xD3A0, 0x0100 | TAPS], 'address wrap')
        expect(read_of(model, 0x2E, 0) == [0, 0, 0, 0], 'unused read')
        expect(read_of(model, 0x0E, 0)[1] == 0x0321, 'ACQ_LEVEL field')
        expect(max(len(q) for q in [model.responses]) > 0, 'no responses')
        expect(model.max_output_queue == 32, 'output queue never full')
    return stimulus, False, check


def taps():
    symbols = 800
    pause = 100
    visible = []
    cycle = 200
    marks = []
    for s in range(2 * symbols):
        if s in (600, 1100):
            marks.append(visible[-1])
            cycle += pause
        visible.append(cycle)
        cycle += 8
    stimulus = standard(visible[-1] + 100)
    link = hop_link(22, symbols + 10)
    initialize(stimulus, 10, carrier=0x0E07, timing=0x0A04, monitor=0x0010)
    stimulus.write(10, 0x0C, [8, 16])
    stimulus.place(link, visible, [0, 0, 0, 0])
    stimulus.link = link

    # the writes wait for the windows of the frames in flight to end
    # first pause: load branch 1 tap 2 against the LMS update, carrier and timing writes
    at = marks[0] + 52
    stimulus.write(at, 0x20, [(2 << 2) | 1])
    stimulus.read(at, 0x21, 3)
    stimulus.write(at, 0x21, [0x0123, 0xFEDC, 1])
    stimulus.read(at, 0x02, 1)
    stimulus.read(at, 0x23, 1)
    stimulus.write(at, 0x1D, 2)
    stimulus.write(at, 0x1E, 0x0123)
    stimulus.read(at, 0x1D, 2)

    # second pause: read the capture, then a commanded restore
    at = marks[1] + 52
    stimulus.read(at, 0x21, 3)
    stimulus.read(at, 0x1F, 1)
    stimulus.write(at, 0x20, [CENTRE_TAP])
    stimulus.read(at, 0x21, 2)
    stimulus.write(at, 0x04, ctrl(restore=1))
    stimulus.read(at, 0x04, 1)
    stimulus.read(marks[1] + pause + 80, 0x02, 1)
    stimulus.read(marks[1] + pause + 100, 0x21, 2)
    stimulus.read(stimulus.core_cycles - 100, 0x02, 1)
    stimulus.read(stimulus.core_cycles - 80, 0x1F, 1)

    def check(model):
        changes = states(model)
        expect([entry[1] for entry in changes][1:] == [FADE, ACQUIRE, TRACK], 'restore %s' % changes)
        expect(read_of(model, 0x23)[0] == 1, 'load not pending')
        expect(read_of(model, 0x02, 0)[0] >> 10 & 1 == 1, 'STATUS pending bit')
        expect(read_of(model, 0x21, 0) == [0, 0, 0], 'capture before')
        expect(read_of(model, 0x21, 1)[2] == 0 and read_of(model, 0x21, 1)[0] != 0, 'capture after')
        expect(read_of(model, 0x21, 2) == [0, 0], 'select clears')
        expect(read_of(model, 0x1D, 0) == [2, 0x0123], 'loop writes')
        expect(read_of(model, 0x02, 1)[0] & 3 == FADE, 'not in FADE after the command')
        expect(not [entry for entry in model.log if entry[1] == 'starve'], 'starved in a pause')
    return stimulus, False, check


CASES = {
    'workload': workload,
    'acquire': acquire,
    'irregular': irregular,
    'orders': orders,
    'max_delay': max_delay,
    'starve': starve,
    'pause': pause,
    'fade': fade,
    'core_reset': core_reset,
    'xpol_reset': xpol_reset,
    'config': config_case,
    'taps': taps,
}
