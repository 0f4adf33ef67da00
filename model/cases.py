import bisect
import cmath
import math

from demod_model import (SYNC, ESC, ACQUIRE, TRACK, FADE, TAPS, BRANCHES, FILL, RUN, SNAP_ENTRIES, Demodulator,
                         CAPACITY, COPOLAR_HOLD, SILENCE, XPOL_HOLD, header_word, signed, unpack_sample)
from stimulus import CORE_PERIOD, Link, PulseLink, Stimulus, regular_visible, xpol_cycle_for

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


def read_times(model):
    """Read responses, each with the cycle in which its first register was read."""
    cycles = [entry[0] for entry in model.log if entry[1] == 'read']
    found = []
    position = 0
    for op, address, data in decode(model.responses):
        if op == 3:
            found.append((cycles[position], address, data))
            position += len(data)
    return found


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


JOIN_ROUNDS = 8
JOIN_SPAN = 270
JOIN_LEAD = 16
JOIN_SETTLE = 250
JOIN_BETWEEN = 330


def join_rounds(first):
    """Visible cycles of the delay-256 joins from core cycle first, and the restarts of each role.

    The co-polar pair joins the running cross-polar pair in eight rounds, then the roles swap.
    In every round the joining pair restarts at delay 256, main in the cycle before one of its
    arrivals and diversity in the cycle of it, so that one joins with 258 samples and the other
    with 259. Between rounds every stream steps one cycle ahead, which moves the arrivals one
    cycle earlier against the frame starts. The roles are JOIN_BETWEEN slots apart, in which the
    co-polar pair stays at delay 256."""
    visible = []
    roles = []
    cycle = first
    for pair in (0, 2):
        base = len(visible)
        rounds_end = JOIN_LEAD + JOIN_ROUNDS * JOIN_SPAN
        for s in range(rounds_end + JOIN_SETTLE):
            if JOIN_LEAD < s < rounds_end and (s - JOIN_LEAD) % JOIN_SPAN == 0:
                cycle -= 1
            visible.append(cycle)
            cycle += 8
        # a cross-polar sample is visible one cycle ahead of the co-polar one of its slot
        lag = 1 if pair == 2 else 0
        restarts = [visible[base + JOIN_LEAD + k * JOIN_SPAN + 2] - lag - 1 for k in range(JOIN_ROUNDS)]
        roles.append({'pair': pair, 'base': base, 'restarts': restarts, 'end': cycle})
        if pair == 0:
            roles[0]['between'] = len(visible)
            for s in range(JOIN_BETWEEN):
                visible.append(cycle)
                cycle += 8
    return visible, roles


def place_join_rounds(stimulus, link, visible, roles):
    # each cross-polar sample is offered four cycles ahead of the co-polar one of its slot
    stimulus.place(link, visible, [0, 0, 0, 0], enabled=lambda b, s, when: b < 2)
    stimulus.place(link, [when - 1 for when in visible], [0, 0, 0, 0], enabled=lambda b, s, when: b >= 2)
    stimulus.write(visible[0] + 8, 0x0E, 0)
    for role in roles:
        pair = role['pair']
        base = role['base']
        for k, cycle in enumerate(role['restarts']):
            stimulus.write(cycle - 3, 0x10 + pair, [256, 256])
            # The running pair restarts at delay 0 while the joining one fills, so the frames
            # start on its arrivals again.
            if k == 0:
                stimulus.write(cycle + 17, 0x12 - pair, [0, 0])
            stimulus.read(visible[base + JOIN_LEAD + (k + 1) * JOIN_SPAN - 4], 0x02, 1)
        stimulus.read(role['end'] - 40, 0x02, 1)
        stimulus.read(role['end'] - 40, 0x14 + pair, 2)
        stimulus.read(role['end'] - 40, 0x18 + pair, 2)


def arrival_cycles(model, branch):
    if branch < 2:
        return model.copolar_visible_at[branch]
    return [time // model.core_period + 3 for time in model.writers[branch - 2].write_times]


def check_join_rounds(model, roles):
    cycles = [entry[0] for entry in model.log if entry[1] == 'read' and entry[2] == 0x02]
    values = [data[0] for address, data in reads(model) if address == 0x02]
    status = list(zip(cycles[-len(values):], values))
    phases = []
    for role in roles:
        pair = role['pair']
        first = role['restarts'][0] - 4
        end = role['end']
        expect(all((cycle, 0x10 + pair) in model.processed for cycle in role['restarts']), 'restarts moved')
        events = [entry for entry in model.log
                  if first <= entry[0] < end and entry[1] in ('drop', 'overflow', 'starve')]
        expect(not events, 'events %s' % events[:4])
        joins = [entry for entry in model.log
                 if first <= entry[0] < end and entry[1] == 'join' and entry[2] in (pair, pair + 1)]
        expect(len(joins) == 2 * JOIN_ROUNDS, 'joins %s' % joins)

        # the phase of a join is the cycle, modulo 16 from its frame start, in which the first
        # sample kept after the restart arrived
        found = []
        for cycle, _, branch, discard in joins:
            times = arrival_cycles(model, branch)
            kept = times[bisect.bisect_right(times, cycle) - 258 - discard]
            found.append(((kept - cycle) % 16, branch, discard))
        expect(sorted(phase for phase, _, _ in found) == list(range(16)), 'arrival phases %s' % found)
        expect(sorted(discard for _, _, discard in found) == [0] * JOIN_ROUNDS + [1] * JOIN_ROUNDS,
               'join counts %s' % found)
        phases.append(found)

        read = [value for cycle, value in status if first < cycle < end]
        expect(len(read) == JOIN_ROUNDS + 1, 'STATUS reads %s' % read)
        mask = 3 << (2 + pair)
        expect(all(value & mask == mask for value in read), 'STATUS %s' % ['%04x' % value for value in read])
        settled = [cycle for cycle, value in status if first < cycle < end][-1]
        expect(read[-1] >> 2 & 0xF == 0xF and settled - joins[-1][0] >= 2000, 'RUN mask at the end')
        counts = {address: data for cycle, address, data in read_times(model) if first < cycle < end}
        expect(counts.get(0x14 + pair) == [0, 0], 'DROP counts')
        expect(counts.get(0x18 + pair) == [0, 0], 'EVENTS counts')
    return phases


def copolar_bursts(stimulus, link, visible, starts):
    """Samples of cp_main in consecutive cycles around a frame start F.

    The branch runs at delay 256 and holds 258 samples in the first F, so the two samples
    judged in F and F + 1 are written. Before the second F the eight samples due after it are
    moved ahead of it, into consecutive cycles that end with one judged in F, so the branch
    reaches 260 before F and the rest wait in the holding queue. The sample judged in F is
    captured while five wait, so it is dropped. The waiting samples keep their order and data,
    and are written from F + 2 on, after the frame's take has freed their words."""
    first = bisect.bisect_right(visible, starts[0])
    moved = [(first, starts[0] + 1), (first + 1, starts[0] + 2)]
    second = bisect.bisect_right(visible, starts[1])
    kept = set(visible[s] for s in range(second))
    cycles = [when for when in range(starts[1] + 1, starts[1] - 30, -1) if when not in kept][:COPOLAR_BURST]
    moved += list(zip(range(second, second + COPOLAR_BURST), reversed(cycles)))
    for s, when in moved:
        stimulus.cp[0][visible[s] - 2] = None
    for s, when in moved:
        stimulus.place_one(link, 0, s, when, 0)


COPOLAR_BURST = 8


SLACK_ROUNDS = 16
SLACK_GAIN = 10


def slack3_rounds(first, branch):
    """Visible cycles of every branch for the delay-256 joins of one branch at slack 3, and its restarts.

    The other three streams deliver one sample early and keep the new schedule, so they hold
    three samples at each frame start and the frames stay 16 cycles apart. The branch then
    restarts at delay 256 in sixteen rounds. Its stream steps one cycle ahead after each
    restart, which moves its arrivals through all 16 phases against the frame starts."""
    slots = JOIN_LEAD + SLACK_ROUNDS * JOIN_SPAN + JOIN_SETTLE
    visible = [regular_visible(first, slots) for b in range(BRANCHES)]
    for b, times in enumerate(visible):
        if b != branch:
            times[SLACK_GAIN] -= 4
            for s in range(SLACK_GAIN + 1, slots):
                times[s] -= 8

    times = visible[branch]
    restarts = []
    for k in range(SLACK_ROUNDS):
        slot = JOIN_LEAD + k * JOIN_SPAN + 2
        restarts.append(times[slot])
        for s in range(slot + 2, slots):
            times[s] -= 1
    return visible, {'branch': branch, 'restarts': restarts, 'end': visible[1][-1] + 8}


def place_slack3_rounds(stimulus, link, visible, role):
    for b in range(BRANCHES):
        for s, when in enumerate(visible[b]):
            stimulus.place_one(link, b, s, when, 0)
    branch = role['branch']
    stimulus.write(visible[1][0], 0x0E, 0)
    stimulus.read(visible[1][JOIN_LEAD - 4], 0x14 + branch, 1)
    stimulus.write(visible[1][JOIN_LEAD - 4], 0x18 + branch, 0)
    for k, cycle in enumerate(role['restarts']):
        stimulus.write(cycle - 3, 0x10 + branch, 256)
        stimulus.read(visible[1][JOIN_LEAD + (k + 1) * JOIN_SPAN - 4], 0x02, 1)
    stimulus.read(role['end'] - 40, 0x02, 1)
    stimulus.read(role['end'] - 40, 0x14 + branch, 1)
    stimulus.read(role['end'] - 40, 0x18 + branch, 1)


def check_slack3_rounds(model, visible, role):
    branch = role['branch']
    name = ('cp_main', 'cp_div', 'xp_main', 'xp_div')[branch]
    first = visible[1][JOIN_LEAD - 4]
    end = role['end']
    expect(all((cycle, 0x10 + branch) in model.processed for cycle in role['restarts']), '%s restarts moved' % name)
    starts = [frame.start for frame in model.history if first <= frame.start < end]
    gaps = set(b - a for a, b in zip(starts, starts[1:]))
    expect(gaps == {16}, 'frame gaps %s while %s joins at slack 3' % (gaps, name))

    events = [entry for entry in model.log if first <= entry[0] < end and entry[1] in ('drop', 'overflow', 'starve')]
    joins = [entry for entry in model.log if first <= entry[0] < end and entry[1] == 'join' and entry[2] == branch]
    expect(not events, '%s at delay 256, slack 3: events %s, joins %s' % (name, events[:8], joins[:8]))

    # every round joins in the first frame start at which its 259th sample since the restart is visible
    times = visible[branch]
    due = []
    phases = []
    for cycle in role['restarts']:
        filled = times[bisect.bisect_right(times, cycle) + 258]
        frame = starts[bisect.bisect_left(starts, filled)]
        due.append(frame)
        phases.append((filled - frame) % 16)
    expect([entry[0] for entry in joins] == due, '%s joins at %s, due at %s' % (name, joins, due))
    expect(sorted(phases) == list(range(16)), 'arrival phases %s' % phases)

    found = read_times(model)
    status = [(cycle, data[0]) for cycle, address, data in found if address == 0x02 and first < cycle < end]
    expect(len(status) == SLACK_ROUNDS + 1, 'STATUS reads %s' % status)
    expect(all(value >> 2 & 0xF == 0xF for _, value in status),
           'STATUS %s' % ['%04x' % value for _, value in status])
    expect(status[-1][0] - joins[-1][0] >= 2000, 'RUN mask read %d cycles after the last join' %
           (status[-1][0] - joins[-1][0]))
    counts = [(address, data[0]) for cycle, address, data in found
              if first < cycle < end and address in (0x14 + branch, 0x18 + branch)]
    expect(len(counts) == 3 and counts[0] == counts[1] and counts[2] == (0x18 + branch, 0),
           'DROP_%d and EVENTS_%d %s' % (branch, branch, counts))
    return phases


def max_delay():
    symbols = 900
    end = symbols * 16 + 2540
    link = hop_link(15, symbols + 300)
    jump_slot = 1200
    jump = 6

    # Later the diversity delay is moved down and back several times. Each move down
    # restarts the branch while it holds more than the read stage, in the cycle before a
    # sample becomes visible, so the read side restarts on a sample that is kept.
    moves = [(1400, 0), (1480, 6), (1563, 1), (1640, 6), (1720, 2), (1800, 6), (1879, 0)]

    start = 200
    visible = regular_visible(start, 2 * symbols + 2 * 140)
    join_visible, roles = join_rounds(visible[-1] + 8)
    stimulus = standard(roles[-1]['end'] + 40)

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
    stimulus.read(end - 200, 0x10, 4)
    stimulus.read(end - 170, 0x14, 4)
    stimulus.read(end - 140, 0x18, 4)
    stimulus.read(end - 110, 0x02, 1)

    # then the joins at delay 256, on streams of their own
    join_link = hop_link(24, len(join_visible) // 2 + 10)
    place_join_rounds(stimulus, join_link, join_visible, roles)

    # between the roles, two bursts on cp_main at delay 256 and its rejoin
    from generate import simulate
    between = roles[0]['between']
    gap = (join_visible[between], join_visible[between + JOIN_BETWEEN - 1])
    starts = [frame.start for frame in simulate(stimulus).history if gap[0] + 100 < frame.start < gap[1]]
    bursts = [starts[3], starts[12]]
    copolar_bursts(stimulus, join_link, join_visible, bursts)
    count = len(stimulus.requests)
    for frame_start in bursts:
        if frame_start == bursts[1]:
            stimulus.read(frame_start - 1, 0x14, 1)
        stimulus.read(frame_start + 40, 0x11, 8)
    stimulus.read(gap[1] - 40, 0x02, 1)
    # requests are offered in list order, so these go ahead of the second role's
    added = stimulus.requests[count:]
    del stimulus.requests[count:]
    position = count
    while stimulus.requests[position - 1][0] > added[0][0]:
        position -= 1
    stimulus.requests[position:position] = added

    def check(model):
        joins = [entry for entry in model.log if entry[1] == 'join']
        expect(any(entry[2] == 2 for entry in joins), 'xp_main never joined')
        expect(read_of(model, 0x12)[0] == 256, 'clamp')
        expect(read_of(model, 0x14)[2] == 0 and read_of(model, 0x18)[2] == 0, 'xp_main dropped')
        expect(not [entry for entry in model.log if entry[0] < end and entry[1] in ('drop', 'overflow', 'starve')],
               'events')
        rejoin = [entry for entry in joins if entry[2] == 1 and visible[jump_slot] < entry[0] < visible[moves[0][0]]]
        expect(len(rejoin) == 1, 'cp_div rejoin %s' % rejoin)
        later = [entry for entry in joins if entry[2] == 1 and visible[moves[0][0]] < entry[0] < end]
        expect(len(later) == len(moves), 'cp_div rejoins %s' % later)
        restarts = [cycle for cycle, address in model.processed if address == 0x11 and cycle < end][1:]
        expect(restarts == [visible[slot] - 1 for slot, delay in moves], 'DELAY_1 writes at %s' % restarts)
        expect([frame for frame in model.history if frame.start < end][-1].present == [True] * 4, 'not all present')
        refill = [entry for entry in joins if entry[2] == 3 and entry[0] > visible[refill_slot]]
        expect(refill and refill[0][3] >= 3, 'xp_div refill join %s' % refill[:1])
        writer = model.writers[1]
        fill = 0
        for index, time in enumerate(writer.write_times):
            if visible[refill_slot] * stimulus.core_period < time < end * stimulus.core_period:
                edge = (time - stimulus.xpol_offset) // stimulus.xpol_period
                synced = model.released_at(3, stimulus.xpol_offset + (edge - 2) * stimulus.xpol_period)
                fill = max(fill, index - synced)
        expect(fill == 255, 'xp_div write side at %d words' % fill)
        max_delay.phases = check_join_rounds(model, roles)

        # the co-polar bursts at delay 256
        events = [entry for entry in model.log
                  if gap[0] <= entry[0] < gap[1] and entry[1] in ('wait', 'drop', 'overflow', 'starve')]
        kept, dropped = bursts
        waits = [entry[0] for entry in events if entry[1] == 'wait']
        expect(waits == list(range(waits[0], dropped + 2)) and len(waits) >= COPOLAR_HOLD + 2 and
               [entry for entry in events if entry[1] != 'wait'] == [(dropped, 'drop', 0), (dropped + 1, 'overflow', 0)],
               'burst events %s' % events)
        arrivals = model.copolar_visible_at[0]
        expect(kept + 1 in arrivals and kept + 2 in arrivals, 'first burst writes')
        written = [cycle for cycle in arrivals if waits[0] < cycle <= dropped + 2 + COPOLAR_HOLD]
        expect(written == list(range(dropped + 3, dropped + 3 + COPOLAR_HOLD)), 'second burst writes %s' % written)
        presented = [cycle for cycle in range(waits[0] - 1, dropped - 1) if stimulus.cp[0][cycle] is not None]
        values = [model.copolar_values[0][arrivals.index(cycle)] for cycle in written]
        expect(values == [unpack_sample(stimulus.cp[0][cycle]) for cycle in presented],
               'second burst samples out of order')
        counted = [(cycle - dropped, data) for cycle, address, data in read_times(model)
                   if address == 0x14 and gap[0] < cycle < gap[1]]
        expect(counted == [(3, [1])], 'DROP_0 read in F + 3 of the second burst %s' % counted)
        frames = {frame.start: frame for frame in model.history}
        expect(frames[kept].present[0] and frames[dropped].present[0], 'bursts not in frame starts')
        before, after = read_of(model, 0x11, 0), read_of(model, 0x11, 1)
        expect(before[3] == 0 and before[7] == 0, 'DROP_0 and EVENTS_0 after the first burst %s' % before)
        expect(after[3] == 1 and after[7] == 0x0100, 'DROP_0 and EVENTS_0 after the second burst %s' % after)
        rejoin = [entry for entry in model.log if entry[1] == 'join' and dropped < entry[0] < gap[1]]
        expect([entry[2] for entry in rejoin] == [0], 'cp_main rejoins %s' % rejoin)
        status = [data[0] for cycle, address, data in read_times(model) if address == 0x02 and cycle < gap[1]][-1]
        expect(status >> 2 & 0xF == 0xF, 'RUN mask before the second role %04x' % status)
        max_delay.bursts = (kept, dropped, rejoin)
    return stimulus, False, check


def refill_catch_up():
    """Both cross-polar branches refill in a burst and join with a skip of 12 while their write sides wait.

    The branches restart at delay 246 and their front ends deliver the backlog one sample per
    cycle, timed so that the 260th sample is visible in the frame start at which they join. The
    write sides find their buffers full from two cycles before that start, and the holding queues
    grow until the words that the take frees reach clk_xpol. They peak at six samples and stay
    there while the released pointers catch up with the jump of the read pointers, so the write
    sides drop nothing only if each released pointer starts to move in the cycle of the take."""
    slots = 100
    refill_slot = 20
    refill_delay = 246
    visible = regular_visible(200, slots)
    stimulus = standard(visible[-1] + 40)
    link = hop_link(16, slots // 2 + 300)
    initialize(stimulus, 10, timing=0x0A02)

    # The burst stops four samples before the released pointers have caught up, because the
    # queues would grow past six from there.
    join = visible[53]
    burst = [join - 259 + k for k in range(272)]
    burst_end = xpol_cycle_for(burst[-1], stimulus.core_period, stimulus.xpol_period, stimulus.xpol_offset)
    resume_slot = min(s for s in range(refill_slot, slots)
                      if xpol_cycle_for(visible[s], stimulus.core_period, stimulus.xpol_period,
                                        stimulus.xpol_offset) > burst_end + 2)

    def latency(b, s):
        if b >= 2 and s >= resume_slot:
            return resume_slot - refill_slot - len(burst)
        return 0
    stimulus.place(link, visible, latency,
                   enabled=lambda b, s, when: not (b >= 2 and refill_slot <= s < resume_slot))
    for b in (2, 3):
        for k, when in enumerate(burst):
            stimulus.place_one(link, b, refill_slot + k, when, 0)
    stimulus.write(visible[refill_slot] - 5, 0x12, [refill_delay, refill_delay])
    stimulus.link = link
    end = visible[-1] - 30
    stimulus.read(end, 0x02, 1)
    stimulus.read(end, 0x14, 4)
    stimulus.read(end, 0x18, 4)

    def check(model):
        skip = 260 - refill_delay - 2
        joins = [entry for entry in model.log if entry[1] == 'join' and entry[0] > visible[refill_slot]]
        expect(skip >= 8 and joins == [(join, 'join', 2, skip), (join, 'join', 3, skip)], 'refill joins %s' % joins)
        events = [entry for entry in model.log if entry[1] in ('drop', 'overflow', 'starve')]
        expect(not events, 'events %s' % events[:4])

        # samples waiting after each clk_xpol edge
        for b in (2, 3):
            captured = [stimulus.xpol_offset + (j + 1) * stimulus.xpol_period
                        for j, word in enumerate(stimulus.xp[b - 2]) if word is not None]
            written = model.writers[b - 2].write_times
            waiting = {}
            for j in range(stimulus.xpol_cycles):
                time = stimulus.xpol_offset + j * stimulus.xpol_period
                count = bisect.bisect_left(captured, time) - bisect.bisect_right(written, time)
                if count:
                    waiting[time // stimulus.core_period] = count
            peak = [cycle for cycle, count in waiting.items() if count == XPOL_HOLD]
            expect(max(waiting.values()) == XPOL_HOLD and min(waiting) < join < min(peak) < max(waiting) < join + 24,
                   '%s holding queue %s, join in %d' % (('xp_main', 'xp_div')[b - 2], waiting, join))

        counted = [(address, data) for cycle, address, data in read_times(model) if cycle >= end]
        expect(counted[0][1][0] >> 2 & 0xF == 0xF, 'STATUS %s' % counted[:1])
        expect(counted[1:] == [(0x14, [0, 0, 0, 0]), (0x18, [0, 0, 0, 0])], 'DROP and EVENTS %s' % counted[1:])
    return stimulus, False, check

def junk(cycle):
    # small samples, so a burst upsets the combined symbol little
    return ((cycle * 0x2F1B5) & 0x1C07) | (0xFF8FF if cycle & 0x100 else 0)


def starve():
    symbols = 1540
    silent = (500, 1000)
    bursts = {1: 12000, 0: 13000, 2: 14000, 3: 15000}
    pulsed = (2 * 1000, 2 * 1530)

    # afterwards xp_main joins at delay 256 with the frames at slack 3
    slack_visible, slack_role = slack3_rounds(symbols * 16 + 400, 2)

    def build(ends):
        stimulus = standard(slack_role['end'] + 40)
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
                last = ends.get(b, start + 400)
                for cycle in range(start, last + 1):
                    if cycle not in taken:
                        stimulus.cp[b][cycle] = junk(cycle)
                # a regular sample captured in the drop cycle would be dropped as well
                if b in ends:
                    for cycle in range(last + 1, last + 17):
                        stimulus.cp[b][cycle] = None
            else:
                first = xpol_cycle_for(start, stimulus.core_period, stimulus.xpol_period, stimulus.xpol_offset)
                last = ends.get(b, first + 400)
                for cycle in range(first, last + 1):
                    if stimulus.xp[b - 2][cycle] is None:
                        stimulus.xp[b - 2][cycle] = junk(cycle)
                # The sample before the dropped one waits in the holding register until the
                # restart has freed a word, so the branch sends nothing for two slots and no
                # regular sample is dropped behind it.
                if b in ends:
                    for cycle in range(last + 1, last + 17):
                        stimulus.xp[b - 2][cycle] = None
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
    place_slack3_rounds(stimulus, hop_link(27, len(slack_visible[0]) // 2 + 10), slack_visible, slack_role)

    def check(model):
        starved = [entry for entry in model.log if entry[1] == 'starve']
        expect(starved[0][2] == 2 and starved[0][0] - visible[silent[0] - 1] == 128, 'starve time')
        expect(set(entry[2] for entry in starved[1:]) == {1}, 'starved %s' % starved[:4])
        expect(len(starved) > 260, 'cp_div starved %d times' % (len(starved) - 1))
        overflow = [entry[2] for entry in model.log if entry[1] == 'overflow' and entry[0] < slack_visible[1][0]]
        expect(sorted(overflow) == [0, 1, 2, 3], 'overflow %s' % overflow)
        expect(read_of(model, 0x18, 0)[2] == 1, 'STARVED_2')
        expect([read_of(model, 0x18, 4)[b] >> 8 for b in range(4)] == [1, 1, 1, 1], 'OVERFLOW counts')
        expect(read_of(model, 0x18, 5)[1] == 0x01FF, 'STARVED_1 saturated')
        expect(read_of(model, 0x02, 0)[0] >> 2 & 0xF == 0xB, 'RUN mask while silent')
        expect([frame for frame in model.history if frame.start < slack_visible[1][0]][-1].present == [True] * 4,
               'not all present')
        starve.counts = (len(starved), overflow)
        starve.phases = check_slack3_rounds(model, slack_visible, slack_role)
    return stimulus, False, check


def pause():
    symbols = 700
    end = symbols * 16 + 2540
    link = hop_link(17, symbols + 300)
    visible = regular_visible(200, 2 * symbols + 280)
    gap = (900, 940)

    # Then cp_div is switched off and cp_main restarts at delay 256, its samples visible one
    # cycle after those of the cross-polar pair, so that it holds 257 samples at a frame start
    # and 259 at the next. There it joins, and its sample due seven cycles after that frame
    # start is presented in the start itself, one cycle after the sample that the join lets in.
    first_kept = 6
    tail = regular_visible(visible[-1] + 15, first_kept + 260 + JOIN_SETTLE + 6)
    join = tail[first_kept + 259]
    restart = tail[first_kept] - 1
    main = [when + (s >= first_kept) for s, when in enumerate(tail)]
    main[first_kept + 260] = join + 2

    # then cp_div returns and cp_main joins at delay 256 with the frames at slack 3
    slack_visible, slack_role = slack3_rounds(tail[-1] + 8, 0)
    stimulus = standard(slack_role['end'] + 40)
    initialize(stimulus, 10, control=ctrl(adapt=0), timing=0x0A04)
    stimulus.write(10, 0x10, 256)

    stimulus.place(link, visible, [-256, 0, 0, 0],
                   enabled=lambda b, s, when: not (b == 2 and gap[0] <= s < gap[1]))
    stimulus.link = link
    stimulus.write(visible[600], 0x04, REGULAR)
    stimulus.read(visible[gap[0]] + 60, 0x18, 4)
    stimulus.read(visible[gap[0]] + 90, 0x02, 1)
    stimulus.read(end - 150, 0x14, 4)
    stimulus.read(end - 120, 0x18, 4)
    stimulus.read(end - 90, 0x02, 1)

    tail_link = hop_link(26, len(tail) // 2 + 10)
    for s, when in enumerate(tail):
        stimulus.place_one(tail_link, 0, s, main[s], 0)
        for b in (1, 2, 3):
            stimulus.place_one(tail_link, b, s, when, 0)
    stimulus.write(tail[2], 0x04, ctrl(enable=0xD))
    stimulus.write(restart - 3, 0x10, 256)
    stimulus.read(tail[-1] - 40, 0x02, 1)
    stimulus.read(tail[-1] - 40, 0x14, 1)
    stimulus.read(tail[-1] - 40, 0x18, 1)

    stimulus.write(slack_visible[1][0], 0x04, REGULAR)
    place_slack3_rounds(stimulus, hop_link(25, len(slack_visible[0]) // 2 + 10), slack_visible, slack_role)

    def check(model):
        starved = [entry for entry in model.log if entry[1] == 'starve']
        expect([entry[2] for entry in starved] == [2], 'starved %s' % starved)
        expect(starved[0][0] - visible[gap[0] - 1] < 32, 'not starved at once')
        expect(not [entry for entry in model.log if entry[1] in ('drop', 'overflow') and entry[0] < end],
               'cp_main overflow')
        expect(read_of(model, 0x18, 1)[0] == 0 and read_of(model, 0x14)[0] == 0, 'cp_main events')
        expect([frame for frame in model.history if frame.start < tail[0]][-1].present == [True] * 4,
               'not all present')

        # the early sample at the join
        expect((restart, 0x10) in model.processed, 'DELAY_0 write moved')
        arrivals = model.copolar_visible_at[0]
        held = bisect.bisect_right(arrivals, join) - bisect.bisect_right(arrivals, restart)
        expect(held == 259, 'cp_main holds %d samples at the frame start' % held)
        joins = [entry for entry in model.log if entry[1] == 'join' and entry[0] > restart]
        expect(joins[:1] == [(join, 'join', 0, 1)], 'cp_main joins %s' % joins[:2])
        events = [entry for entry in model.log
                  if restart < entry[0] < tail[-1] and entry[1] in ('drop', 'overflow', 'starve')]
        expect(not events, 'cp_main events after its join %s' % events[:4])
        written = [arrivals.count(join + k) for k in range(1, 4)]
        expect(written[0] == 1 and sum(written[1:]) == 1, 'samples after the join %s' % written)
        frames = [frame for frame in model.history if join <= frame.start < tail[-1]]
        expect(all(frame.present == [True, False, True, True] for frame in frames), 'cp_main left the frames')
        found = [(address, data[0]) for cycle, address, data in read_times(model) if join < cycle < tail[-1]]
        expect([address for address, _ in found] == [0x02, 0x14, 0x18] and found[0][1] >> 2 & 0xFF == 0x0D and
               found[1][1] == 0 and found[2][1] == 0, 'STATUS, DROP_0 and EVENTS_0 after the join %s' % found)
        pause.early = (restart, join, written)
        pause.phases = check_slack3_rounds(model, slack_visible, slack_role)
    return stimulus, False, check


# The snapshot ring filled past its size on branch 0 alone after a core reset, in TRACK with a save in
# every symbol. Tap 0 of branch 0 is loaded with a count in each window, so that every entry holds its own
# value, and a commanded restore with RESTORE_AGE 5 falls where newest is 3 and selects past the ring's end.
RING_SYMBOLS = SNAP_ENTRIES + 16
RING_CYCLES = 200 + 16 * RING_SYMBOLS + 100


def snapshot_ring(stimulus, reset, starts=None, last=None):
    for t in range(reset, reset + 4):
        stimulus.core_reset[t] = 0
    stimulus.sync(reset + 10)
    control = ctrl(enable=1, order=1, adapt=0)
    stimulus.write(reset + 10, 0x04, [control, 12, 0x1F1F, 0x1F1F, 0xFFFF, 0xFFFF, 0x0050])
    stimulus.write(reset + 10, 0x0C, [8, 1])
    link = PulseLink(24, RING_SYMBOLS, [(0, 0.0)])
    stimulus.place(link, regular_visible(reset + 200, 2 * RING_SYMBOLS), [0, 0, 0, 0],
                   enabled=lambda b, s, when: b == 0)
    if starts is None:
        return

    # A load is applied at the first slot 0 after it, so it is written after the window of the frame
    # before. The restore command goes ahead of the last load, to be pending at this frame's monitor step.
    for index, start in enumerate(starts[:last + 1]):
        stimulus.read(start + 4, 0x1F, 1)
        if index == last:
            stimulus.write(start + 12, 0x04, ctrl(enable=1, order=1, adapt=0, restore=1))
        stimulus.write(start + 20, 0x21, [16 * (index + 1), 0, 1])
    after = starts[last + 1] + 60
    stimulus.read(after, 0x21, 1)
    stimulus.read(after, 0x1F, 1)
    stimulus.read(after, 0x02, 1)


def ring_frames(model, reset):
    """Frame starts after the reset, and the index of the save that makes newest 3 for the second time."""
    frames = [frame for frame in model.history if frame.start > reset]
    saves = [index for index, frame in enumerate(frames) if frame.save_entry is not None]
    return [frame.start for frame in frames], saves[SNAP_ENTRIES + 3]


def fade():
    symbols = 1900
    order = 3
    short = (500, 560)
    long = (1050, 1500)

    def cycle_of(symbol):
        return 200 + 16 * (symbol + 2) + 60

    end = symbols * 16 + 400

    def build(saves, ring=(None, None)):
        stimulus = standard(end + RING_CYCLES)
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
        stimulus.read(end - 120, 0x1F, 1)
        stimulus.read(end - 100, 0x02, 1)
        snapshot_ring(stimulus, end, *ring)
        stimulus.requests.sort(key=lambda request: request[0])
        return stimulus

    from generate import simulate
    model = simulate(build([]))
    saved = [frame for frame in model.history if frame.save_entry and frame.start < end]
    picks = [saved[0], saved[len(saved) // 2], saved[-1]]
    saves = [frame.start + 26 for frame in picks]
    ring = ring_frames(model, end)
    stimulus = build(saves, ring)

    def check(model):
        changes = [entry for entry in states(model) if entry[0] < end]
        expect(changes[0][1] == TRACK, 'first lock')
        fades = [entry for entry in changes if entry[1] == FADE]
        expect(len(fades) >= 5, 'fades %s' % changes)
        cycles = [entry[0] for entry in model.log if entry[1] == 'read' and entry[2] == 0x1F]
        snapshot = dict(zip(cycles, (data[0] for a, data in reads(model) if a == 0x1F)))
        during = [value for cycle, value in snapshot.items() if cycle_of(long[0]) < cycle < cycle_of(long[1])]
        expect(len(during) == 3 and len(set(during)) == 1, 'snapshots moved during the fade %s' % during)
        expect(snapshot[max(cycle for cycle in cycles if cycle < end)] != during[0], 'no save after relock')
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

        # ring reads, one a symbol, and the restore past the end of the ring
        ring_reads = [value for cycle, value in snapshot.items() if cycle > end]
        valid = [value >> 4 for value in ring_reads[:-1]]
        expect(valid == sorted(valid) and valid.count(SNAP_ENTRIES) >= 3 and ring_reads[-1] >> 4 == SNAP_ENTRIES,
               'valid does not saturate at %d: %s' % (SNAP_ENTRIES, valid))
        newest = [value & 0xF for value in ring_reads]
        expect(max(newest) == SNAP_ENTRIES - 1 and newest[-1] == 3, 'newest %s' % newest)
        restore = [entry for entry in model.log if entry[1] == 'restore' and entry[0] > end]
        expect(len(restore) == 1 and restore[0][2:] == ((3 - 5) % SNAP_ENTRIES, 3, SNAP_ENTRIES),
               'restore %s' % restore)
        contents = {}
        for frame in model.history:
            if end < frame.start < restore[0][0] and frame.save_entry is not None:
                contents[frame.save_entry] = frame.window[0][0][0]
        expect(len(set(contents.values())) == SNAP_ENTRIES, 'ring entries alike %s' % contents)
        expect(read_of(model, 0x21, 0) == [contents[restore[0][2]]], 'restored tap %s' % read_of(model, 0x21, 0))
        expect(read_of(model, 0x02, 2)[0] & 3 == FADE, 'not in FADE after the restore')
        fade.ring = (newest, valid, restore[0][2:], contents)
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

    # bursts overflow every buffer well before the reset, so no event count is zero when it comes
    taken = set(when - 2 for when in visible)
    burst = range(2000, 2400)
    for cycle in burst:
        for b in range(2):
            if cycle not in taken:
                stimulus.cp[b][cycle] = junk(cycle)
    first = xpol_cycle_for(burst[0], stimulus.core_period, stimulus.xpol_period, stimulus.xpol_offset)
    for cycle in range(first, first + len(burst)):
        for b in range(2):
            if stimulus.xp[b][cycle] is None:
                stimulus.xp[b][cycle] = junk(cycle)
    stimulus.read(burst[-1] + 600, 0x18, 4)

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
    stimulus.read(rise + 10, 0x18, 4)
    initialize(stimulus, rise + 10, timing=0x0A04)
    stimulus.read(stimulus.core_cycles - 100, 0x02, 2)

    def check(model):
        accepted = [t for t, word in model.accepted]
        expect(rise + 2 in accepted, 'held word not accepted after the reset')
        values = read_of(model, 0x04, 0)
        expect(values[1] == 12, 'spurious MU write')
        expect(read_of(model, 0x0B, 0) == [0, 256, 1024, 8], 'spurious write')
        events = [data for address, data in reads(model) if address == 0x18]
        expect(len(events) == 2 and all(value >> 8 for value in events[0]), 'overflows before the reset %s' % events)
        expect(events[1] == [0, 0, 0, 0], 'event counts after the reset %s' % events[1:])
        expect(model.responses.count(SYNC) >= 2, 'no status packet after reset')
        starts = [frame.start for frame in model.history]
        expect(any(start > rise for start in starts), 'no frames after reset')
    return stimulus, False, check


def xpol_reset():
    period = 7519
    offset = 210
    cycles = 6900
    symbols = (cycles - 300) // 16
    link = hop_link(20, symbols + 10)
    visible = regular_visible(200, 2 * symbols)

    # The reset ends so that the first acting clk_xpol cycle offers an older sample. The input
    # registers act again four edges after the pin rises, two for the reset synchronizer and
    # two for xpol_running.
    slot = 2 * 230
    first_acting = xpol_cycle_for(visible[slot], CORE_PERIOD, period, offset)
    rise = first_acting - 4
    fall = rise - 40
    fall_core = int((offset + fall * period) // CORE_PERIOD)
    rise_core = int((offset + rise * period) // CORE_PERIOD)

    # dense bursts on both cross-polar branches drop samples shortly before that reset
    burst = range(fall - 500, fall - 100)

    # Before that reset the taps of the cross-polar branches are loaded, so that both new
    # samples of each branch show in every symbol. After it the pin falls once in each
    # cycle from F - 3 to F + 8 around a frame start F, and at last for a single clk_xpol
    # cycle while all four branches run.
    setup = 2000
    loads = [(2, 0, 16384, 0), (2, 1, 0, 16384), (3, 0, 9000, 0), (3, 1, 0, 9000)]
    offsets = range(-3, 9)
    hold = 50
    settle = 200

    def pin_time(j):
        return offset + j * period + 1000

    def clear_of_core_edge(j):
        phase = pin_time(j) % CORE_PERIOD
        return 200 <= phase <= CORE_PERIOD - 200

    def build(pulses):
        stimulus = standard(cycles, xpol_period=period, xpol_offset=offset)
        initialize(stimulus, 10, timing=0x0A04)
        for j in range(fall, rise):
            stimulus.xpol_reset[j] = 0
        for first, last in pulses:
            for j in range(first, last):
                stimulus.xpol_reset[j] = 0
        start_xp = 12
        stimulus.place(link, visible, [0, 0, 0, 0],
                       enabled=lambda b, s, when: b < 2 or s >= start_xp)
        for j in burst:
            for samples in stimulus.xp:
                if samples[j] is None:
                    samples[j] = junk(j)

        # a sample offered in the last cycle before the inputs act again is neither written nor dropped
        for samples in stimulus.xp:
            expect(samples[first_acting - 1] is None and samples[first_acting] is not None, 'first acting slot')
            samples[first_acting - 1] = junk(first_acting)
        stimulus.link = link
        stimulus.write(setup, 0x04, ctrl(adapt=0))
        stimulus.write(setup, 0x06, 0x1F1F)
        for k, (branch, tap, value_i, value_q) in enumerate(loads):
            stimulus.write(setup + 100 * (k + 1), 0x20, branch | (tap << 2))
            stimulus.write(setup + 100 * (k + 1), 0x21, [value_i, value_q, 1])
        stimulus.read(fall_core - 40, 0x14, 8)
        stimulus.read(fall_core + 20, 0x02, 1)
        stimulus.read(rise_core + 20, 0x14, 8)
        stimulus.read(stimulus.core_cycles - 100, 0x02, 1)
        stimulus.read(stimulus.core_cycles - 80, 0x14, 8)
        return stimulus

    # Frame starts follow the co-polar pairs, which the resets leave alone, so one run
    # without them places every reset.
    from generate import simulate
    starts = [frame.start for frame in simulate(build([])).history]
    pulses = []
    earliest = (offset + rise * period) // CORE_PERIOD + 64
    for shift in offsets:
        for start in starts:
            cycle = start + shift
            j = math.ceil((cycle * CORE_PERIOD - offset - 1000) / period)
            if start >= earliest and pin_time(j) // CORE_PERIOD == cycle and clear_of_core_edge(j):
                break
        last = j + hold
        while not clear_of_core_edge(last):
            last += 1
        pulses.append((j, last))
        earliest = pin_time(last) // CORE_PERIOD + 64

    # The short pulse stops the inputs for three clk_xpol cycles, placed so that they cover
    # a cross-polar sample and that a frame starts after the pin falls but before the first
    # OFF cycle.
    offers = [j for j, sample in enumerate(build([]).xp[0]) if sample is not None]

    def first_off(j):
        return (offset + (j + 2) * period) // CORE_PERIOD + 2

    j = math.ceil((earliest + settle - 1) * CORE_PERIOD / period)
    while not (clear_of_core_edge(j) and clear_of_core_edge(j + 1) and set(offers) & {j + 2, j + 3, j + 4} and
               [start for start in starts if pin_time(j) // CORE_PERIOD < start < first_off(j)]):
        j += 1
        expect(j < cycles - 400, 'no place for the short pulse')
    pulses.append((j, j + 1))
    stimulus = build(pulses)
    windows = [(pin_time(first) // CORE_PERIOD, pin_time(last) // CORE_PERIOD) for first, last in pulses]

    def check(model):
        # joins at the start, after the bursts and after the first reset
        xpol = [entry for entry in model.log if entry[1] == 'join' and entry[2] in (2, 3)]
        expect(len([entry for entry in xpol if entry[0] < windows[0][0]]) == 6, 'joins %s' % xpol)

        # drop counts survive every reset and each drop counted one overflow
        overflow = [entry for entry in model.log if entry[1] == 'overflow']
        expect(all(entry[0] < fall_core for entry in overflow), 'overflow %s' % overflow)
        counts = [read_of(model, 0x14, k) for k in range(3)]
        expect(counts[0][2] > 0 and counts[0][3] > 0, 'no cross-polar drop before the reset %s' % counts[0])
        expect(counts[1] == counts[0] and counts[2] == counts[0], 'drop counts %s' % counts)
        expect([counts[0][b + 4] >> 8 for b in (2, 3)] == counts[0][2:4], 'OVERFLOW counts %s' % counts[0])
        xpol_reset.drops = counts[0][2:4]
        expect(read_of(model, 0x02, 0)[0] >> 2 & 0xF == 0x3, 'RUN mask during the reset')
        expect(model.history[-1].present == [True] * 4, 'not all present')
        written = model.xpol_writes
        when = offset + (first_acting + 2) * period
        expect(when in written, 'sample of the first acting cycle lost')
        expect(when - period not in written, 'sample offered before the inputs act written')
        expect([model.taps[b][p] for b, p, _, _ in loads] == [(i, q) for _, _, i, q in loads], 'tap loads')

        # The branches are OFF from the second clk_core edge after xpol_running falls, two
        # clk_xpol edges after the pin, up to the second clk_core edge after it rises, four
        # clk_xpol edges after the pin. The frame that starts before the first OFF cycle keeps
        # its cross-polar samples.
        found = []
        ends = [first for first, _ in windows[1:]] + [stimulus.core_cycles]
        for (first, last), (down, up), end in zip(pulses, windows, ends):
            off = first_off(first)
            on = (offset + (last + 4) * period) // CORE_PERIOD + 2
            seen = [t for t in range(down, end) if model.xpol_seen[t]]
            expect(seen == list(range(off, on)), 'OFF in %s after a fall in %d' % (seen[:1] + seen[-1:], down))
            near = [frame for frame in model.history if down - 8 <= frame.start < down + 8]
            found.append(down - near[0].start)
            before = [frame for frame in model.history if frame.start < off][-1]
            expect(before.present[2] and before.present[3], 'frame %d before OFF in %d' % (before.start, off))
            rejoined = set(entry[2] for entry in xpol if up < entry[0] < end)
            expect(rejoined == {2, 3}, 'no rejoin after the reset in %d' % down)
        expect(found[:-1] == list(offsets), 'falls at %s from a frame start' % found)
        xpol_reset.falls = found

        # the short pulse: all four branches in the frame before, a frame without the
        # cross-polar pair, the rejoin, and no frame start missed
        down, up = windows[-1]
        off = first_off(pulses[-1][0])
        around = [frame for frame in model.history if down - 160 <= frame.start < down + 160]
        expect(all(frame.present == [True] * 4 for frame in around if frame.start < off), 'not all running')
        expect([frame for frame in around if down < frame.start < off], 'no frame start between fall and OFF')
        expect([frame for frame in around if frame.start >= off and frame.present == [True, True, False, False]],
               'cross-polar pair never left out')
        expect(around[-1].present == [True] * 4, 'no rejoin after the short pulse')
        expect(set(b.start - a.start for a, b in zip(around, around[1:])) == {16}, 'frame starts missed')
        stopped = [j for j in offers if pulses[-1][0] + 2 <= j < pulses[-1][0] + 5]
        expect(offset + (stopped[0] + 2) * period not in written, 'sample written through the short pulse')
        xpol_reset.pulse = (down, off, around)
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


# Both timing-loop terms in both directions, on branch 0 alone after a core reset. Each segment gives
# tau, its register writes, its tap loads and the symbols between its two TIMING_INTEG reads, which
# follow SETTLE symbols into it. The detector runs with the reset taps and no centring term, the
# centring term with TI 31 and the peak moved by one sample against tau, so the detector sees
# on-time samples.
SETTLE = 8
MIDDLE = TAPS // 2
TIMING_SEGMENTS = [
    (-0.25, [], [], 200),
    (0.25, [], [], 200),
    (-0.5, [(0x07, 0x1F1F), (0x0A, 0x0104)], [(MIDDLE, 0), (MIDDLE - 1, 16384)], 24),
    (0.5, [], [(MIDDLE - 1, 0), (MIDDLE + 1, 16384)], 24),
    (0.0, [], [(MIDDLE + 1, 0), (MIDDLE, 16384)], 24),
]
TIMING_SYMBOLS = sum(2 * SETTLE + span for _, _, _, span in TIMING_SEGMENTS)
TIMING_CYCLES = 200 + 16 * TIMING_SYMBOLS + 100


def timing_directions(stimulus, reset):
    for t in range(reset, reset + 4):
        stimulus.core_reset[t] = 0
    stimulus.sync(reset + 10)
    stimulus.write(reset + 10, 0x04, [ctrl(enable=1, order=1, adapt=0), 12, 0x1F1F, 0x081F, 0, 512, 0x0004])
    stimulus.write(reset + 10, 0x0F, 512)

    first = reset + 200
    offsets = []
    start = 0
    for tau, settings, loads, span in TIMING_SEGMENTS:
        offsets.append((start, tau))
        at = first + 16 * start - 16
        for address, value in settings:
            stimulus.write(at, address, value)
        for tap, value in loads:
            stimulus.write(at, 0x20, [tap << 2, value, 0, 1])
            at += 40
        for symbol in (start + SETTLE, start + SETTLE + span):
            stimulus.read(first + 16 * symbol + 20, 0x1E, 1)
        start += 2 * SETTLE + span
    link = PulseLink(23, TIMING_SYMBOLS, offsets)
    stimulus.place(link, regular_visible(first, 2 * TIMING_SYMBOLS), [0, 0, 0, 0],
                   enabled=lambda b, s, when: b == 0)


def timing_reads(model, reset):
    """TIMING_INTEG reads after the reset, each with the loop updates between it and the next."""
    cycles = [entry[0] for entry in model.log if entry[1] == 'read' and entry[2] == 0x1E and entry[0] > reset]
    values = [signed(data[0], 16) for address, data in reads(model) if address == 0x1E]
    updates = [frame.start + 37 for frame in model.history if frame.start > reset]
    pairs = []
    for k in range(0, len(cycles), 2):
        count = sum(1 for update in updates if cycles[k] <= update < cycles[k + 1])
        pairs.append((values[k], values[k + 1], count))
    return pairs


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
    end = visible[-1] + 100
    stimulus = standard(end + TIMING_CYCLES)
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
    stimulus.read(end - 100, 0x02, 1)
    stimulus.read(end - 80, 0x1F, 1)
    timing_directions(stimulus, end)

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

        pairs = timing_reads(model, end)
        expect(len(pairs) == len(TIMING_SEGMENTS), 'TIMING_INTEG reads %s' % pairs)
        (early, later, _), (late, sooner, _) = pairs[:2]
        expect(later > early, 'detector does not raise integ_t on early samples %s' % pairs)
        expect(sooner < late, 'detector does not lower integ_t on late samples %s' % pairs)
        for (before, after, count), sign in zip(pairs[2:4], (1, -1)):
            expect(count >= 16 and abs((after - before) * 65536 - sign * 16384 * count) < 65536,
                   'centring term %s' % pairs)
        expect(pairs[4][0] == pairs[4][1], 'centring term with the peak in the middle %s' % pairs)
        taps.timing = pairs
    return stimulus, False, check


def stream_index(link, frame, branch):
    """Link index of the newest sample of a branch in a frame, or None unless exactly one matches."""
    newest, older = frame.line[branch][0], frame.line[branch][1]
    guess = (frame.start - 200) // 8
    found = [index for index in range(guess - 60, guess + 20)
             if unpack_sample(link.sample(branch, index)) == newest and
             unpack_sample(link.sample(branch, index - 1)) == older]
    return found[0] if len(found) == 1 else None


def check_alignment(link, frames, name):
    # every present branch within one sample of cp_div, whose stream keeps lag 0
    offsets = []
    for frame in frames:
        reference = stream_index(link, frame, 1)
        expect(reference is not None, '%s: cp_div sample not found in frame %d' % (name, frame.start))
        row = []
        for b in range(BRANCHES):
            if not frame.present[b]:
                row.append(None)
                continue
            index = stream_index(link, frame, b)
            expect(index is not None and abs(index - reference) <= 1,
                   '%s: branch %d at %s against cp_div at %d in frame %d' % (name, b, index, reference, frame.start))
            row.append(index - reference)
        offsets.append(row)
    return offsets


FADE_SLOTS = 50


def fade_rejoin(periods):
    """A branch at delay 256 fades past 16 STARVE cycles, starves and rejoins, first cp_main, then xp_main.

    While the faded branch is silent in RUN it holds the frames back, and the other three build a
    backlog, so the frames resume with a reference slack above 3. The branch refills to 259
    samples and can join only after the running branches have shed that backlog. Between the two
    fades cp_main moves to delay 0 and xp_main to 256, each with a stream that the front end
    shifts to match, so that both are aligned again once xp_main has refilled."""
    slots = 1830
    fades = {0: 320, 2: 1221}
    moved = 910
    visible = regular_visible(200, slots)
    stimulus = standard(visible[-1] + 120)
    link = hop_link(31 + periods, slots // 2 + 200)
    initialize(stimulus, 10, timing=0x0A04)
    stimulus.write(10, 0x0E, periods)
    stimulus.write(10, 0x10, 256)

    def latency(b, s):
        if b == 0:
            return -256 if s < moved else 0
        if b == 2:
            return 0 if s < moved else -256
        return 0

    def enabled(b, s, when):
        return not (b in fades and fades[b] <= s < fades[b] + FADE_SLOTS)
    stimulus.place(link, visible, latency, enabled=enabled)
    stimulus.link = link

    # status after each rejoin, and between them the path delays move, cp_main first
    reads = {0: visible[moved] - 100, 2: visible[-1] - 100}
    for b, cycle in reads.items():
        stimulus.read(cycle, 0x02, 1)
        stimulus.read(cycle, 0x14, 4)
        stimulus.read(cycle, 0x18, 4)
        if b == 0:
            stimulus.write(visible[moved] - 12, 0x10, 0)
            stimulus.write(visible[moved] - 6, 0x12, 256)

    def check(model):
        name = 'STARVE %d' % periods
        found = read_times(model)
        results = []
        for b, fade in fades.items():
            branch = ('cp_main', 'cp_div', 'xp_main', 'xp_div')[b]
            first = visible[fade] - 16
            end = reads[b]
            arrivals = arrival_cycles(model, b)
            last = arrivals[bisect.bisect_left(arrivals, visible[fade]) - 1]
            events = [entry for entry in model.log
                      if first <= entry[0] < end and entry[1] in ('drop', 'overflow', 'starve')]
            expect(events == [(last + 16 * periods, 'starve', b)],
                   '%s: %s events %s, last sample visible in %d' % (name, branch, events[:4], last))
            back = visible[fade + FADE_SLOTS]
            joins = [entry for entry in model.log if back <= entry[0] < end and entry[1] == 'join' and entry[2] == b]
            expect(len(joins) == 1, '%s: %s rejoins %s after its fade' % (name, branch, joins))
            join = joins[0][0]

            # the first frame start at which the branch holds 259 samples again comes before its join
            starts = [frame.start for frame in model.history]
            full = arrivals[bisect.bisect_right(arrivals, events[0][0]) + 258]
            waited = bisect.bisect_left(starts, join) - bisect.bisect_left(starts, full)
            expect(waited >= 1, '%s: %s joined at the first frame with 259 samples' % (name, branch))

            frames = [frame for frame in model.history if join <= frame.start < end]
            expect(all(frame.present == [True] * 4 for frame in frames), '%s: %s left the frames' % (name, branch))
            before = [frame for frame in model.history if frame.start < visible[fade]][-1]
            offsets = check_alignment(link, [before] + frames[:4] + frames[-4:], name)
            running = [c for c in range(BRANCHES) if c != b]
            expect(all([row[c] for c in running] == [offsets[0][c] for c in running] for row in offsets),
                   '%s: running branches moved against each other %s' % (name, offsets))

            status = [(cycle, data) for cycle, address, data in found if address == 0x02 and first < cycle < end + 60]
            drop = [data for cycle, address, data in found if address == 0x14 and first < cycle < end + 60]
            count = [data for cycle, address, data in found if address == 0x18 and first < cycle < end + 60]
            expect(len(status) == 1 and status[0][0] - join >= 2000 and status[0][1][0] >> 2 & 0xF == 0xF,
                   '%s: STATUS %s, %s joined in %d' % (name, status, branch, join))
            expect(drop == [[0, 0, 0, 0]], '%s: DROP %s' % (name, drop))
            expect(count == [[1, 0, 0, 0] if b == 0 else [1, 0, 1, 0]], '%s: EVENTS %s' % (name, count))
            results.append((branch, last + 16 * periods, join, waited))
        fade_rejoin.results[periods] = results
    return stimulus, False, check


fade_rejoin.results = {}


def rejoin_2():
    return fade_rejoin(2)


def rejoin_8():
    return fade_rejoin(8)


def empty_run():
    """RUN empties and the frames restart from FILL at reference slack 4 while cp_main fills at delay 256.

    cp_div runs alone while it is silent, because both cross-polar branches restart, so no frame
    starts. It starves when the cross-polar branches hold four and five samples, and in that cycle
    they start the frames at slack 4. cp_main, restarted at delay 256 beforehand, must still join."""
    slots = 820
    silent = (60, 100)
    visible = regular_visible(200, slots)
    stimulus = standard(visible[-1] + 30)
    link = hop_link(35, slots // 2 + 200)
    initialize(stimulus, 10, timing=0x0A04)
    stimulus.write(10, 0x10, 256)
    stimulus.place(link, visible, [-256, 0, 0, 0],
                   enabled=lambda b, s, when: not (b == 1 and silent[0] <= s < silent[1]))
    stimulus.link = link

    # xp_div restarts one sample ahead of xp_main, each in the cycle before a sample is visible
    starved = visible[silent[0] - 1] + 16 * 8
    kept = {2: 4, 3: 5}
    from generate import simulate
    model = simulate(stimulus)
    for b in (3, 2):
        arrivals = arrival_cycles(model, b)
        restart = arrivals[bisect.bisect_right(arrivals, starved) - kept[b]] - 1
        stimulus.write(restart - 3, 0x10 + b, 0)
    end = visible[-1] - 60
    stimulus.read(end, 0x02, 1)
    stimulus.read(end, 0x14, 4)
    stimulus.read(end, 0x18, 4)

    def check(model):
        starves = [entry for entry in model.log if entry[1] == 'starve']
        expect(starves == [(starved, 'starve', 1)], 'starved %s, cp_div due in %d' % (starves, starved))
        events = [entry for entry in model.log if entry[1] in ('drop', 'overflow')]
        expect(not events, 'events %s' % events[:4])

        # the frame start in the cycle in which cp_div starves finds RUN empty
        frames = {frame.start: frame for frame in model.history}
        starts = sorted(frames)
        before = starts[bisect.bisect_left(starts, starved) - 1]
        expect(frames[before].present == [False, True, True, True], 'frame before the restarts %s' %
               frames[before].present)
        restarts = {address - 0x10: cycle for cycle, address in model.processed if address in (0x12, 0x13)}
        expect(before < min(restarts.values()), 'DELAY_2 and DELAY_3 written in %s' % restarts)
        expect(starved in frames and frames[starved].present == [False, False, True, True],
               'no frame start from FILL when cp_div starves in %d' % starved)

        # reference slack 4 from the counts since the restarts and from the joins
        counts = {}
        for b, restart in restarts.items():
            arrivals = arrival_cycles(model, b)
            counts[b] = bisect.bisect_right(arrivals, starved) - bisect.bisect_right(arrivals, restart)
        expect(counts == {2: 4, 3: 5}, 'counts at the restart from FILL %s' % counts)
        joins = [entry for entry in model.log if entry[0] == starved and entry[1] == 'join']
        expect(sorted(joins) == [(starved, 'join', 2, 0), (starved, 'join', 3, 1)], 'joins %s' % joins)

        # cp_main holds 259 samples at a frame start at slack 4 and joins at the next, at slack 2
        arrivals = arrival_cycles(model, 0)
        full = arrivals[258]
        joined = [entry for entry in model.log if entry[1] == 'join' and entry[2] == 0]
        expect(len(joined) == 1, 'cp_main joins %s, 259 samples from %d' % (joined, full))
        join = joined[0][0]
        waited = bisect.bisect_left(starts, join) - bisect.bisect_left(starts, full)
        expect(waited == 1, 'cp_main joined in %d, %d frame starts after it held 259 samples in %d' %
               (join, waited, full))
        rejoined = [entry for entry in model.log if entry[0] > starved and entry[1] == 'join' and entry[2] == 1]
        expect(len(rejoined) == 1 and rejoined[0][0] < full, 'cp_div joins %s' % rejoined)
        later = [frame for frame in model.history if join <= frame.start < end]
        expect(all(frame.present == [True] * 4 for frame in later), 'cp_main left the frames')
        check_alignment(link, later[:4] + later[-4:], 'empty RUN')

        found = read_times(model)
        status = [(cycle, data[0]) for cycle, address, data in found if address == 0x02 and cycle > join]
        expect(len(status) == 1 and status[0][0] - join >= 2000 and status[0][1] >> 2 & 0xF == 0xF,
               'STATUS %s, cp_main joined in %d' % (status, join))
        counted = [data for cycle, address, data in found if address in (0x14, 0x18) and cycle > join]
        expect(counted == [[0, 0, 0, 0], [0, 1, 0, 0]], 'DROP and EVENTS %s' % counted)
        empty_run.result = (starved, counts, join, waited)
    return stimulus, False, check


PHASE_FADE = 10
PHASE_ROUND = 291


def rejoin_phases():
    """cp_main at delay 256 starves and refills eight times, its samples visible 0 to 7 cycles after the others'.

    Each fade leaves the frames resuming with the backlog of the other three branches, at slack 4
    or 5, so cp_main waits in FILL at 259 samples until they have discarded it. Its last sample
    before each fade is held back to the others' next arrival, so that it starves on their arrival
    pattern and the frames resume on it."""
    phases = [0, 1, 2, 3, 4, 5, 6, 7]
    lead = 281
    fades = [lead + k * PHASE_ROUND for k in range(len(phases))]
    slots = fades[-1] + PHASE_ROUND + 40
    visible = regular_visible(200, slots)
    stimulus = standard(visible[-1] + 30)
    link = hop_link(41, slots // 2 + 200)
    initialize(stimulus, 10, timing=0x0A04)
    stimulus.write(10, 0x0E, 2)
    stimulus.write(10, 0x10, 256)

    # cp_main keeps its stream index and moves only its arrival cycles
    main = {s: visible[s] for s in range(lead)}
    for k, (fade, following) in enumerate(zip(fades, fades[1:] + [slots])):
        for s in range(fade + PHASE_FADE, following):
            main[s] = visible[s] + phases[k]
        if following < slots and phases[k]:
            main[following - 1] = visible[following]
    stimulus.place(link, visible, [0, 0, 0, 0], enabled=lambda b, s, when: b > 0)
    for s, when in main.items():
        stimulus.place_one(link, 0, s, when, -256)
    stimulus.link = link

    end = visible[-1] - 100
    stimulus.read(end, 0x02, 1)
    stimulus.read(end, 0x14, 4)
    stimulus.read(end, 0x18, 4)

    def check(model):
        events = [entry for entry in model.log if entry[1] in ('drop', 'overflow')]
        expect(not events, 'events %s' % events[:4])
        arrivals = arrival_cycles(model, 0)
        reference = arrival_cycles(model, 1)
        others = set(reference) & set(arrival_cycles(model, 2)) & set(arrival_cycles(model, 3))
        starts = [frame.start for frame in model.history]
        frames = {frame.start: frame for frame in model.history}
        starves = [entry for entry in model.log if entry[1] == 'starve' and entry[0] < end]
        joins = [entry for entry in model.log if entry[1] == 'join' and entry[0] > visible[lead]]
        trims = [entry for entry in model.log if entry[1] == 'trim']

        # each round starves 16 STARVE cycles after its last sample and ends where the next one starves
        due = [arrivals[bisect.bisect_right(arrivals, visible[fade]) - 1] + 16 * 2 for fade in fades]
        found = []
        for k, fade in enumerate(fades):
            name = 'round %d, phase %d' % (k, phases[k])
            starved = due[k]
            finish = due[k + 1] if k + 1 < len(phases) else end
            starved_here = [entry for entry in starves if visible[fade] <= entry[0] < finish]
            expect(starved_here == [(starved, 'starve', 0)],
                   '%s: starved %s, due in %d' % (name, starved_here, starved))
            round_starts = [start for start in starts if starved <= start < finish]
            expect(round_starts[0] == starved and all(start in others for start in round_starts),
                   '%s: frame starts off the others\' arrivals %s' %
                   (name, [start for start in round_starts if start not in others][:4]))

            # the 259th sample after the restart, and the first frame start that holds it
            back = visible[fade + PHASE_FADE]
            full = arrivals[bisect.bisect_right(arrivals, starved) + 258]
            held = starts[bisect.bisect_left(starts, full)]
            joined = [entry for entry in joins if starved <= entry[0] < finish]
            expect(len(joined) == 1 and joined[0][2] == 0,
                   '%s: joins %s, cp_main holds 259 samples from the frame start %d' % (name, joined, held))
            join = joined[0][0]
            waited = bisect.bisect_left(starts, join) - bisect.bisect_left(starts, held)
            expect(waited == 1, '%s: cp_main joined in %d, %d frame starts after it held 259 samples in %d' %
                   (name, join, waited, held))

            # backlog as the slack of cp_div, and its discard after the frame start at 259 samples
            backlog = [bisect.bisect_right(reference, start) - stream_index(link, frames[start], 1)
                       for start in (starved, held, join)]
            expect(backlog[0] in (4, 5) and backlog[1] == backlog[0] and backlog[2] == backlog[0] - 2,
                   '%s: cp_div slack %s at the resumed frames, at 259 samples and at the join' % (name, backlog))
            shed = sorted((entry[0], entry[2]) for entry in trims if starved <= entry[0] < finish)
            expect(shed == sorted((held + i, b) for i in (1, 2) for b in (1, 2, 3)),
                   '%s: running branches discarded %s, frame start %d' % (name, shed, held))

            # phase of the returned samples against the others' arrivals and the frame start
            returned = [cycle for cycle in arrivals if back <= cycle <= join]
            offsets = set(cycle - reference[bisect.bisect_right(reference, cycle) - 1] for cycle in returned)
            phase = arrivals[bisect.bisect_left(arrivals, held)] - held
            expect(offsets == {phase}, '%s: arrivals %s after the others\', %d after the frame start' %
                   (name, sorted(offsets), phase))

            later = [frames[start] for start in round_starts if start >= join]
            expect(all(frame.present == [True] * 4 for frame in later), '%s: cp_main left the frames' % name)
            check_alignment(link, later, name)
            found.append((phase, starved, backlog[0], held, join, joined[0][3]))
        expect(len(starves) == len(phases), 'starved %s' % starves)
        expect(sorted(entry[0] for entry in found) == list(range(8)), 'phases %s' % found)

        counted = [(address, data) for cycle, address, data in read_times(model) if cycle >= end]
        expect(len(counted) == 3 and counted[0][1][0] >> 2 & 0xF == 0xF, 'STATUS %s' % counted[:1])
        expect(counted[1:] == [(0x14, [0, 0, 0, 0]), (0x18, [len(phases), 0, 0, 0])],
               'DROP and EVENTS %s' % counted[1:])
        rejoin_phases.result = found
    return stimulus, False, check


BRANCH_NAMES = ('cp_main', 'cp_div', 'xp_main', 'xp_div')
SWING_LEAD = 272
SWING_SLOTS = 16
SWING_STEPS = (None, 0, 1, 2, 3, 4, 5, 6)


def jitter_swing(full, swinging):
    """A branch in RUN swings from 7 cycles early to 7 cycles late at all 16 arrival phases against the frames.

    A sample 7 cycles early followed by one 7 late leaves the branch silent for 22 cycles, while the
    branch at delay 256 holds 258 samples from the last arrival of each pair up to the frame start.
    Each round swings the sample that completes a pair and then the one that opens a pair. The
    second swing holds the frame start back to its late sample, so the frames then start 7 cycles
    after the pairs. Before the next round every stream steps later, which sets the lag of the
    frames behind the pairs to 7, 6 and so on down to 1, after a first round at lag 0, and each lag
    places the two early samples of its round at two of the 16 phases."""
    slots = SWING_LEAD + len(SWING_STEPS) * SWING_SLOTS + 40
    nominal = regular_visible(200, slots)
    swings = []
    for k, step in enumerate(SWING_STEPS):
        first = SWING_LEAD + k * SWING_SLOTS
        if step:
            nominal[first:] = [when + step for when in nominal[first:]]
        swings += [(first + 1, first + 2), (first + 6, first + 7)]
    visible = [list(nominal) for b in range(BRANCHES)]
    for early, late in swings:
        visible[swinging][early] -= 7
        visible[swinging][late] += 7

    stimulus = standard(nominal[-1] + 40)
    link = hop_link(51 + swinging, slots // 2 + 200)
    initialize(stimulus, 10, timing=0x0A04)
    stimulus.write(10, 0x10 + full, 256)
    for b in range(BRANCHES):
        for s, when in enumerate(visible[b]):
            stimulus.place_one(link, b, s, when, -256 if b == full else 0)
    stimulus.link = link
    end = nominal[-1] - 100
    stimulus.read(end, 0x02, 1)
    stimulus.read(end, 0x14, 4)
    stimulus.read(end, 0x18, 4)

    def check(model):
        name = '%s swings beside %s' % (BRANCH_NAMES[swinging], BRANCH_NAMES[full])
        events = [entry for entry in model.log if entry[1] in ('drop', 'overflow', 'starve')]
        expect(not events, '%s: events %s' % (name, events[:4]))
        arrivals = arrival_cycles(model, swinging)
        expect(arrivals[:slots] == visible[swinging], '%s: arrivals moved' % name)

        # the phase of each early sample's nominal cycle after the frame start before it
        starts = [frame.start for frame in model.history]
        phases = []
        for k, (early, late) in enumerate(swings):
            expect(arrivals[late] - arrivals[early] == 22, '%s: swing %d silent for %d cycles' %
                   (name, k, arrivals[late] - arrivals[early]))
            start = starts[bisect.bisect_right(starts, nominal[early]) - 1]
            phases.append(nominal[early] - start)

            # the second swing of a round starts its frame with the late sample
            if k % 2:
                expect(arrivals[late] in starts, '%s: no frame start with the late sample of swing %d in %d' %
                       (name, k, arrivals[late]))
        expect(sorted(phases) == list(range(16)), '%s: phases %s' % (name, phases))

        frames = [frame for frame in model.history if visible[swinging][swings[0][0]] - 16 <= frame.start < end]
        expect(all(frame.present == [True] * 4 for frame in frames), '%s: branch left the frames' % name)
        check_alignment(link, frames, name)
        counted = [(address, data) for cycle, address, data in read_times(model) if cycle >= end]
        expect(len(counted) == 3 and counted[0][1][0] >> 2 & 0xF == 0xF, '%s: STATUS %s' % (name, counted[:1]))
        expect(counted[1:] == [(0x14, [0, 0, 0, 0]), (0x18, [0, 0, 0, 0])], '%s: DROP and EVENTS %s' %
               (name, counted[1:]))
        jitter_swing.phases[swinging] = phases
    return stimulus, False, check


jitter_swing.phases = {}


def swing_cp():
    return jitter_swing(0, 1)


def swing_xp():
    return jitter_swing(2, 3)


EARLY_ROUNDS = 16
EARLY_SPAN = 274
EARLY_LAG = 7


def early_join(branch):
    """A branch refills at delay 256 while the other three present a few samples 7 cycles early, at all 16 phases.

    The branch first runs at delay 0 with its samples 7 cycles after the others', so the frames
    start 7 cycles after the others' pairs. Every stream then moves one sample earlier, and the
    frames run at slack 3 every 16 cycles. In each round the branch restarts at delay 256. From the
    frame start before the one at which it first holds 259 samples, the other three present their
    next three samples 7 cycles early, so they hold slack 4 at that start and the branch cannot join
    there. No branch has starved, so the running branches hold no backlog and must not discard, and
    the branch joins at the next frame start. The rounds restart the branch on even and odd samples
    in turn, which gives two phases 8 cycles apart, and its stream steps one cycle ahead before every
    second round, so that it stays within one sample of the others."""
    slots = JOIN_LEAD + EARLY_ROUNDS * EARLY_SPAN + 40
    nominal = [regular_visible(200, slots) for b in range(BRANCHES)]
    nominal[branch][4:] = [when + EARLY_LAG for when in nominal[branch][4:]]
    for times in nominal:
        times[SLACK_GAIN] -= 4
        for s in range(SLACK_GAIN + 1, slots):
            times[s] -= 8
    times = nominal[branch]
    restarts = []
    for k in range(EARLY_ROUNDS):
        slot = JOIN_LEAD + k * EARLY_SPAN + 2 + k % 2
        restarts.append(times[slot])
        if k and k % 2 == 0:
            for s in range(slot + 2, slots):
                times[s] -= 1
    link = hop_link(55 + branch, slots // 2 + 200)
    end = nominal[1][-1] - 60

    def build(visible):
        stimulus = standard(nominal[1][-1] + 40)
        initialize(stimulus, 10, timing=0x0A04)
        stimulus.write(10, 0x0E, 0)
        for b in range(BRANCHES):
            for s, when in enumerate(visible[b]):
                stimulus.place_one(link, b, s, when, -256 if b == branch else 0)
        stimulus.link = link
        for cycle in restarts:
            stimulus.write(cycle - 3, 0x10 + branch, 256)
        stimulus.read(end, 0x02, 1)
        stimulus.read(end, 0x14, 4)
        stimulus.read(end, 0x18, 4)
        return stimulus

    # the frame starts at which the branch first holds 259 samples, found without the early samples
    from generate import simulate
    starts = [frame.start for frame in simulate(build(nominal)).history]
    held = []
    for cycle in restarts:
        filled = times[bisect.bisect_right(times, cycle) + 258]
        held.append(starts[bisect.bisect_left(starts, filled)])
    visible = [list(stream) for stream in nominal]
    early = []
    for start in held:
        for b in range(BRANCHES):
            if b != branch:
                moved = [s for s in range(slots) if start - 16 < nominal[b][s] <= start + 8]
                for s in moved:
                    visible[b][s] -= 7
                early.append(moved)
    stimulus = build(visible)

    def check(model):
        name = '%s refills at delay 256' % BRANCH_NAMES[branch]
        expect(all((cycle, 0x10 + branch) in model.processed for cycle in restarts), '%s: restarts moved' % name)
        events = [entry for entry in model.log if entry[1] in ('drop', 'overflow', 'starve', 'trim')]
        expect(not events, '%s: events %s' % (name, events[:6]))
        found = [frame.start for frame in model.history if restarts[0] <= frame.start < end]
        gaps = set(b - a for a, b in zip(found, found[1:]))
        expect(gaps == {16}, '%s: frame gaps %s' % (name, gaps))
        expect(all(arrival_cycles(model, b)[:slots] == visible[b] for b in range(BRANCHES)), '%s: arrivals moved' %
               name)
        expect(all(len(moved) == 3 for moved in early), '%s: early samples %s' % (name, early))

        # Each round joins at the frame start after the first one at which the branch holds 259 samples.
        # A cross-polar branch counts the sample that becomes visible in the frame start, so when its
        # 260th is visible there it joins the others at that start, at slack 4.
        joins = [entry[0] for entry in model.log
                 if entry[1] == 'join' and entry[2] == branch and entry[0] > restarts[0]]
        due = []
        phases = []
        for cycle, start in zip(restarts, held):
            filled = bisect.bisect_right(times, cycle) + 258
            phases.append((times[filled] - start) % 16)
            due.append(start if branch >= 2 and times[filled + 1] == start else start + 16)
        expect(joins == due, '%s: joins at %s, due at %s, 259 samples held at %s' % (name, joins, due, held))
        frames = {frame.start: frame for frame in model.history}
        for k, join in enumerate(joins):
            following = restarts[k + 1] if k + 1 < len(restarts) else end
            later = [frames[when] for when in found if join <= when < following]
            expect(all(frame.present == [True] * 4 for frame in later), '%s: round %d left the frames' % (name, k))
            check_alignment(link, later, '%s, round %d' % (name, k))
        expect(sorted(phases) == list(range(16)), '%s: phases %s' % (name, phases))

        counted = [(address, data) for cycle, address, data in read_times(model) if cycle >= end]
        expect(len(counted) == 3 and counted[0][1][0] >> 2 & 0xF == 0xF, '%s: STATUS %s' % (name, counted[:1]))
        expect(counted[1:] == [(0x14, [0, 0, 0, 0]), (0x18, [0, 0, 0, 0])], '%s: DROP and EVENTS %s' %
               (name, counted[1:]))
        early_join.phases[branch] = phases
    return stimulus, False, check


early_join.phases = {}


def early_cp():
    return early_join(0)


def early_xp():
    return early_join(2)


FADE_LEAD = 270


def jitter_fades(full, fading, seed, count):
    """A branch fades again and again while every sample of every branch comes up to 7 cycles off its nominal cycle.

    Every sample is offered at a random offset from 7 cycles early to 7 cycles late, and after the
    sample before it. Each fade silences the branch for 30 to 300 cycles. The frames wait on it while
    the branch at delay 256 fills, it starves by the rule of 258 samples, and it rejoins at delay 0
    when it returns. The running branches then resume the frames with the backlog that they built
    while the frames waited. The branch at delay 256 must never drop a sample or restart, and the
    running branches may discard only after a starvation."""
    import numpy as np
    rng = np.random.default_rng(seed)
    fades = []
    slot = FADE_LEAD
    for k in range(count):
        length = int(rng.integers(4, 38))
        fades.append((slot, slot + length))
        slot += length + int(rng.integers(30, 60))
    slots = slot + 30
    nominal = regular_visible(200, slots)
    visible = []
    for b in range(BRANCHES):
        offsets = np.random.default_rng([seed, b])
        times = []
        for when in nominal:
            early = max(-7, times[-1] + 1 - when) if times else -7
            times.append(when + int(offsets.integers(early, 8)))
        visible.append(times)
    silent = set()
    for first, last in fades:
        silent.update(range(first, last))

    stimulus = standard(nominal[-1] + 40)
    link = hop_link(seed, slots // 2 + 200)
    initialize(stimulus, 10, timing=0x0A04)
    stimulus.write(10, 0x0E, 0)
    stimulus.write(10, 0x10 + full, 256)
    for b in range(BRANCHES):
        for s, when in enumerate(visible[b]):
            if not (b == fading and s in silent):
                stimulus.place_one(link, b, s, when, -256 if b == full else 0)
    stimulus.link = link
    end = nominal[-1] - 60
    stimulus.read(end, 0x02, 1)
    stimulus.read(end, 0x14, 4)
    stimulus.read(end, 0x18, 4)

    def check(model):
        name = '%s fades beside %s' % (BRANCH_NAMES[fading], BRANCH_NAMES[full])
        events = [entry for entry in model.log if entry[0] < end and entry[1] in ('drop', 'overflow', 'starve')]
        lost = [entry for entry in events if entry[1] != 'starve' or entry[2] != fading]
        expect(not lost, '%s: events %s' % (name, lost[:6]))
        joined = [entry for entry in model.log if entry[1] == 'join' and entry[2] == full]
        expect(len(joined) == 1, '%s: %s joins %s' % (name, BRANCH_NAMES[full], joined[:4]))
        frames = [frame for frame in model.history if joined[0][0] <= frame.start < end]
        expect(all(frame.present[full] for frame in frames), '%s: %s left the frames' % (name, BRANCH_NAMES[full]))

        # at most one starvation in each fade, and discards only between a starvation and the next fade
        bounds = [visible[fading][first] for first, last in fades] + [end]
        starved = []
        for k, (first, last) in enumerate(fades):
            inside = [entry[0] for entry in events if bounds[k] <= entry[0] < bounds[k + 1]]
            expect(len(inside) <= 1 and all(cycle < visible[fading][last] for cycle in inside),
                   '%s: fade %d from %d to %d starved at %s' % (name, k, bounds[k], visible[fading][last], inside))
            starved += inside
        expect(len(starved) == len(events), '%s: starved before the first fade %s' % (name, events[:2]))
        trims = [entry[0] for entry in model.log if entry[1] == 'trim']
        early = [cycle for cycle in trims
                 if not [start for start in starved if start < cycle and bisect.bisect(bounds, start) ==
                         bisect.bisect(bounds, cycle)]]
        expect(not early, '%s: running branches discarded without a starvation at %s' % (name, early[:6]))

        counted = [(address, data) for cycle, address, data in read_times(model) if cycle >= end]
        expect(len(counted) == 3 and counted[1] == (0x14, [0, 0, 0, 0]) and
               counted[2] == (0x18, [len(starved) if b == fading else 0 for b in range(BRANCHES)]),
               '%s: DROP and EVENTS %s, %d starvations' % (name, counted[1:], len(starved)))
        jitter_fades.results[(full, fading)] = (len(fades), len(starved), len(trims))
    return stimulus, False, check


jitter_fades.results = {}


def fades_cp():
    return jitter_fades(0, 1, 60, 6)


def fades_xp():
    return jitter_fades(2, 3, 61, 6)


def fades_mixed():
    return jitter_fades(0, 2, 66, 6)


AHEAD_FIRST = 14
AHEAD_TURN = AHEAD_FIRST + 257


def ahead_visible(start, slots):
    """Visible cycles of a branch at delay 256 that joins 14 cycles ahead of the frame starts and then moves 7 earlier.

    Its 258th sample comes on time and completes the join, the next one comes 7 cycles late and
    the rest 7 cycles early, so three samples arrive in consecutive cycles after the join. The
    branch then runs 21 cycles ahead of the branch that sets the frame starts and holds 260
    samples at every frame start."""
    visible = {}
    for s in range(AHEAD_FIRST, slots):
        shift = -7
        if s <= AHEAD_TURN or s == AHEAD_TURN + 2:
            shift = 0
        elif s == AHEAD_TURN + 1:
            shift = 7
        visible[s] = start + 8 * s - 14 + shift
    return visible


HELD_FADE = 290
HELD_GAP = 20
HELD_SETTLE = 40


def held_fade(periods, fading):
    """A diversity branch fades while both main branches at delay 256 hold 260 samples and more wait to be written.

    Co-polar and cross-polar main run 21 cycles ahead of the two diversity branches at delay 0,
    which set the frame starts. The fading branch completes a frame pair with a sample 7 cycles
    early, presents the next one 7 cycles late, 22 cycles later, and then falls silent. Both main
    branches reach 260 samples 11 cycles after that frame start, and their later samples wait in
    the holding queues until the fading branch starves 23 cycles after its last sample.
    At STARVE 1 and 2 their last visible samples are older than the starvation limit by then. At
    STARVE 8 the frame at the starvation starts at slack 4 and the backlog discards leave
    cross-polar main at slack 0, while its waiting samples are still held back by the released
    pointer and co-polar main already holds 258 again. The main branches must not starve, and
    nothing may be dropped."""
    slots = HELD_FADE + 2 * HELD_GAP + HELD_SETTLE
    visible = regular_visible(200, slots)
    ahead = ahead_visible(200, slots)
    link = hop_link(90 + periods, slots // 2 + 200)
    end = visible[-1] - 60

    def build(fade=None):
        stimulus = standard(visible[-1] + 40)
        initialize(stimulus, 10, timing=0x0A04)
        stimulus.write(10, 0x0E, periods)
        stimulus.write(10, 0x10, [256, 0, 256, 0])
        for s, when in enumerate(visible):
            for b in (1, 3):
                if b == fading and fade is not None and fade < s <= fade + HELD_GAP:
                    continue
                if b == fading and s == fade:
                    when += 14
                stimulus.place_one(link, b, s, when, 0)
        for s, when in ahead.items():
            for b in (0, 2):
                stimulus.place_one(link, b, s, when, -256)
        stimulus.link = link
        stimulus.read(end, 0x02, 1)
        stimulus.read(end, 0x14, 4)
        stimulus.read(end, 0x18, 4)
        return stimulus

    # the fade follows the first frame start on a diversity pair after HELD_FADE
    from generate import simulate
    starts = [frame.start for frame in simulate(build()).history]
    start = min(cycle for cycle in starts if cycle >= visible[HELD_FADE] and cycle in visible)
    fade = visible.index(start) + 1
    stimulus = build(fade)

    def check(model):
        name = 'STARVE %d, %s fades' % (periods, BRANCH_NAMES[fading])
        events = [entry for entry in model.log if entry[0] < end and entry[1] in ('drop', 'overflow', 'starve')]
        last = arrival_cycles(model, fading)[fade]
        starved = last + SILENCE
        expect(events == [(starved, 'starve', fading)], '%s: events %s, last sample in %d' % (name, events[:4], last))
        expect(starved in [frame.start for frame in model.history], '%s: no frame start at the starvation' % name)
        running = [b for b in range(BRANCHES) if b != fading]
        trims = sorted((entry[0], entry[2]) for entry in model.log if entry[1] == 'trim')
        expect(trims == [(starved + i, b) for i in (1, 2) for b in running], '%s: discards %s' % (name, trims))

        # samples of both main branches wait from their last visible sample to the starvation
        held = {}
        for b in (0, 2):
            arrivals = arrival_cycles(model, b)
            before = arrivals[bisect.bisect_left(arrivals, starved) - 1]
            after = arrivals[bisect.bisect_right(arrivals, starved)]
            if b == 0:
                waits = [entry[0] for entry in model.log if entry[1] == 'wait' and entry[2] == 0]
            else:
                waits = [time // model.core_period for time in model.writers[0].wait_times]
            expect([cycle for cycle in waits if before < cycle < starved], '%s: nothing waits on %s' %
                   (name, BRANCH_NAMES[b]))
            held[b] = (before, after)
        if periods < 8:
            limit = max(16 * periods, SILENCE)
            expect(all(before + limit < starved for before, after in held.values()),
                   '%s: main branches visible at %s, starvation in %d' % (name, held, starved))
        else:
            # xp_main silent for 23 cycles at slack 0 while cp_main refills to 258
            before, after = held[2]
            arrivals = arrival_cycles(model, 0)
            expect(before + SILENCE <= starved + 4 < after, '%s: xp_main visible at %s, starvation in %d' %
                   (name, held[2], starved))
            expect(starved + 3 in arrivals and starved + 4 in arrivals, '%s: cp_main not refilled' % name)

        joins = [entry for entry in model.log if entry[1] == 'join' and entry[2] == fading and entry[0] > starved]
        expect(len(joins) == 1, '%s: rejoins %s' % (name, joins))
        frames = [frame for frame in model.history if joins[0][0] <= frame.start < end]
        expect(all(frame.present == [True] * 4 for frame in frames), '%s: branch left the frames' % name)
        check_alignment(link, frames[:4] + frames[-4:], name)
        counted = [(address, data) for cycle, address, data in read_times(model) if cycle >= end]
        expect(len(counted) == 3 and counted[0][1][0] >> 2 & 0xF == 0xF, '%s: STATUS %s' % (name, counted[:1]))
        expect(counted[1:] == [(0x14, [0, 0, 0, 0]), (0x18, [int(b == fading) for b in range(BRANCHES)])],
               '%s: DROP and EVENTS %s' % (name, counted[1:]))
        held_fade.results[periods] = (start, last, starved, held)
    return stimulus, False, check


held_fade.results = {}


def held_1():
    return held_fade(1, 1)


def held_2():
    return held_fade(2, 3)


def held_8():
    return held_fade(8, 1)


REFILL_LEAD = 300
REFILL_SLOTS = REFILL_LEAD + 305


def refill(main):
    """A diversity branch at delay 256 refills beside its main branch, which holds 260 samples at every frame start.

    Both branches are at delay 256, and the main branch joins 21 cycles ahead of the diversity
    branch. The diversity branch then restarts without a starvation, by a delay write on the
    co-polar side and by switching it off and on again on the cross-polar side. The main branch
    runs alone at slack 4 from then on, so the diversity branch, which can hold at most 259
    samples in FILL, cannot join by slack. It must be full at two frame starts in a row before the
    main branch gives up one symbol, and it must join at the next frame start. On the cross-polar
    side the diversity samples come 4 cycles earlier after the restart, so that none becomes
    visible in a frame start, where a cross-polar branch in FILL can join with 260 samples."""
    diversity = main + 1
    visible = regular_visible(200, REFILL_SLOTS)
    ahead = ahead_visible(200, REFILL_SLOTS)
    link = hop_link(96 + main, REFILL_SLOTS // 2 + 200)
    stimulus = standard(visible[-1] + 40)
    enable = 3 << main
    initialize(stimulus, 10, control=ctrl(enable=enable), timing=0x0A04)
    stimulus.write(10, 0x10 + main, 256)
    stimulus.write(10, 0x10 + diversity, 256)
    restart = visible[REFILL_LEAD] + 5
    for s, when in enumerate(visible):
        if diversity == 3 and when > restart:
            when -= 4
        stimulus.place_one(link, diversity, s, when, -256)
    for s, when in ahead.items():
        stimulus.place_one(link, main, s, when, -256)
    stimulus.link = link
    if diversity == 1:
        stimulus.write(restart - 3, 0x11, 256)
    else:
        stimulus.write(restart - 43, 0x04, ctrl(enable=1 << main))
        stimulus.write(restart - 3, 0x04, ctrl(enable=enable))
    end = visible[-1] - 60
    stimulus.read(end, 0x02, 1)
    stimulus.read(end, 0x14, 4)
    stimulus.read(end, 0x18, 4)

    def check(model):
        name = '%s refills beside %s' % (BRANCH_NAMES[diversity], BRANCH_NAMES[main])
        events = [entry for entry in model.log if entry[0] < end and entry[1] in ('drop', 'overflow', 'starve')]
        expect(not events, '%s: events %s' % (name, events[:4]))
        written = [cycle for cycle, address in model.processed if address == (0x11 if diversity == 1 else 0x04)]
        expect(written[-1] == restart, '%s: restart written in %s' % (name, written))
        joined = [entry for entry in model.log if entry[1] == 'join' and entry[2] == main]
        expect(len(joined) == 1 and joined[0][0] < restart, '%s: %s joins %s' % (name, BRANCH_NAMES[main], joined))
        frames = [frame for frame in model.history if joined[0][0] <= frame.start < end]
        expect(all(frame.present[main] for frame in frames), '%s: %s left the frames' % (name, BRANCH_NAMES[main]))

        # the frame starts at which the diversity branch holds 259 samples or more, before its own discard
        arrivals = arrival_cycles(model, diversity)
        sheds = [entry[0] for entry in model.log if entry[1] == 'shed' and entry[2] == diversity]
        starts = [frame.start for frame in model.history if restart < frame.start < end]

        def count(cycle):
            kept = bisect.bisect_right(arrivals, cycle) - bisect.bisect_right(arrivals, restart)
            return kept - (bisect.bisect_left(sheds, cycle) - bisect.bisect_right(sheds, restart))
        full = [start for start in starts if count(start) >= CAPACITY]
        rejoined = [entry for entry in model.log
                    if entry[1] == 'join' and entry[2] == diversity and restart < entry[0] < end]
        expect(len(full) >= 2 and full[1] == starts[starts.index(full[0]) + 1],
               '%s: full at the frame starts %s' % (name, full[:4]))
        second = full[1]
        following = starts[starts.index(second) + 1]
        expect(len(rejoined) == 1 and rejoined[0][0] == following,
               '%s: joins %s, full at the frame starts %s' % (name, rejoined, full[:3]))
        trims = sorted((entry[0], entry[2]) for entry in model.log if entry[1] == 'trim')
        expect(trims == [(second + 1, main), (second + 2, main)], '%s: discards %s, full at the frame starts %s' %
               (name, trims, full[:3]))

        # the join is met to within two samples, since the main branch runs 21 cycles ahead
        later = [frame for frame in model.history if following <= frame.start < end]
        expect(all(frame.present == [b in (main, diversity) for b in range(BRANCHES)] for frame in later),
               '%s: branches left the frames' % name)
        indices = [(stream_index(link, frame, main), stream_index(link, frame, diversity)) for frame in later]
        offsets = set(None if None in pair else pair[1] - pair[0] for pair in indices)
        expect(offsets in ({-2}, {-1}, {0}, {1}, {2}), '%s: offsets %s after the join' % (name, offsets))
        counted = [(address, data) for cycle, address, data in read_times(model) if cycle >= end]
        expect(len(counted) == 3 and counted[0][1][0] >> 2 & 0xF == enable, '%s: STATUS %s' % (name, counted[:1]))
        expect(counted[1:] == [(0x14, [0, 0, 0, 0]), (0x18, [0, 0, 0, 0])], '%s: DROP and EVENTS %s' %
               (name, counted[1:]))
        refill.results[main] = (joined[0][0], restart, full[:2], rejoined[0][0])
    return stimulus, False, check


refill.results = {}


def refill_cp():
    return refill(0)


def refill_xp():
    return refill(2)


def chain(*builders):
    """Cases run one after another in one testbench run, each from its own reset of both clocks.

    Each part is checked on its own, and the joined run must give exactly the parts' symbols and
    response words, so a part behaves in the chain as it does alone."""
    from generate import simulate
    parts = []
    for build in builders:
        stimulus, workload, check = build()
        stimulus.check_edges()
        model = simulate(stimulus)
        if check is not None:
            check(model)
        expect(stimulus.core_period == CORE_PERIOD and stimulus.xpol_period == CORE_PERIOD and
               stimulus.xpol_cycles == stimulus.core_cycles, '%s: clocks differ from the chain' % build.__name__)
        expect(model.request_index == len(stimulus.requests), '%s: requests left at its end' % build.__name__)
        parts.append((stimulus, model))

    joined = Stimulus(sum(stimulus.core_cycles for stimulus, _ in parts))
    offset = 0
    for stimulus, _ in parts:
        end = offset + stimulus.core_cycles
        joined.core_reset[offset:end] = stimulus.core_reset
        joined.xpol_reset[offset:end] = stimulus.xpol_reset
        joined.ready[offset:end] = stimulus.ready
        for b in range(2):
            joined.cp[b][offset:end] = stimulus.cp[b]
            joined.xp[b][offset:end] = stimulus.xp[b]
        joined.requests += [(earliest + offset, word) for earliest, word in stimulus.requests]
        offset = end

    def check(model):
        symbols = []
        responses = []
        offset = 0
        for stimulus, part in parts:
            symbols += [(cycle + offset, data, steer) for cycle, data, steer in part.symbols]
            responses += part.responses
            offset += stimulus.core_cycles
        expect(model.symbols == symbols, 'chained symbols differ from the parts')
        expect(model.responses == responses, 'chained responses differ from the parts')
    return joined, False, check


def starve_chain():
    return chain(starve, rejoin_2, rejoin_8, empty_run, rejoin_phases)


def max_delay_chain():
    return chain(max_delay, early_cp, early_xp, refill_catch_up)


def pause_chain():
    return chain(pause, swing_cp, swing_xp, fades_cp, fades_xp, fades_mixed)


def orders_chain():
    return chain(orders, held_1, held_2, held_8, refill_cp, refill_xp)


CASES = {
    'workload': workload,
    'acquire': acquire,
    'irregular': irregular,
    'orders': orders_chain,
    'max_delay': max_delay_chain,
    'starve': starve_chain,
    'pause': pause_chain,
    'fade': fade,
    'core_reset': core_reset,
    'xpol_reset': xpol_reset,
    'config': config_case,
    'taps': taps,
}
