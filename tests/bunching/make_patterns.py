#!/usr/bin/env python3
import argparse
import os
import sys

import numpy as np

HERE = os.path.dirname(os.path.abspath(__file__))
sys.path.insert(0, os.path.join(HERE, '..', '..', 'model'))

import horsefly_model as hm  # noqa: E402
import make_cases as mc  # noqa: E402

WINDOW = 1200
BYTES = hm.INSTANT_BYTES
RECORD = hm.RECORD_BYTES
# the bench raises slot_sync nine cycles ahead of a tagged frame byte, and a
# rise ahead of the frame byte before would tag that instant instead
TAG_LEAD = 10


class Instant:
    def __init__(self, length=BYTES, offset=None, layout='front', at=None):
        self.length = length
        self.offset = offset
        self.layout = layout
        self.at = at
        self.frame = 0
        self.times = []


# cuts favour instants with no whole record, a few, or nearly all of them
def cut_length(rng, records=None):
    if records is None:
        pick = rng.random()
        if pick < 0.3:
            records = 0
        elif pick < 0.5:
            records = int(rng.integers(1, 4))
        elif pick < 0.65:
            records = int(rng.integers(92, 96))
        else:
            records = int(rng.integers(0, 96))
    partial = int(rng.integers(0, 6))
    if records == 0 and partial == 0:
        partial = int(rng.integers(1, 6))
    return RECORD * records + partial


# instant plans

def plan_random(rng, count):
    plan = []
    regime = 'mixed'
    run = 0
    while len(plan) < count:
        if run == 0:
            regime = rng.choice(['mixed', 'early', 'late', 'cuts', 'pairs', 'alternate', 'spread'],
                                p=[0.25, 0.15, 0.15, 0.15, 0.1, 0.1, 0.1])
            run = int(rng.integers(3, 16))
        run -= 1
        if regime == 'pairs':
            plan += double_empty(rng, int(rng.integers(0, 3)))
            continue
        inst = Instant()
        if regime == 'early':
            inst.offset = int(rng.integers(0, 8))
        elif regime == 'late':
            inst.offset = WINDOW - 1 - int(rng.integers(0, 8))
            inst.layout = rng.choice(['back', 'spread'])
        elif regime == 'alternate':
            inst.offset = (WINDOW - 1) if len(plan) % 2 else 0
            inst.layout = rng.choice(['front', 'back'])
        elif regime == 'spread':
            inst.offset = int(rng.integers(0, WINDOW))
            inst.layout = 'spread'
        else:
            inst.offset = int(rng.choice([0, WINDOW - 1, int(rng.integers(0, WINDOW))]))
            inst.layout = rng.choice(['front', 'back', 'bursts', 'spread'])
        cut_rate = {'cuts': 0.7, 'late': 0.4, 'alternate': 0.4}.get(regime, 0.1)
        if rng.random() < cut_rate:
            inst.length = cut_length(rng)
        plan.append(inst)
    return plan[:count]


# two instants without a whole record whose frame bytes end one window and
# start the next, then a full instant at the full rate: 192 zero records fall
# due together while the full instant arrives. lead_records whole records of
# the first instant arrive just ahead of the second frame byte.
def double_empty(rng, lead_records=0, offset=None):
    if offset is None:
        offset = int(rng.integers(0, WINDOW))
    first = Instant(cut_length(rng, lead_records), offset, 'back')
    second = Instant(int(rng.integers(1, 6)) if rng.random() < 0.5 else 1, WINDOW - 1, 'front')
    third = Instant(BYTES, 0, 'front')
    return [first, second, third]


# the double empty instants after a stretch that leaves the job queue and the
# tracker as busy as the bound allows: empty instants whose jobs fall due as
# late as possible, or full instants at the full rate
def plan_worst(rng, count):
    plan = []
    while len(plan) < count:
        lead = rng.choice(['empty', 'full', 'back'])
        for _ in range(int(rng.integers(4, 12))):
            if lead == 'empty':
                plan.append(Instant(int(rng.integers(1, 6)), WINDOW - 1, 'front'))
            elif lead == 'full':
                plan.append(Instant(BYTES, 0, 'front'))
            else:
                plan.append(Instant(BYTES, WINDOW - 1, 'back'))
        plan += double_empty(rng, int(rng.integers(0, 3)), WINDOW - 1)
        for _ in range(int(rng.integers(2, 10))):
            plan.append(Instant(BYTES, 0, 'front'))
    return plan[:count]


# the construction of the worst case, each lead stretch with 0, 1 and 2 whole
# records in the first instant and the second instant a lone frame byte
def plan_peak(rng, count):
    plan = []
    block = 0
    while len(plan) < count:
        lead = ('empty', 'full', 'back')[block % 3]
        records = (block // 3) % 3
        for _ in range(8):
            if lead == 'empty':
                plan.append(Instant(1, WINDOW - 1, 'front'))
            elif lead == 'full':
                plan.append(Instant(BYTES, 0, 'front'))
            else:
                plan.append(Instant(BYTES, WINDOW - 1, 'back'))
        plan.append(Instant(RECORD * records + (0 if records else 1), WINDOW - 1, 'back'))
        plan.append(Instant(1, WINDOW - 1, 'front'))
        plan += [Instant(BYTES, 0, 'front') for _ in range(10)]
        block += 1
    return plan[:count]


# frame bytes placed by time alone: cut instants whose frame bytes come 433,
# 3,159 and 30 cycles apart, the third 1,959 cycles behind its place in the
# stream, then whole instants every 1,200 cycles. The rule on frame bytes
# holds although no alignment of windows fits them.
def plan_drift(rng, count):
    plan = []
    time = 0
    while len(plan) < count:
        for _ in range(int(rng.integers(8, 40))):
            plan.append(Instant(BYTES, layout=rng.choice(['front', 'spread']), at=time))
            time += WINDOW
        time += WINDOW - 433
        plan.append(Instant(202, layout='front', at=time))
        time += 433
        plan.append(Instant(3, layout='front', at=time))
        time += 3159
        plan.append(Instant(1, layout='front', at=time))
        time += 30
        plan.append(Instant(495, layout='spread', at=time))
        time += WINDOW
    return plan[:count]


PLANS = {'random': plan_random, 'worst': plan_worst, 'peak': plan_peak, 'drift': plan_drift}


# no n x 1,200 consecutive cycles may hold more than n + 1 frame bytes
def check_rule(plan):
    frames = [inst.frame for inst in plan]
    for i in range(len(frames)):
        for j in range(i + 2, min(len(frames), i + 12)):
            windows = -(-(frames[j] - frames[i] + 1) // WINDOW)
            if j - i + 1 > windows + 1:
                raise SystemExit('frame bytes %d to %d lie within %d cycles' % (i, j, frames[j] - frames[i] + 1))


# byte times

def place_bytes(inst, rng, span):
    # span is the number of free cycles between the frame byte and the next one
    n = inst.length - 1
    if n == 0:
        return []
    slack = span - n
    if inst.layout == 'front':
        gaps = [0] * n
    elif inst.layout == 'back':
        gaps = [slack] + [0] * (n - 1)
    elif inst.layout == 'spread':
        step = slack // n
        gaps = [step] * n
    else:
        gaps = [0] * n
        budget = int(rng.integers(0, slack + 1))
        for _ in range(int(rng.integers(1, 6))):
            if budget == 0:
                break
            gap = int(rng.integers(0, budget + 1))
            gaps[int(rng.integers(0, n))] += gap
            budget -= gap
    times = []
    t = inst.frame
    for gap in gaps:
        t += 1 + gap
        times.append(t)
    return times


def schedule(plan, tag_set, rng):
    for n, inst in enumerate(plan):
        low = n * WINDOW
        high = n * WINDOW + WINDOW - 1
        offset = inst.offset if inst.offset is not None else int(rng.integers(0, WINDOW))
        want = low + offset if inst.at is None else inst.at
        if n > 0:
            prev = plan[n - 1]
            earliest = prev.frame + prev.length
            if n in tag_set:
                earliest = max(earliest, prev.frame + TAG_LEAD)
            want = max(want, earliest)
        assert inst.at is not None or low <= want <= high, (n, want)
        inst.frame = want
    check_rule(plan)
    for n, inst in enumerate(plan):
        following = plan[n + 1].frame if n + 1 < len(plan) else inst.frame + WINDOW
        span = following - inst.frame - 1
        inst.times = [inst.frame] + place_bytes(inst, rng, span)
        assert inst.times[-1] < following


def make_pattern(name, kind, seed, rounds, out):
    rng = np.random.default_rng(seed)
    instants = 4 * rounds + 4

    # slots of 80 to 96 instants
    tags = [0]
    while True:
        step = 4 * int(rng.integers(20, 25))
        if tags[-1] + step >= instants - 2:
            break
        tags.append(tags[-1] + step)

    share = rng.uniform(0.1, 0.4, len(tags))
    table = rng.random((len(tags), hm.CHANNELS))

    def monitor(slot, channel):
        return bool(table[slot][channel] < share[slot])

    plan = PLANS[kind](rng, instants)
    for n in (0, instants - 2, instants - 1):
        plan[n].length = BYTES
    cuts = {n: inst.length for n, inst in enumerate(plan) if inst.length < BYTES}
    schedule(plan, set(tags), rng)

    case = mc.Case(name, rounds, seed, 20.0, 0.12, 2.0, tags=tags, monitor=monitor, cuts=cuts)
    scenario = mc.Scenario(case)
    rx = hm.run_events(scenario.events, scenario.modes)
    if rx.rounds() < rounds:
        raise SystemExit('%s: the model completes %d of %d rounds' % (name, rx.rounds(), rounds))

    times = [t for inst in plan for t in inst.times]
    if len(times) != len(scenario.events):
        raise SystemExit('%s: %d byte times for %d events' % (name, len(times), len(scenario.events)))

    directory = os.path.join(out, name)
    mc.write_case(directory, scenario, rx)
    dropped = sum(length % RECORD for length in cuts.values())
    burst = zero_burst(plan)
    with open(os.path.join(directory, 'times.hex'), 'w') as f:
        f.write('// generated by tests/bunching/make_patterns.py\n')
        f.write('\n'.join('%08x' % t for t in times))
        f.write('\n')
    with open(os.path.join(directory, 'plan.txt'), 'w') as f:
        f.write('instant frame length layout last_byte\n')
        for n, inst in enumerate(plan):
            f.write('%d %d %d %s %d\n' % (n, inst.frame, inst.length, inst.layout, inst.times[-1]))
    with open(os.path.join(directory, 'port.hex'), 'w') as f:
        f.write('// generated by tests/bunching/make_patterns.py\n')
        f.write('%x\n%x\n%x\n' % (rx.frame_errors, dropped, burst))
    print('%s: %d instants, %d cut, %d partial bytes, %d tags, up to %d zero records due at once' % (
        name, instants, len(cuts), dropped, len(tags), burst))


# zero records due at frame bytes that follow one another within 48 cycles,
# the time the prefilter takes for one instant of zero records
def zero_burst(plan):
    best = 0
    for n in range(1, len(plan)):
        total = 0
        k = n
        while k < len(plan) and (k == n or plan[k].frame - plan[k - 1].frame <= 48):
            total += hm.CHANNELS - plan[k - 1].length // RECORD
            k += 1
        best = max(best, total)
    return best


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument('--out', required=True)
    parser.add_argument('--rounds', type=int, default=60)
    parser.add_argument('patterns', nargs='+', help='kind:seed, kind is random, worst, peak or drift')
    args = parser.parse_args()
    for text in args.patterns:
        kind, seed = text.split(':')
        name = '%s%s' % (kind, seed)
        make_pattern(name, kind, int(seed), args.rounds, args.out)
    return 0


if __name__ == '__main__':
    sys.exit(main())
