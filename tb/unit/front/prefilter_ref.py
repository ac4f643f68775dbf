#!/usr/bin/env python3
"""Prefilter vectors and expected window words for prefilter_tb.v."""

import random
import sys
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parents[3] / "model"))
try:
    import horsefly_model
except ImportError:
    horsefly_model = None

TAPS = (-8, 64, 144, 64, -8)
CHANNELS = (0, 5, 31, 32, 40, 63, 64, 77, 95)
INSTANTS = 42

# vector flags above the record fields
END = 1 << 63
CLEAR = 1 << 62
TIMED = 1 << 61
ZERO = 1 << 60


def term(h, x):
    return (h * x) >> 5


def word(components):
    value = 0
    for n, c in enumerate(components):
        value |= (c & 0xFFFF) << (16 * n)
    return value


def record_bits(i_a, q_a, i_b, q_b):
    value = 0
    for c in (i_a, q_a, i_b, q_b):
        value = (value << 12) | (c & 0xFFF)
    return value


def is_zero(a, c):
    """Zero records (pf_zero): first records after each clear, isolated ones and pairs."""
    return ((a % 7 == 3 and c in (5, 64)) or (a == 11 and c == 95) or
            (a == 0 and c == 40) or (a == 23 and c == 95) or
            (a == 40 and c in (31, 32, 64)) or (a == 41 and c in (0, 95)))


def is_blank(a, c):
    """Ordinary records whose data are all zero, some of them next to zero records."""
    return ((a % 9 == 4 and c == 77) or (a == 23 and c == 0) or
            (a == 0 and c == 63) or (a == 40 and c in (40, 95)) or (a == 41 and c == 5))


class TraceWords:
    """The reference model's prefilter writes, in order."""

    def __init__(self):
        self.words = []

    def prefilter(self, channel, a, comps, terms, writes):
        self.words.extend(new for _, _, _, new, _ in writes)


def main():
    out = Path(sys.argv[1])
    bad = len(sys.argv) > 2 and sys.argv[2] == "bad"
    rng = random.Random(1)
    extremes = (-2048, 2047, -1, 0, 1)

    trace = TraceWords()
    model = horsefly_model.Receiver(trace) if horsefly_model else None
    window = {}
    vectors = []
    expect = []
    first_seen = set()
    for a in range(INSTANTS):
        # instants 0 and 40 to 41 run without tracker reads, to time the records
        timed = a == 0 or a >= 40
        for c in CHANNELS:
            flags = TIMED if timed else 0
            # the window clear at the start and again before instant 23
            if c == CHANNELS[0] and a in (0, 23):
                flags |= CLEAR
                window = {(ch, slot): [0, 0, 0, 0] for ch in range(96) for slot in range(16)}
                first_seen.clear()
            if is_zero(a, c):
                flags |= ZERO
                x = (0, 0, 0, 0)
            elif is_blank(a, c):
                x = (0, 0, 0, 0)
            elif rng.random() < 0.2:
                x = tuple(rng.choice(extremes) for _ in range(4))
            else:
                x = tuple(rng.randint(-2048, 2047) for _ in range(4))
            first = c not in first_seen
            first_seen.add(c)
            if model:
                model.channels[c].started = not first
                model.prefilter(c, a, x)
            # window order is I_A, Q_A, I_B, Q_B from the low bits; the first
            # record after a clear adds to zero words like any other
            for k, h in enumerate(TAPS):
                key = (c, (a + k) % 16)
                terms = [term(h, v) for v in x]
                if k == 4:
                    window[key] = [t & 0xFFFF for t in terms]
                else:
                    window[key] = [(w + t) & 0xFFFF for w, t in zip(window[key], terms)]
            vectors.append(flags | (c << 52) | ((a % 16) << 48) | record_bits(*x))
            for k in range(5):
                expect.append(word(window[(c, (a + k) % 16)]))

    if model:
        if trace.words != expect:
            sys.exit("prefilter_ref: the reference model disagrees")
        print("prefilter_ref: reference model trace agrees")
    else:
        print("prefilter_ref: reference model not found, own reference only")

    if bad:
        # one wrong tap, to see the check fail
        expect[5 * 200 + 2] ^= 1 << 20

    # every word is known after the clear
    image = ["1%016x" % word(window[(c, slot)]) for c in range(96) for slot in range(16)]

    (out / "pf_vectors.hex").write_text("".join("%016x\n" % v for v in vectors) + "%016x\n" % END)
    (out / "pf_expect.hex").write_text("".join("%016x\n" % v for v in expect))
    (out / "pf_image.hex").write_text("\n".join(image) + "\n")
    print("prefilter_ref: %d records, %d window words" % (len(vectors), len(image)))


if __name__ == "__main__":
    main()
