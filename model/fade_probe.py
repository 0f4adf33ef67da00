#!/usr/bin/env python3
import argparse
import os
import random
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))

from cases import hop_link, initialize, standard
from generate import simulate
from stimulus import regular_visible

# branch at delay 256 and the branch that fades beside it
PAIRS = [(0, 1), (1, 3), (2, 3), (3, 1), (0, 2), (2, 0)]
STARVE_VALUES = [0, 2, 8]
FADES = 20


def build(seed, deep, fader, starve, fading):
    """Every branch within one sample of arrival jitter at an arrival phase of its own, one
    branch at delay 256, and fades of 30 to 300 cycles on another."""
    rng = random.Random(seed)
    slots = 600 + FADES * 60
    visible = regular_visible(200, slots)
    stimulus = standard(visible[-1] + 80)
    link = hop_link(41, slots // 2 + 300)
    initialize(stimulus, 10, timing=0x0A04)
    stimulus.write(10, 0x0E, starve)
    stimulus.write(10, 0x10 + deep, 256)

    faded = set()
    slot = 400
    while fading and slot < slots - 80:
        length = rng.randint(4, 38)
        faded.update(range(slot, slot + length))
        slot += length + rng.randint(20, 40)

    # jitter keeps the order of a branch's samples
    phase = [rng.randint(0, 15) for _ in range(4)]
    for b in range(4):
        previous = -100
        for s, nominal in enumerate(visible):
            when = max(nominal + phase[b] + rng.randint(-7, 7), previous + 1)
            previous = when
            if b == fader and s in faded:
                continue
            stimulus.place_one(link, b, s, when, -256 if b == deep else 0)
    stimulus.link = link
    fades = len([s for s in faded if s - 1 not in faded])
    return stimulus, fades, visible[-1]


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument('--seeds', type=int, default=8)
    parser.add_argument('--first', type=int, default=0)
    parser.add_argument('--quiet', action='store_true', help='no fades')
    args = parser.parse_args()

    totals = {'runs': 0, 'fades': 0, 'overflows': 0, 'starved': 0, 'discard_cycles': 0}
    for deep, fader in PAIRS:
        for starve in STARVE_VALUES:
            for seed in range(args.first, args.first + args.seeds):
                stimulus, fades, last = build(1000 * seed + 100 * starve + 10 * deep + fader, deep, fader,
                                              starve, not args.quiet)
                model = simulate(stimulus)

                # the samples stop at the end of the run, so its last cycles are not judged
                end = last - 40
                overflows = [entry for entry in model.log
                             if entry[1] == 'overflow' and entry[2] != fader and entry[0] < end]
                starved = [entry for entry in model.log
                           if entry[1] == 'starve' and entry[2] != fader and entry[0] < end]
                discards = len(set(entry[0] for entry in model.log if entry[1] == 'trim'))
                if overflows or starved:
                    print('delay 256 on %d, fades on %d, STARVE %d, seed %d: overflows %s, starved %s' %
                          (deep, fader, starve, seed, overflows[:3], starved[:3]), flush=True)
                totals['runs'] += 1
                totals['fades'] += fades
                totals['overflows'] += len(overflows)
                totals['starved'] += len(starved)
                totals['discard_cycles'] += discards

    print(' '.join('%s %d' % item for item in totals.items()))
    failed = totals['overflows'] or totals['starved'] or (args.quiet and totals['discard_cycles'])
    print('FADE PROBE %s' % ('FAIL' if failed else 'PASS'))
    sys.exit(1 if failed else 0)


if __name__ == '__main__':
    main()
