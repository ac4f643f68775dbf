#!/usr/bin/env python3
"""Model study of carrier phase acquisition (revision 1.1).

Every figure counts H-CPM bursts in slots of 80 symbols: bits of symbols 8
to 78 (the last symbol of a slot excluded), over at least 2,000 bursts and
100,000 counted bits, with a 95% Wilson interval.  The candidates differ only
in the acquisition step; the lock test, gears and hand-over are shared.
"""
import argparse
import cmath
import math
import os
import sys
from multiprocessing import Pool

import numpy as np

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))

import horsefly_model as hm
import waveforms as wf

SLOT_SYMBOLS = 80
FIRST, LAST = 8, 78
BURSTS_PER_RUN = hm.CHANNELS * 4
OUTSIDE = 0.08


class Study1_0(hm.Receiver):
    """1.0: no acquisition, the tracking update at every symbol."""
    def cpm_symbol(self, st, t, s, parity, u, rec):
        saved = hm.ACQ_SYMBOLS
        hm.ACQ_SYMBOLS = 0
        try:
            super().cpm_symbol(st, t, s, parity, u, rec)
        finally:
            hm.ACQ_SYMBOLS = saved


class StudyCubeTerms(hm.Receiver):
    """The specified algorithm: antenna alignment and three cube terms."""


class StudyCube13(hm.Receiver):
    """The cubes of samples 1 and 3 alone (weights 1 and 1 at their mean
    phases), with the same alignment, gears and lock test."""
    def cpm_symbol(self, st, t, s, parity, u, rec):
        saved = hm.CUBE_TERMS
        hm.CUBE_TERMS = (((0, 1, 0, 0), -121, 1), ((0, 0, 0, 1), 133, 1))
        try:
            super().cpm_symbol(st, t, s, parity, u, rec)
        finally:
            hm.CUBE_TERMS = saved

    def acquire(self, loop_old, s, delta, z_i, z_q, rec):
        # the prior scales with the phasor sum, which has 2 of the 5 units here
        mu, theta_a, theta_b, freq = loop_old
        if s == hm.ACQ_FIRST:
            mu, freq = hm.MU_START, 0
        psi = hm.vector_angle(((2 * hm.PRIOR[s]) // 5 + z_i) << 4, z_q << 4)
        common = (psi * hm.THIRD + 512) >> 10
        half = hm.shift_round(delta, hm.ALIGN_SHIFT[s])
        return (mu, (theta_a + loop_old[3] + common - half) % 1024,
                (theta_b + loop_old[3] + common + half) % 1024, freq)


DD_SHIFT = (0, 0, 1, 1, 2, 2, 2, 2, 3, 3, 3, 3)


def dd_angle(u, rec):
    a0, a1, a2 = rec['best'] >> 2, rec['best'] & 3, rec['decision'][rec['best']]
    p_star = rec['p_old'][4 * a1 + a2]
    ref = [(hm.COS[n], hm.SIN[n]) for n in hm.REFERENCE[p_star][a0][a1][a2]]
    y_i = sum(u[ant][i][0] * ref[i][0] + u[ant][i][1] * ref[i][1] for ant in range(2) for i in range(4))
    y_q = sum(u[ant][i][1] * ref[i][0] - u[ant][i][0] * ref[i][1] for ant in range(2) for i in range(4))
    return hm.vector_angle(y_i, y_q)


def acquire_dd(loop_old, s, delta, rec, u):
    mu, theta_a, theta_b, freq = loop_old
    if s == hm.ACQ_FIRST:
        mu, freq = hm.MU_START, 0
    common = hm.shift_round(dd_angle(u, rec), DD_SHIFT[s])
    half = hm.shift_round(delta, hm.ALIGN_SHIFT[s])
    return (mu, (theta_a + loop_old[3] + common - half) % 1024,
            (theta_b + loop_old[3] + common + half) % 1024, freq)


class StudyDD(hm.Receiver):
    """Decision-aided: antenna alignment, then the angle of the best branch's
    correlation at stepped gears; the phase index absorbs 1/3 turn."""
    def cpm_symbol(self, st, t, s, parity, u, rec):
        self.samples = u
        super().cpm_symbol(st, t, s, parity, u, rec)

    def acquire(self, loop_old, s, delta, z_i, z_q, rec):
        return acquire_dd(loop_old, s, delta, rec, self.samples)


class StudyCubeDD(StudyDD):
    """Combination: the cube terms to symbol 5, the decision-aided step after."""
    def acquire(self, loop_old, s, delta, z_i, z_q, rec):
        if s < 6:
            return hm.acquire(loop_old, s, delta, z_i, z_q)
        return acquire_dd(loop_old, s, delta, rec, self.samples)


def magnitude(i, q):
    big, small = max(abs(i), abs(q)), min(abs(i), abs(q))
    return big + (small >> 2) + (small >> 3)


class StudyMetricLock(hm.Receiver):
    """The cube terms with a path-metric lock test: locked when the best
    metric has grown by at least 0.88 of an ideal branch metric per symbol."""
    def cpm_symbol(self, st, t, s, parity, u, rec):
        self.current = (s, u, rec)
        saved = hm.locked
        hm.locked = self.metric_locked
        try:
            super().cpm_symbol(st, t, s, parity, u, rec)
        finally:
            hm.locked = saved

    def metric_locked(self, delta, z_i, z_q):
        s, u, rec = self.current
        pm = rec['pm'][rec['best']]
        pm = pm - hm.PM_MOD if pm > hm.PM_HALF else pm
        m = sum(magnitude(*u[ant][i]) for ant in range(2) for i in range(4))
        return 64 * pm >= 7 * (s + 1) * m


CANDIDATES = {'1.0': Study1_0, 'cube13': StudyCube13, 'dd': StudyDD, 'cube+dd': StudyCubeDD,
              'metric-lock': StudyMetricLock, 'cube-terms': StudyCubeTerms}


class Burst(wf.Burst):
    pass


def scenario(seed, snr, slots, renew, aligned, timing=0.12, freq=2.0, length=SLOT_SYMBOLS):
    """Samples and bursts of 96 channels.  renew: every slot starts a new
    subscriber ('new'), or the first two slots do and the rest continue with
    their carrier run on ('continue')."""
    rng = np.random.default_rng(seed)
    slot_instants = 4 * length
    rounds = length * slots + 20
    count = 4 * rounds + 4
    tags = [slot_instants * k for k in range(slots)]
    instants = np.arange(count)

    def phases():
        if aligned:
            return rng.integers(0, 3) / 3.0 + rng.uniform(-0.04, 0.04, 2)
        return rng.random(2)

    bursts = []
    samples = []
    for channel in range(hm.CHANNELS):
        subs = [None, None]
        row = []
        for k, start in enumerate(tags):
            new = renew == 'new' or k < 2
            if new:
                subs[k % 2] = (0.5 + rng.uniform(-timing, timing), rng.uniform(-freq, freq) / 1024.0, phases())
            tim, fr, ph = subs[k % 2]
            end = tags[k + 1] if k + 1 < len(tags) else count + 8
            b = wf.Burst('cpm', start, (end - start) // 4 + 2, rng, tim, fr, ph)
            b.new = new
            row.append(b)
        bursts.append(row)
        samples.append(wf.channel_samples(row, tags, instants, snr, rng))
    events = []
    modes = []
    for n in range(count):
        data = []
        for channel in range(hm.CHANNELS):
            (i_a, q_a), (i_b, q_b) = samples[channel]
            data += wf.record_bytes(int(i_a[n]), int(q_a[n]), int(i_b[n]), int(q_b[n]))
        if n in tags:
            modes.append(0)
        for k, value in enumerate(data):
            pulse = 1 if k == 0 and n in tags else 0
            events.append(pulse << 9 | (1 if k == 0 else 0) << 8 | value)
    return tags, bursts, events, modes


def run_one(job):
    name, seed, snr, slots, renew, aligned = job[:6]
    length = job[6] if len(job) > 6 else SLOT_SYMBOLS
    last = length - 2
    tags, bursts, events, modes = scenario(seed, snr, slots, renew, aligned, length=length)
    rx = CANDIDATES[name]()
    tag = 0
    for event in events:
        pulse = (event >> 9) & 1
        if pulse:
            rx.mode_register = modes[tag]
            tag += 1
        rx.port.byte(pulse, (event >> 8) & 1, event & 0xFF)
    rounds = rx.rounds()
    out = []
    for channel in range(hm.CHANNELS):
        for k, start in enumerate(tags):
            b = bursts[channel][k]
            if (renew == 'continue') and b.new:
                continue
            first = start // 4
            errs = bits = early = ebits = 0
            for s in range(last + 1):
                t = first + s + hm.DELAY
                if t >= rounds:
                    break
                byte = rx.output[t][channel]
                got = ((byte >> 7) & 1, (byte >> 3) & 1)
                wrong = sum(1 for j in range(2) if got[j] != b.bits(s)[j])
                if s >= FIRST:
                    errs += wrong
                    bits += 2
                else:
                    early += wrong
                    ebits += 2
            # phase error of the loop state that symbol K uses
            s = hm.ACQ_SYMBOLS
            mu, ta, tb, fr = rx.log[(channel, first + s - 1)]['loop']
            worst = 0.0
            for ant, theta in ((0, ta), (1, tb)):
                true = b.phases[ant] + b.freq * (start + 4 * s) / 4
                d = (theta / 1024.0 - true) % (1 / 3.0)
                worst = max(worst, min(d, 1 / 3.0 - d))
            out.append((errs, bits, early, ebits, worst))
    return out


class CarrierRemoved(hm.Receiver):
    """Loop state set to the true carrier (plus a fixed error), timing and
    frequency before every symbol, with no acquisition."""
    error = 0.0

    def channel_symbol(self, channel, t):
        st = self.channels[channel]
        slot = self.slot_of(4 * t)
        k = slot.index
        s = t - slot.round
        b = self.bursts[channel][k]
        theta = [int(round((b.phases[ant] + self.error + b.freq * (self.tags[k] + 4 * s) / 4) * 1024)) % 1024
                 for ant in range(2)]
        st.set_loop(k % 2, int(round(b.timing * 64)), theta[0], theta[1], int(round(b.freq * 1024)))
        self.current = (channel, k, s)
        super().channel_symbol(channel, t)

    def cpm_symbol(self, st, t, s, parity, u, rec):
        super().cpm_symbol(st, t, s, parity, u, rec)
        if 'z' in rec:
            self.phasors[self.current] = rec['z']
        pm = rec['pm'][rec['best']]
        pm = pm - hm.PM_MOD if pm > hm.PM_HALF else pm
        ideal = sum(math.hypot(*u[ant][i]) for ant in range(2) for i in range(4)) * 127 / 1024
        if 2 <= s < 8 and ideal:
            self.growth.append(pm / (s + 1) / ideal)


def carrier_removed(seed, error=0.0):
    tags, bursts, events, modes = scenario(seed, 20.0, 4, 'new', False)
    rx = CarrierRemoved()
    rx.bursts, rx.tags, rx.phasors, rx.growth, rx.error = bursts, tags, {}, [], error
    tag = 0
    for event in events:
        pulse = (event >> 9) & 1
        if pulse:
            rx.mode_register = modes[tag]
            tag += 1
        rx.port.byte(pulse, (event >> 8) & 1, event & 0xFF)
    return tags, bursts, rx


def held_one(job):
    seed, error = job
    tags, bursts, rx = carrier_removed(seed, error)
    errs = bits = 0
    for channel in range(hm.CHANNELS):
        for k, start in enumerate(tags):
            for s in range(FIRST, LAST + 1):
                t = start // 4 + s + hm.DELAY
                if t >= rx.rounds():
                    break
                byte = rx.output[t][channel]
                got = ((byte >> 7) & 1, (byte >> 3) & 1)
                errs += sum(1 for j in range(2) if got[j] != bursts[channel][k].bits(s)[j])
                bits += 2
    return errs, bits, rx.growth


def held(pool, runs, seed):
    """Bit errors and best-metric growth with the loops held at a fixed
    carrier error (the tracking detector's tolerance)."""
    for error in (0.0, 0.04, 0.06, 0.08, 0.12, 1 / 6.0):
        parts = pool.map(held_one, [(seed + k, error) for k in range(runs)])
        errs = sum(p[0] for p in parts)
        bits = sum(p[1] for p in parts)
        growth = [g for p in parts for g in p[2]]
        lo, hi = wilson(errs, bits)
        print('held error %.3f turn  BER %.4f [%.4f, %.4f] of %d bits  best-metric growth per symbol %.3f (sd %.3f)' % (
            error, errs / bits, lo, hi, bits, sum(growth) / len(growth),
            math.sqrt(sum(g * g for g in growth) / len(growth) - (sum(growth) / len(growth)) ** 2)))


def coherent_one(seed):
    tags, bursts, rx = carrier_removed(seed)
    out = []
    for channel in range(hm.CHANNELS):
        for k in range(len(tags)):
            z_i = sum(rx.phasors[(channel, k, s)][0] for s in range(hm.ACQ_SYMBOLS))
            z_q = sum(rx.phasors[(channel, k, s)][1] for s in range(hm.ACQ_SYMBOLS))
            out.append(abs(math.atan2(z_q, z_i)) / (2 * math.pi) / 3)
    return out


def coherent(pool, runs, seed):
    """The cube phasors of symbols 0 to K - 1 summed coherently with the
    carrier removed: the share of bursts whose sum points off by more than
    0.06 and 0.08 turn."""
    errors = [e for part in pool.map(coherent_one, [seed + k for k in range(runs)]) for e in part]
    for limit in (0.04, 0.06, 0.08):
        n = sum(1 for e in errors if e > limit)
        lo, hi = wilson(n, len(errors))
        print('coherent sum over symbols 0 to %d: %d of %d bursts off by more than %.2f turn = %.4f [%.4f, %.4f]' % (
            hm.ACQ_SYMBOLS - 1, n, len(errors), limit, n / len(errors), lo, hi))


def prior_one(seed):
    tags, bursts, rx = carrier_removed(seed)
    lengths = [[] for _ in range(hm.ACQ_SYMBOLS)]
    for channel in range(hm.CHANNELS):
        for k in range(len(tags)):
            z_i = z_q = 0
            for s in range(hm.ACQ_SYMBOLS):
                lengths[s].append(math.hypot(z_i, z_q))
                z = rx.phasors.get((channel, k, s))
                if z is None:
                    break
                z_i += z[0]
                z_q += z[1]
    return lengths


def prior_table(pool, runs, seed):
    """Half the mean length of the cube phasors summed over symbols 0 to
    s - 1, with the carrier removed exactly (the PRIOR table)."""
    parts = pool.map(prior_one, [seed + k for k in range(runs)])
    table = []
    for s in range(hm.ACQ_SYMBOLS):
        values = [v for part in parts for v in part[s]]
        table.append(int(round(0.5 * sum(values) / len(values))))
    return table


def wilson(k, n, z=1.96):
    if n == 0:
        return 0.0, 1.0
    p = k / n
    d = 1 + z * z / n
    c = (p + z * z / (2 * n)) / d
    h = z * math.sqrt(p * (1 - p) / n + z * z / (4 * n * n)) / d
    return max(0.0, c - h), min(1.0, c + h)


def figure(name, snr, renew, aligned, rows):
    errs = sum(r[0] for r in rows)
    bits = sum(r[1] for r in rows)
    bad = sum(1 for r in rows if r[0] > 0.1 * r[1])
    early = sum(r[2] for r in rows)
    ebits = sum(r[3] for r in rows)
    outside = sum(1 for r in rows if r[4] > OUTSIDE)
    return dict(name=name, snr=snr, renew=renew, aligned=aligned, bursts=len(rows), errs=errs, bits=bits,
                ber=errs / bits, ci=wilson(errs, bits), bad=bad, bad_ci=wilson(bad, len(rows)),
                early=early / max(ebits, 1), outside=outside / len(rows))


def line(f):
    lo, hi = f['ci']
    blo, bhi = f['bad_ci']
    starts = 'aligned' if f['aligned'] else 'uniform'
    return ('%-8s %-8s %-8s %4.0f dB  bursts %5d  bits %7d  errors %6d  BER %.5f [%.5f, %.5f]  '
            'bursts >10%% %4d = %.4f [%.4f, %.4f]  BER 0-7 %.4f  outside %.3f at K' % (
                f['name'], f['renew'], starts, f['snr'], f['bursts'], f['bits'], f['errs'], f['ber'], lo, hi,
                f['bad'], f['bad'] / f['bursts'], blo, bhi, f['early'], f['outside']))


PLAN = [
    # (snr, renew, aligned)
    (40.0, 'new', False),
    (20.0, 'new', False),
    (7.0, 'new', False),
    (7.0, 'new', True),
    (20.0, 'continue', False),
]


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument('--candidates', nargs='*', default=list(CANDIDATES))
    parser.add_argument('--runs', type=int, default=6)
    parser.add_argument('--jobs', type=int, default=8)
    parser.add_argument('--seed', type=int, default=7000)
    parser.add_argument('--prior', action='store_true', help='measure the PRIOR table instead')
    parser.add_argument('--held', action='store_true', help='the detector with the loops held at fixed errors')
    parser.add_argument('--coherent', action='store_true', help='the cube terms summed with the carrier removed')
    parser.add_argument('--locked-start', action='store_true',
                        help='subscribers continuing after an aligned first burst, in slots of 20 and 80 symbols')
    args = parser.parse_args()
    if args.locked_start:
        plan = [(name, length) for name in ('1.0', 'cube-terms') for length in (20, SLOT_SYMBOLS)]
        jobs = [(name, args.seed + k, 20.0, 6, 'continue', True, length) for name, length in plan for k in range(args.runs)]
        with Pool(args.jobs) as pool:
            results = pool.map(run_one, jobs, chunksize=1)
        for n, (name, length) in enumerate(plan):
            rows = [r for part in results[n * args.runs:(n + 1) * args.runs] for r in part]
            print('slots of %d symbols  ' % length + line(figure(name, 20.0, 'continue', True, rows)), flush=True)
        return 0
    # the probes take their own seeds, apart from those of the figures
    if args.prior or args.held or args.coherent:
        with Pool(args.jobs) as pool:
            if args.prior:
                print('PRIOR =', tuple(prior_table(pool, args.runs, args.seed + 2000)))
            if args.held:
                held(pool, args.runs, args.seed + 3000)
            if args.coherent:
                coherent(pool, args.runs, args.seed + 4000)
        return 0
    plan = [(name, snr, renew, aligned) for name in args.candidates for snr, renew, aligned in PLAN]
    # aligned starts are the first burst of each parity after a restart, from the initial loop state
    def runs_of(aligned):
        return 2 * args.runs if aligned else args.runs

    def slots_of(renew, aligned):
        return 2 if aligned else 4 if renew == 'new' else 6

    jobs = [(name, args.seed + k, snr, slots_of(renew, aligned), renew, aligned)
            for name, snr, renew, aligned in plan for k in range(runs_of(aligned))]
    with Pool(args.jobs) as pool:
        results = pool.map(run_one, jobs, chunksize=1)
    position = 0
    for name, snr, renew, aligned in plan:
        count = runs_of(aligned)
        rows = [r for part in results[position:position + count] for r in part]
        position += count
        print(line(figure(name, snr, renew, aligned, rows)), flush=True)
    return 0


if __name__ == '__main__':
    sys.exit(main())
