#!/usr/bin/env python3
"""Stimulus and expected streams for scheduler_tb.v.

The stream holds two restarts (power-up and an ingress FIFO take-down), slot
tags with mode changes, a misaligned tag, cut instants, stray records and
garbage before each synchronization.  Every instant is a marker word followed
by its records.  The expectation is derived from the specification's rules
independently of the RTL: the prefilter commands, the job stream and the five
window words each job's tracker reads.
"""

import random
import sys
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parents[3] / "model"))
try:
    import horsefly_model
except ImportError:
    horsefly_model = None

TAPS = (-8, 64, 144, 64, -8)

OP_END, OP_PUSH, OP_MODE, OP_WAIT_BUSY, OP_WAIT_INIT, OP_WAIT_IDLE, OP_DOWN, OP_PUSH_NOW, OP_STALL = range(9)


def pack_record(x):
    value = 0
    for c in x:
        value = (value << 12) | (c & 0xFFF)
    return value


def window_word(components):
    value = 0
    for n, c in enumerate(components):
        value |= (c & 0xFFFF) << (16 * n)
    return value


if horsefly_model:
    class ModelJobs(horsefly_model.Receiver):
        """The reference model's slot bookkeeping, without the detector."""

        def __init__(self):
            super().__init__()
            self.jobs = []

        def channel_symbol(self, channel, t):
            slot = self.slot_of(4 * t)
            s = t - slot.round
            window = self.channels[channel].window
            words = [window[(4 * t + i) % 16] for i in range(5)]
            self.jobs.append((channel, t, int(s == 0), s % 2, slot.index % 2,
                              (slot.mode >> channel) & 1, words))


class Bench:
    def __init__(self, rng):
        self.rng = rng
        self.cmds = []
        self.pf = []
        self.jobs = []
        self.words = []
        self.mode = 0
        self.segment_jobs = []
        self.model_checked = 0
        self.markers = 0
        self.strays = 0
        self.fills = 0
        self.stalled = False

    def command(self, op, payload=0):
        self.cmds.append((op << 96) | payload)

    def push(self, tag, mark, data, paced=True):
        self.command(OP_PUSH if paced else OP_PUSH_NOW, (tag << 49) | (mark << 48) | data)

    def marker(self, tag, paced=True):
        self.push(tag, 1, 0, paced)

    def set_mode(self, value):
        self.mode = value
        self.command(OP_MODE, value)

    def sample(self):
        if self.rng.random() < 0.1:
            return tuple(self.rng.choice((-2048, 2047, 0)) for _ in range(4))
        return tuple(self.rng.randint(-2048, 2047) for _ in range(4))

    def garbage(self, tagged):
        """Words that every restart must drop (a tag only while the writes run)."""
        self.marker(0, False)
        for _ in range(12):
            self.push(0, 0, pack_record(self.sample()), False)
        self.marker(int(tagged), False)
        for _ in range(6):
            self.push(0, 0, pack_record(self.sample()), False)

    def segment(self, instants, tags, cuts, modes, strays=None, stalls=None):
        """Instants from the synchronizing tag on, with the expected streams.

        A cut instant is completed with zero records only by the next marker,
        so the last instant must be whole.
        """
        strays = strays or {}
        stalls = stalls or {}
        accepted = []
        records = []
        record_tags = []
        record_modes = []
        for a in range(instants):
            if a in modes:
                self.set_mode(modes[a])
            if a in stalls:
                self.command(OP_STALL, stalls[a])
                self.stalled = True
            sent = cuts.get(a, 96)
            self.marker(int(a in tags))
            self.markers += 1
            for c in range(96):
                x = self.sample() if c < sent else (0, 0, 0, 0)
                if c < sent:
                    self.push(0, 0, pack_record(x))
                records.append((c, a, x, c >= sent))
                record_tags.append(int(c == 0 and a in tags))
                record_modes.append(self.mode)
            for _ in range(strays.get(a, 0)):
                self.push(0, 0, pack_record(self.sample()))
                self.strays += 1
            if a in tags and a % 4 == 0:
                accepted.append((a, self.mode))

        # the restart clears the window, so instant 0 adds to zero words
        window = {}
        final = {}
        for c, a, x, zero in records:
            self.pf.append((int(zero) << 59) | (c << 52) | ((a % 16) << 48) | pack_record(x))
            self.fills += zero
            for k, h in enumerate(TAPS):
                terms = [(h * v) >> 5 for v in x]
                key = (c, a + k)
                if k == 4:
                    window[key] = terms
                else:
                    window[key] = [w + t for w, t in zip(window.get(key, (0, 0, 0, 0)), terms)]
            final[(c, a)] = window[(c, a)]

        starts = [a // 4 for a, _ in accepted]
        count = 0
        first_job = len(self.jobs)
        for c, a, _, _ in records:
            j = c % 4
            if a % 4 != j or a < 4 + j:
                continue
            t = (a - 4 - j) // 4
            n = max(i for i, (ta, _) in enumerate(accepted) if ta <= 4 * t)
            slot_instant, slot_mode = accepted[n]
            s = (4 * t - slot_instant) // 4
            emit = t >= 19
            fields = (c << 27) | (t << 11)
            fields |= int(s == 0) << 10
            fields |= (s % 2) << 9
            fields |= (n % 2) << 8
            fields |= ((slot_mode >> c) & 1) << 7
            fields |= ((4 * t) % 16) << 3
            fields |= int(emit) << 2
            fields |= int(emit and t - 19 >= slot_instant // 4) << 1
            fields |= int(emit and (t - 19) in starts)
            self.jobs.append(fields)
            for i in range(5):
                self.words.append(window_word(final[(c, 4 * t + i)]))
            count += c == 0
        self.segment_jobs.append(count)

        if horsefly_model:
            model = ModelJobs()
            for (c, _, x, _), tag, mode in zip(records, record_tags, record_modes):
                model.mode_register = mode
                model.record(c, x, tag)
            mine = self.jobs[first_job:]
            for n, (c, t, first, odd, parity, monitor, words) in enumerate(model.jobs):
                fields = (c << 27) | (t << 11) | (first << 10) | (odd << 9) | (parity << 8) | (monitor << 7)
                if n >= len(mine) or mine[n] >> 7 != fields >> 7 or self.words[5 * (first_job + n):5 * (first_job + n + 1)] != words:
                    sys.exit("scheduler_ref: the reference model disagrees at job %d" % (first_job + n))
            if len(model.jobs) != len(mine):
                sys.exit("scheduler_ref: the reference model has %d jobs, not %d" % (len(model.jobs), len(mine)))
            self.model_checked += len(mine)


def main():
    out = Path(sys.argv[1])
    scenario = sys.argv[2] if len(sys.argv) > 2 else "functional"
    rng = random.Random(3)
    bench = Bench(rng)

    def mode_value():
        return rng.getrandbits(96)

    # power-up restart
    bench.set_mode(mode_value())
    bench.command(OP_WAIT_BUSY)
    bench.garbage(True)
    bench.command(OP_WAIT_INIT)
    bench.garbage(False)

    if scenario == "load":
        # every channel at the full rate, no framing faults
        bench.segment(
            instants=200,
            tags={0, 88, 176},
            cuts={},
            modes={40: mode_value(), 120: mode_value()},
        )
        bench.command(OP_WAIT_IDLE)
    elif scenario == "hold":
        # the detector stops for ten instants, so the job count reaches the hold
        bench.segment(
            instants=120,
            tags={0, 48, 88},
            cuts={},
            modes={40: mode_value()},
            stalls={30: 48000},
        )
        bench.command(OP_WAIT_IDLE)
    else:
        # instants 91 and 92 hold no record, and 216 is tagged without one
        bench.segment(
            instants=300,
            tags={0, 88, 130, 172, 216, 260},
            cuts={0: 60, 5: 41, 90: 1, 91: 0, 92: 0, 171: 95, 172: 50, 216: 0},
            modes={40: mode_value(), 120: mode_value(), 150: mode_value(), 200: mode_value()},
            strays={60: 3, 250: 1},
        )
        bench.command(OP_WAIT_IDLE)

        # restart after the ingress FIFO was taken down
        bench.command(OP_DOWN)
        bench.command(OP_WAIT_BUSY)
        bench.garbage(True)
        bench.command(OP_WAIT_INIT)
        bench.garbage(False)
        # a slot of 41 rounds, longer than the tag age can count
        bench.segment(
            instants=200,
            tags={0, 42, 164},
            cuts={33: 70, 163: 0},
            modes={50: mode_value()},
            strays={120: 2},
        )
        bench.command(OP_WAIT_IDLE)
    bench.command(OP_END)

    if scenario == "bad":
        # one wrong parity, to see the check fail
        bench.jobs[1000] ^= 1 << 8

    (out / "sc_commands.hex").write_text("".join("%025x\n" % v for v in bench.cmds))
    (out / "sc_pf.hex").write_text("".join("%016x\n" % v for v in bench.pf) + "8000000000000000\n")
    (out / "sc_jobs.hex").write_text("".join("%09x\n" % v for v in bench.jobs) + "800000000\n")
    (out / "sc_words.hex").write_text("".join("%016x\n" % v for v in bench.words))
    (out / "sc_rounds.hex").write_text("%04x\n" % bench.segment_jobs[-1])
    (out / "sc_restarts.hex").write_text("%x\n" % len(bench.segment_jobs))
    (out / "sc_protocol.hex").write_text("%x\n%x\n%x\n%x\n" % (bench.markers, bench.strays, bench.fills, int(bench.stalled)))
    if horsefly_model:
        print("scheduler_ref: reference model agrees on %d jobs" % bench.model_checked)
    else:
        print("scheduler_ref: reference model not found, own reference only")
    print("scheduler_ref: %s, %d commands, %d markers, %d records (%d zero), %d strays, %d jobs" % (
        scenario, len(bench.cmds), bench.markers, len(bench.pf), bench.fills, bench.strays, len(bench.jobs)))


if __name__ == "__main__":
    main()
