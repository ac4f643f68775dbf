#!/usr/bin/env python3
import argparse
import math
import os
import random
import sys

here = os.path.dirname(os.path.abspath(__file__))
root = os.path.join(here, '..', '..', '..')
sys.path.insert(0, os.path.join(root, 'model'))

import horsefly_model as hm
import detector_ref as ref
from gen_units import pack_samples

# the job's symbol field saturates at 31
SYMBOL_MAX = 31

CASES = ('slots', 'noisy')


class Capture(hm.Tracer):
    def __init__(self):
        super().__init__(symbols=False)
        self.recs = []

    def symbol(self, rec):
        self.recs.append(rec)


def estimate(angles):
    delta = hm.antenna_difference(angles)
    z_i, z_q = hm.cube_phasor(angles, delta)
    return delta, z_i, z_q


def expected(monitor, s, u, loop, best, dec, pp):
    candidate = not monitor and hm.ACQ_FIRST <= s < hm.ACQ_SYMBOLS
    acquiring = False
    acq = None
    if candidate:
        delta, z_i, z_q = estimate(hm.sample_angles(u))
        acquiring = not hm.locked(delta, z_i, z_q)
        acq = hm.acquire(loop, s, delta, z_i, z_q)
    if monitor:
        written = loop
    elif acquiring:
        written = acq
    else:
        written = hm.loop_update(loop, *ref.loop_errors(u, pp, best >> 2, best & 3, dec))
    return candidate, acquiring, acq, written


def line(monitor, s, u, loop, best, dec, pp, written=None):
    candidate, acquiring, acq, model_written = expected(monitor, s, u, loop, best, dec, pp)
    if written is not None and written != model_written:
        raise SystemExit('loop update of the trace differs from the bench reference')
    fields = monitor | min(s, SYMBOL_MAX) << 1 | best << 6 | dec << 10 | pp << 12
    flags = int(candidate) | int(acquiring) << 1
    acq_word = hm.pack_loop(*acq) if acq else 0
    return '%04x %040x %08x %01x %08x %08x' % (fields, pack_samples(u), hm.pack_loop(*loop), flags, acq_word,
                                             hm.pack_loop(*model_written)), acquiring


def random_loop(rng):
    return (rng.randrange(64), rng.randrange(1024), rng.randrange(1024), rng.randint(-32, 31))


def random_job(rng):
    return rng.randrange(16), rng.randrange(4), rng.randrange(3)


# symbols of real model runs, up to a few per symbol index and lock result

def traced_vectors(rng, per_kind):
    lines = []
    for case in CASES:
        path = os.path.join(root, 'tests', 'cases', case)
        if not os.path.isfile(os.path.join(path, 'rx.hex')):
            raise SystemExit('missing %s/rx.hex' % path)
        capture = Capture()
        hm.run_case(path, capture)
        kinds = {}
        for rec in capture.recs:
            s = rec['s']
            if rec['monitor']:
                key = ('monitor', s < hm.ACQ_SYMBOLS)
            elif s <= 13:
                key = (s, rec['acquiring'])
            else:
                key = ('late', s > SYMBOL_MAX)
            kinds.setdefault(key, []).append(rec)
        for key in sorted(kinds, key=str):
            for rec in rng.sample(kinds[key], min(per_kind, len(kinds[key]))):
                u = rec['u']
                loop = rec['loop_before']
                if rec['monitor']:
                    text, _ = line(1, rec['s'], u, loop, 0, 0, 0)
                else:
                    best = rec['best']
                    dec = rec['decision'][best]
                    pp = rec['p_old'][4 * (best & 3) + dec]
                    text, acquiring = line(0, rec['s'], u, loop, best, dec, pp, rec['loop_after'])
                    if acquiring != rec['acquiring']:
                        raise SystemExit('lock test of the trace differs from the bench reference')
                lines.append(text)
    return lines


# random and corner samples

def random_u(rng, corner):
    def value():
        if corner and rng.random() < 0.5:
            return rng.choice((-512, 511))
        return rng.randint(-512, 511)
    return [[(value(), value()) for _ in range(4)] for _ in range(2)]


def random_vectors(rng, count):
    lines = []
    symbols = list(range(14)) + [14, 21, 31, 47]
    for n in range(count):
        s = symbols[n % len(symbols)]
        monitor = int(n % 9 == 4)
        u = random_u(rng, corner=(n % 3 == 0))
        loop = random_loop(rng)
        if n % 7 == 1:
            loop = (rng.choice((0, 1, 62, 63)), rng.randrange(1024), rng.randrange(1024), rng.choice((-32, 31)))
        lines.append(line(monitor, s, u, loop, *random_job(rng))[0])
    return lines


def corner_sets():
    sets = []
    values = ((-512, -512), (511, 511), (-512, 511), (511, -512), (0, 0), (-512, 0), (0, -512), (511, 0), (0, 511))
    for value in values:
        sets.append([[value] * 4, [value] * 4])
    sets.append([[(-512, -512)] * 4, [(511, 511)] * 4])
    sets.append([[(511, -512)] * 4, [(-512, 511)] * 4])
    sets.append([[(-512, 511)] * 4, [(-512, -512)] * 4])
    sets.append([[(-512, 0), (0, -512), (511, 0), (0, 511)], [(0, 511), (-512, 0), (0, -512), (511, 0)]])
    return sets


# samples built from chosen angles, to reach the lock limits and the phasor extremes

def sample_at(angle, rng):
    for _ in range(10000):
        r = rng.uniform(150, 511)
        t = 2 * math.pi * (angle + rng.uniform(-0.5, 0.5)) / 1024
        u = (max(-512, min(511, round(r * math.cos(t)))), max(-512, min(511, round(r * math.sin(t)))))
        if hm.vector_angle(u[0] << 10, u[1] << 10) == hm.wrap10(angle):
            return u
    raise SystemExit('no sample at angle %d' % angle)


def realize(angles, rng):
    u = [[sample_at(angles[ant][i], rng) for i in range(4)] for ant in range(2)]
    if hm.sample_angles(u) != [[hm.wrap10(a) for a in row] for row in angles]:
        raise SystemExit('sample angles differ from the chosen ones')
    return u


def aligned(rng, difference):
    base = [rng.randrange(-512, 512) for _ in range(4)]
    return [base, [hm.wrap10(a + difference) for a in base]]


def cone_margin(z_i, z_q):
    return 16 * abs(z_q) - 5 * z_i


def climb(rng, angles, cost, tries):
    # random moves on one angle, kept when the cost does not grow
    best = cost(angles)
    for _ in range(tries):
        if best == 0:
            break
        ant, i = rng.randrange(2), rng.randrange(4)
        step = rng.choice((-16, -4, -1, 1, 4, 16))
        trial = [row[:] for row in angles]
        trial[ant][i] = hm.wrap10(trial[ant][i] + step)
        if ant == 0 and rng.random() < 0.5:
            trial[1][i] = hm.wrap10(trial[1][i] + step)
        value = cost(trial)
        if value <= best:
            angles, best = trial, value
    return angles, best


def search(rng, difference, cost, what):
    for _ in range(100):
        angles, value = climb(rng, aligned(rng, difference), cost, 3000)
        if value == 0:
            return angles
    raise SystemExit('no angles for %s' % what)


def edge_angles(rng):
    # pairs of angles and the lock result they must give, None where either is fine
    found = []

    # antenna difference at the limit and one past it, with the phasor well inside the cone
    edge = hm.LOCK_ALIGN
    for difference in (edge, -edge, edge + 1, -edge - 1, 0):
        def cost(angles):
            delta, z_i, z_q = estimate(angles)
            return abs(delta - difference) * 10000 + max(0, cone_margin(z_i, z_q) + 2000)
        for _ in range(2):
            found.append((search(rng, difference, cost, 'delta %d' % difference), abs(difference) <= edge))

    # cone edge: 16 |zQ| - 5 zI = -1, 0 and 1 for both signs of zQ, |delta| within the limit
    for target in (-1, 0, 1):
        for sign in (1, -1):
            def cost(angles):
                delta, z_i, z_q = estimate(angles)
                return (abs(cone_margin(z_i, z_q) - target) + 100 * max(0, abs(delta) - edge)
                        + (0 if z_i > 0 and sign * z_q > 0 else 5000))
            found.append((search(rng, rng.randint(-8, 8), cost, 'the cone edge %d' % target), target <= 0))

    # phasors reaching 1,270 along each axis, where the prior plus zI is largest or smallest; each sweep
    # moves one sample, or two samples together or against each other, on both antennas to the best angle
    directions = [[(i, 1)] for i in range(4)]
    directions += [[(i, 1), (k, sign)] for i in range(4) for k in range(i + 1, 4) for sign in (1, -1)]
    for n in (0, 64, 128, 192):
        def cost(angles):
            _, z_i, z_q = estimate(angles)
            return 10 * 127 * 127 - (z_i * hm.COS[n] + z_q * hm.SIN[n])
        def moved(angles, direction, step):
            base = list(angles[0])
            for i, sign in direction:
                base[i] = hm.wrap10(base[i] + sign * step)
            return [base, list(base)]
        angles = aligned(rng, 0)
        for _ in range(6):
            for direction in directions:
                angles = min((moved(angles, direction, step) for step in range(1024)), key=cost)
            if cost(angles) == 0:
                break
        if cost(angles) != 0:
            raise SystemExit('no angles for the phasor at index %d' % n)
        found.append((angles, None))
    return found


def corner_vectors(rng):
    sets = corner_sets()
    for angles, expect in edge_angles(rng):
        if expect is not None and hm.locked(*estimate(angles)) != expect:
            raise SystemExit('edge vector on the wrong side of the lock test: %s' % (estimate(angles),))
        sets.append(realize(angles, rng))
    lines = []
    for u in sets:
        for s in range(14):
            lines.append(line(0, s, u, random_loop(rng), *random_job(rng))[0])
    return lines


def main():
    ap = argparse.ArgumentParser()
    ap.add_argument('--out', required=True)
    ap.add_argument('--seed', type=int, default=11)
    ap.add_argument('--count', type=int, default=700)
    ap.add_argument('--per-kind', type=int, default=6)
    args = ap.parse_args()
    rng = random.Random(args.seed)
    os.makedirs(args.out, exist_ok=True)
    lines = traced_vectors(rng, args.per_kind) + random_vectors(rng, args.count) + corner_vectors(rng)
    with open(os.path.join(args.out, 'acquisition.txt'), 'w') as f:
        for text in lines:
            f.write(text + '\n')
    print('acquisition vectors %d' % len(lines))


if __name__ == '__main__':
    main()
