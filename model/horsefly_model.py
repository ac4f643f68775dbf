#!/usr/bin/env python3
import argparse
import math
import os
import sys

CHANNELS = 96
RECORD_BYTES = 6
INSTANT_BYTES = CHANNELS * RECORD_BYTES
WINDOW_WORDS = 16
RING = 20
DELAY = 19
PM_MOD = 1 << 14
PM_HALF = (1 << 13) - 1

H = (-8, 64, 144, 64, -8)

SIN_QUARTER = (
    0, 3, 6, 9, 12, 16, 19, 22, 25, 28, 31, 34, 37, 40, 43, 46, 49, 51, 54,
    57, 60, 63, 65, 68, 71, 73, 76, 78, 81, 83, 85, 88, 90, 92, 94, 96, 98,
    100, 102, 104, 106, 107, 109, 111, 112, 113, 115, 116, 117, 118, 120,
    121, 122, 122, 123, 124, 125, 125, 126, 126, 126, 127, 127, 127, 127,
)


def build_sin():
    table = [0] * 256
    for k in range(65):
        table[k] = SIN_QUARTER[k]
    for k in range(64, 129):
        table[k] = SIN_QUARTER[128 - k]
    for k in range(128):
        table[k + 128] = -table[k]
    return table


SIN = build_sin()
COS = [SIN[(k + 64) % 256] for k in range(256)]

Q0 = (0, 0, 2, 8)
Q1 = (17, 29, 43, 57)
Q2 = (69, 78, 83, 85)
PT = (0, 85, 171)

# bits (first, second) of a' = 0..3
SYMBOL_BITS = ((1, 1), (1, 0), (0, 0), (0, 1))


def clamp(x, lo, hi):
    return lo if x < lo else hi if x > hi else x


def sat10(x):
    return clamp(x, -512, 511)


def s16(x):
    x &= 0xFFFF
    return x - 0x10000 if x & 0x8000 else x


def unpack16(word):
    return [s16(word >> (16 * k)) for k in range(4)]


def pack16(values):
    word = 0
    for k, v in enumerate(values):
        word |= (v & 0xFFFF) << (16 * k)
    return word


def pm_greater(x, y):
    return 1 <= (x - y) % PM_MOD <= PM_HALF


def reference_index(p, a0, a1, a2, i):
    return (PT[p] + a0 * Q0[i] + a1 * Q1[i] + a2 * Q2[i]) % 256


REFERENCE = [[[[[reference_index(p, a0, a1, a2, i) for i in range(4)]
               for a2 in range(4)] for a1 in range(4)] for a0 in range(4)]
             for p in range(3)]


# loop state word {freq[5:0], theta_B[9:0], theta_A[9:0], mu[5:0]}

def pack_loop(mu, theta_a, theta_b, freq):
    return (mu & 63) | (theta_a & 1023) << 6 | (theta_b & 1023) << 16 | (freq & 63) << 26


def unpack_loop(word):
    freq = (word >> 26) & 63
    if freq & 32:
        freq -= 64
    return word & 63, (word >> 6) & 1023, (word >> 16) & 1023, freq


LOOP_INIT = pack_loop(32, 0, 0, 0)


# arithmetic steps

def prefilter_terms(x):
    return [(h * x) >> 5 for h in H]


def interpolate(w0, w1, mu):
    return w0 + (((w1 - w0) * mu) >> 6)


def derotate(z_i, z_q, theta, freq, i, tilt):
    phase = (theta + ((freq * i) >> 2) - tilt) % 1024
    n = phase >> 2
    u_i = sat10((z_i * COS[n] + z_q * SIN[n]) >> 12)
    u_q = sat10((z_q * COS[n] - z_i * SIN[n]) >> 12)
    return u_i, u_q


def tilt(s, i, monitor):
    return 0 if monitor else 512 * (s % 2) + 128 * i


def branch_metric(u, p, a0, a1, a2):
    total = 0
    ref = REFERENCE[p][a0][a1][a2]
    for i in range(4):
        n = ref[i]
        for ant in range(2):
            total += u[ant][i][0] * COS[n] + u[ant][i][1] * SIN[n]
    return total >> 10


def compare_select(cand):
    left = 1 if pm_greater(cand[1], cand[0]) else 0
    right = 3 if pm_greater(cand[3], cand[2]) else 2
    if pm_greater(cand[right], cand[left]):
        win, lose = right, left
    else:
        win, lose = left, right
    return win, (cand[win] - cand[lose]) % PM_MOD


def add_compare_select(pm_old, p_old, bm):
    pm = [0] * 16
    p = [0] * 16
    decision = [0] * 16
    margin = [0] * 16
    for sigma in range(16):
        a1 = sigma & 3
        cand = [(pm_old[4 * a1 + a2] + bm[sigma][a2]) % PM_MOD for a2 in range(4)]
        win, margin[sigma] = compare_select(cand)
        decision[sigma] = win
        pm[sigma] = cand[win]
        p[sigma] = (p_old[4 * a1 + win] + win) % 3
    return pm, p, decision, margin


def best_states(pm):
    best = 0
    for sigma in range(1, 16):
        if pm_greater(pm[sigma], pm[best]):
            best = sigma
    runner = None
    for sigma in range(16):
        if sigma == best:
            continue
        if runner is None or pm_greater(pm[sigma], pm[runner]):
            runner = sigma
    return best, runner


def loop_update(loop, e_a, e_b, e_t):
    mu, theta_a, theta_b, freq = loop
    theta_a = (theta_a + freq + clamp((e_a + 1024) >> 11, -16, 15)) % 1024
    theta_b = (theta_b + freq + clamp((e_b + 1024) >> 11, -16, 15)) % 1024
    freq = clamp(freq + ((e_a + e_b + 8192) >> 14), -32, 31)
    mu = clamp(mu + clamp((e_t + 4096) >> 13, -2, 2), 0, 63)
    return mu, theta_a, theta_b, freq


# carrier phase acquisition (revision 1.1)

ACQ_FIRST = 0                    # the first symbol that may acquire
ACQ_SYMBOLS = 12                 # K: symbols ACQ_FIRST to K - 1 may acquire, symbol K tracks
ALIGN_SHIFT = (1, 1, 2, 2, 3, 3, 3, 3, 4, 4, 4, 4)      # antenna alignment gear by s
# common-phase gear by s: half the mean length of the cube phasors summed over symbols 0 to s - 1
PRIOR = (0, 225, 334, 448, 565, 680, 798, 921, 1041, 1153, 1273, 1395)
LOCK_ALIGN = 16                  # locked when |delta| <= 16 and the cube phasor lies within +-17 degrees
MU_START = 32
THIRD = 341                      # 1/3 in 1/1024
CORDIC_STEPS = 12
# atan(2^-k) in 1/4096 turn
ATAN = tuple(int(math.floor(4096 * math.atan(2.0 ** -k) / (2 * math.pi) + 0.5)) for k in range(CORDIC_STEPS))
# cube terms: exponents of the cubes of samples 0 to 3, offset in 1/1024 turn, weight
CUBE_TERMS = (
    ((0, 1, 0, 0), -121, 1),
    ((0, 0, 0, 1), 133, 2),
    ((0, -1, 1, 1), 4, 2),
)


def shift_round(x, k):
    return x if k == 0 else (x + (1 << (k - 1))) >> k


def wrap10(x):
    return ((x + 512) % 1024) - 512


def vector_angle(x, y):
    # angle of x + jy in 1/1024 turn (-512 to 511), by CORDIC vectoring
    angle = 0
    if x < 0:
        x, y = -x, -y
        angle = 2048
    for k in range(CORDIC_STEPS):
        if y > 0:
            x, y, angle = x + (y >> k), y - (x >> k), angle + ATAN[k]
        else:
            x, y, angle = x - (y >> k), y + (x >> k), angle - ATAN[k]
    return wrap10((angle + 2) >> 2)


def sample_angles(u):
    return [[vector_angle(u[ant][i][0] << 10, u[ant][i][1] << 10) for i in range(4)] for ant in range(2)]


def antenna_difference(angles):
    diff = [wrap10(angles[1][i] - angles[0][i]) for i in range(4)]
    spread = sum(wrap10(diff[i] - diff[0]) for i in range(1, 4))
    return wrap10(diff[0] + ((spread + 2) >> 2))


def cube_phasor(angles, delta):
    # both antennas turned to their mean phase, then each cube term as a table phasor
    half = delta >> 1
    z_i = z_q = 0
    for ant, turn in ((0, half), (1, -half)):
        for exponents, offset, weight in CUBE_TERMS:
            angle = sum(3 * n * (angles[ant][i] + turn) for i, n in enumerate(exponents)) - offset
            index = (angle % 1024) >> 2
            z_i += weight * COS[index]
            z_q += weight * SIN[index]
    return z_i, z_q


def locked(delta, z_i, z_q):
    return abs(delta) <= LOCK_ALIGN and z_i > 0 and 16 * abs(z_q) <= 5 * z_i


def acquire(loop_old, s, delta, z_i, z_q):
    mu, theta_a, theta_b, freq = loop_old
    if s == ACQ_FIRST:
        mu, freq = MU_START, 0
    psi = vector_angle((PRIOR[s] + z_i) << 4, z_q << 4)
    common = (psi * THIRD + 512) >> 10
    half = shift_round(delta, ALIGN_SHIFT[s])
    theta_a = (theta_a + loop_old[3] + common - half) % 1024
    theta_b = (theta_b + loop_old[3] + common + half) % 1024
    return mu, theta_a, theta_b, freq


def differential(v, v_prev):
    d_i = 0
    d_q = 0
    for ant in range(2):
        d_i += v[ant][0] * v_prev[ant][0] + v[ant][1] * v_prev[ant][1]
        d_q += v[ant][1] * v_prev[ant][0] - v[ant][0] * v_prev[ant][1]
    b1 = 1 if d_q < 0 else 0
    b0 = 1 if d_i < 0 else 0
    mag1 = min(7, abs(d_q) >> 13)
    mag0 = min(7, abs(d_i) >> 13)
    return d_i, d_q, (b1 << 7) | (mag1 << 4) | (b0 << 3) | mag0


def trace_path(state, decisions, last, e):
    # decisions[u] is the survivor entry of symbol u
    if e == last:
        return state >> 2
    for u in range(last, e + 1, -1):
        d = (decisions[u] >> (2 * state)) & 3
        state = 4 * (state & 3) + d
    return state & 3


def soft_byte(best_symbol, runner_symbol, m2, dq, slot_end=False):
    full = 0 if slot_end else 2 * m2 + 1
    nibbles = []
    for k in range(2):
        hard = SYMBOL_BITS[best_symbol][k]
        mag = full if SYMBOL_BITS[runner_symbol][k] == hard else min(full, dq)
        nibbles.append((hard << 3) | mag)
    return (nibbles[0] << 4) | nibbles[1]


# margin word fields

def margin_m2(word, r):
    return (word >> (2 * r)) & 3


def margin_fields(word, final):
    f = (word >> (52 if final else 40)) & 0xFFF
    return f & 15, (f >> 4) & 15, (f >> 8) & 7, (f >> 11) & 1


class ChannelState:
    def __init__(self):
        self.window = [0] * WINDOW_WORDS
        self.context = [0, 0, 0, 0, LOOP_INIT | LOOP_INIT << 32]
        self.survivor = [0] * RING
        self.margin = 0
        self.started = False

    def loop(self, parity):
        return unpack_loop((self.context[4] >> (32 * parity)) & 0xFFFFFFFF)

    def set_loop(self, parity, mu, theta_a, theta_b, freq):
        keep = self.context[4] & (0xFFFFFFFF << (32 * (1 - parity)))
        self.context[4] = keep | pack_loop(mu, theta_a, theta_b, freq) << (32 * parity)

    def metrics(self):
        pm = []
        p = []
        for w in range(4):
            for k in range(4):
                field = (self.context[w] >> (16 * k)) & 0xFFFF
                pm.append(field & 0x3FFF)
                p.append(field >> 14)
        return pm, p

    def set_metrics(self, pm, p):
        for w in range(4):
            word = 0
            for k in range(4):
                sigma = 4 * w + k
                word |= ((p[sigma] << 14) | pm[sigma]) << (16 * k)
            self.context[w] = word


class Slot:
    def __init__(self, start, index, mode):
        self.start = start
        self.index = index
        self.mode = mode

    @property
    def round(self):
        return self.start // 4


class Port:
    def __init__(self, sink):
        self.sink = sink
        self.count = None
        self.dropping = False
        self.pending_tag = False
        self.tag = False
        self.bytes = []
        self.frame_errors = 0

    def byte(self, slot_pulse, frame, value):
        if slot_pulse:
            self.pending_tag = True
        if frame:
            if self.count is not None and not self.dropping and self.count < INSTANT_BYTES:
                self.frame_errors += 1
                for channel in range(self.count // RECORD_BYTES, CHANNELS):
                    self.sink.record(channel, (0, 0, 0, 0), self.tag and channel == 0)
            self.count = 0
            self.dropping = False
            self.bytes = []
            self.tag = self.pending_tag
            self.pending_tag = False
        elif self.count is None or self.dropping:
            return
        elif self.count == INSTANT_BYTES:
            self.frame_errors += 1
            self.dropping = True
            return
        self.bytes.append(value)
        self.count += 1
        if len(self.bytes) == RECORD_BYTES:
            b = self.bytes
            self.bytes = []
            comps = (
                s12(b[0] << 4 | b[1] >> 4),
                s12((b[1] & 15) << 8 | b[2]),
                s12(b[3] << 4 | b[4] >> 4),
                s12((b[4] & 15) << 8 | b[5]),
            )
            channel = self.count // RECORD_BYTES - 1
            self.sink.record(channel, comps, self.tag and channel == 0)


def s12(x):
    return x - 4096 if x & 2048 else x


class Receiver:
    def __init__(self, tracer=None):
        self.channels = [ChannelState() for _ in range(CHANNELS)]
        self.port = Port(self)
        self.tracer = tracer
        self.mode_register = 0
        self.running = False
        self.instant = -1
        self.complete_instants = 0
        self.slots = []
        self.tag_errors = 0
        self.output = {}
        self.log = {}
        self.disagreements = 0

    # datapath input

    def record(self, channel, comps, tag):
        if not self.running:
            if not (tag and channel == 0):
                return
            self.running = True
        if channel == 0:
            self.instant += 1
            if tag:
                self.slot_tag(self.instant)
        a = self.instant
        self.prefilter(channel, a, comps)
        if channel == CHANNELS - 1:
            self.complete_instants = a + 1
        due = a - 4 - channel % 4
        if due >= 0 and due % 4 == 0:
            self.channel_symbol(channel, due // 4)

    def slot_tag(self, a):
        if self.slots and (a - self.slots[-1].start) % 4:
            self.tag_errors += 1
            return
        self.slots.append(Slot(a, len(self.slots), self.mode_register))

    @property
    def frame_errors(self):
        return self.port.frame_errors + self.tag_errors

    def prefilter(self, channel, a, comps):
        st = self.channels[channel]
        first = not st.started
        st.started = True
        terms = [prefilter_terms(x) for x in comps]
        writes = []
        for k in range(5):
            index = (a + k) % WINDOW_WORDS
            term = [terms[comp][k] for comp in range(4)]
            old = st.window[index]
            if k == 4 or first:
                new = pack16(term)
            else:
                new = pack16([v + d for v, d in zip(unpack16(old), term)])
            st.window[index] = new
            writes.append((a + k, index, old, new, k == 4 or first))
        if self.tracer:
            self.tracer.prefilter(channel, a, comps, terms, writes)

    def slot_of(self, a):
        found = None
        for slot in self.slots:
            if slot.start <= a:
                found = slot
        return found

    # one channel-symbol

    def channel_symbol(self, channel, t):
        st = self.channels[channel]
        slot = self.slot_of(4 * t)
        s = t - slot.round
        parity = slot.index % 2
        monitor = (slot.mode >> channel) & 1
        rec = {'channel': channel, 't': t, 's': s, 'parity': parity, 'monitor': monitor}

        words = [st.window[(4 * t + i) % WINDOW_WORDS] for i in range(5)]
        w = [unpack16(word) for word in words]
        mu, theta_a, theta_b, freq = st.loop(parity)
        rec['words'] = words
        rec['loop_before'] = (mu, theta_a, theta_b, freq)
        z = [[interpolate(w[i][comp], w[i + 1][comp], mu) for comp in range(4)] for i in range(4)]
        u = [[None] * 4 for _ in range(2)]
        for ant, theta in ((0, theta_a), (1, theta_b)):
            for i in range(4):
                u[ant][i] = derotate(z[i][2 * ant], z[i][2 * ant + 1], theta, freq, i,
                                     tilt(s, i, monitor))
        rec['z'] = z
        rec['u'] = u

        if s == 0:
            st.margin = (st.margin & ~(0xFFF << 52)) | (((st.margin >> 40) & 0xFFF) << 52)

        if monitor:
            self.monitor_symbol(st, t, s, u, rec)
        else:
            self.cpm_symbol(st, t, s, parity, u, rec)

        byte = self.emit(st, channel, t, slot)
        rec['byte'] = byte
        rec['loop_after'] = st.loop(parity)
        self.output.setdefault(t, {})[channel] = byte
        self.log[(channel, t)] = {'s': s, 'parity': parity, 'monitor': monitor,
                                  'loop': rec['loop_after'], 'decision': rec.get('symbol')}
        if self.tracer:
            self.tracer.symbol(rec)

    def monitor_symbol(self, st, t, s, u, rec):
        v = [u[0][0], u[1][0]]
        if s == 0:
            v_prev = [(0, 0), (0, 0)]
        else:
            vals = unpack16(st.context[0])
            v_prev = [(vals[0], vals[1]), (vals[2], vals[3])]
        d_i, d_q, byte = differential(v, v_prev)
        st.context[0] = pack16([v[0][0], v[0][1], v[1][0], v[1][1]])
        r = t % RING
        st.survivor[r] = byte
        latest = 1 << 11
        st.margin &= ~((3 << (2 * r)) | (0xFFF << 40))
        st.margin |= latest << 40
        rec.update(v_prev=v_prev, d_i=d_i, d_q=d_q, detected=byte)

    def cpm_symbol(self, st, t, s, parity, u, rec):
        if s == 0:
            pm_old = [0] * 16
            p_old = [0] * 16
        else:
            pm_old, p_old = st.metrics()
        bm = [[0] * 4 for _ in range(16)]
        for sigma in range(16):
            a0, a1 = sigma >> 2, sigma & 3
            for a2 in range(4):
                bm[sigma][a2] = branch_metric(u, p_old[4 * a1 + a2], a0, a1, a2)
        pm, p, decision, margin = add_compare_select(pm_old, p_old, bm)
        best, runner = best_states(pm)
        d = (pm[best] - pm[runner]) % PM_MOD
        dq = min(7, d >> 6)
        m2 = min(3, margin[best] >> 6)

        st.set_metrics(pm, p)
        r = t % RING
        st.survivor[r] = sum(decision[sigma] << (2 * sigma) for sigma in range(16))
        latest = best | runner << 4 | dq << 8
        st.margin &= ~((3 << (2 * r)) | (0xFFF << 40))
        st.margin |= m2 << (2 * r) | latest << 40

        # loop update on the best branch
        a0, a1, a2 = best >> 2, best & 3, decision[best]
        p_star = p_old[4 * a1 + a2]
        ref = [(COS[n], SIN[n]) for n in REFERENCE[p_star][a0][a1][a2]]
        err = []
        for ant in range(2):
            err.append(sum(u[ant][i][1] * ref[i][0] - u[ant][i][0] * ref[i][1] for i in range(4)))
        e_t = 0
        for ant in range(2):
            ua = u[ant]
            e_t += (ua[2][0] - ua[0][0]) * ref[1][0] + (ua[2][1] - ua[0][1]) * ref[1][1]
            e_t += (ua[3][0] - ua[1][0]) * ref[2][0] + (ua[3][1] - ua[1][1]) * ref[2][1]
        rec.update(pm_old=pm_old, p_old=p_old, bm=bm, pm=pm, p=p, decision=decision,
                   margins=margin, best=best, runner=runner, d=d, dq=dq, m2=m2,
                   e_a=err[0], e_b=err[1], e_t=e_t, symbol=best >> 2)
        loop_old = st.loop(parity)
        acquiring = False
        if ACQ_FIRST <= s < ACQ_SYMBOLS:
            angles = sample_angles(u)
            delta = antenna_difference(angles)
            z_i, z_q = cube_phasor(angles, delta)
            acquiring = not locked(delta, z_i, z_q)
            rec.update(angles=angles, delta=delta, z=(z_i, z_q))
        if acquiring:
            st.set_loop(parity, *self.acquire(loop_old, s, delta, z_i, z_q, rec))
        else:
            st.set_loop(parity, *loop_update(loop_old, err[0], err[1], e_t))
        rec['acquiring'] = acquiring

    def acquire(self, loop_old, s, delta, z_i, z_q, rec):
        return acquire(loop_old, s, delta, z_i, z_q)

    # traceback and soft bits of symbol t - 19

    def emit(self, st, channel, t, slot):
        e = t - DELAY
        if e < 0:
            return 0
        if e >= slot.round:
            last = t
            best, runner, dq, monitor = margin_fields(st.margin, False)
        else:
            last = slot.round - 1
            best, runner, dq, monitor = margin_fields(st.margin, True)
        if monitor:
            if self.tracer:
                self.tracer.monitor_entry(channel, t, e, st.survivor[e % RING] & 0xFF)
            return st.survivor[e % RING] & 0xFF
        decisions = {u: st.survivor[u % RING] for u in range(e, last + 1)}
        best_symbol = trace_path(best, decisions, last, e)
        runner_symbol = trace_path(runner, decisions, last, e)
        m2 = margin_m2(st.margin, e % RING)
        if best_symbol != runner_symbol:
            self.disagreements += 1
        if self.tracer:
            self.tracer.traceback(channel, t, e, last, best, runner, best_symbol, runner_symbol, m2, dq)
        return soft_byte(best_symbol, runner_symbol, m2, dq, e == last)

    # results

    def rounds(self):
        count = 0
        while len(self.output.get(count, {})) == CHANNELS:
            count += 1
        return count

    def round_bytes(self, t):
        return [self.output[t][c] for c in range(CHANNELS)]

    def marks(self, count):
        starts = {slot.round for slot in self.slots}
        return [1 if t - DELAY in starts else 0 for t in range(count)]

    # memory images

    def memory_images(self):
        window = [[0] * 512 for _ in range(3)]
        context = [0] * 512
        survivor = [[0] * 512 for _ in range(2)]
        for c, st in enumerate(self.channels):
            for k in range(WINDOW_WORDS):
                window[c // 32][16 * (c % 32) + k] = st.window[k]
            for k in range(5):
                context[5 * c + k] = st.context[k]
            for r in range(RING):
                address = 10 * (c % 48) + r // 2
                survivor[c // 48][address] |= st.survivor[r] << (32 * (r % 2))
            if c < 32:
                survivor[0][480 + c] = st.margin
            elif c < 64:
                survivor[1][480 + c - 32] = st.margin
            else:
                context[480 + c - 64] = st.margin
        images = {'u_window%d' % k: window[k] for k in range(3)}
        images['u_context'] = context
        images['u_survivor0'] = survivor[0]
        images['u_survivor1'] = survivor[1]
        return images


# case files

def read_hex(path):
    values = []
    with open(path) as f:
        for line in f:
            line = line.split('//')[0].strip()
            if line:
                values.append(int(line, 16))
    return values


def run_events(events, modes, tracer=None):
    rx = Receiver(tracer)
    tag = 0
    for event in events:
        pulse = (event >> 9) & 1
        if pulse:
            rx.mode_register = modes[tag]
            tag += 1
        rx.port.byte(pulse, (event >> 8) & 1, event & 0xFF)
    return rx


def run_case(case_dir, tracer=None):
    events = read_hex(os.path.join(case_dir, 'rx.hex'))
    modes = read_hex(os.path.join(case_dir, 'modes.hex'))
    return run_events(events, modes, tracer)


# trace printing

def parse_range(text):
    if text is None:
        return None
    lo, _, hi = text.partition('-')
    return range(int(lo), int(hi or lo) + 1)


def signed_list(values):
    return ' '.join('%6d' % v for v in values)


class Tracer:
    def __init__(self, channels=None, rounds=None, instants=None, symbols=True, records=False):
        self.channels = channels
        self.rounds = rounds
        self.instants = instants
        self.symbols = symbols
        self.records = records
        self.pending = []

    def wanted(self, channel, index, span):
        return ((self.channels is None or channel in self.channels)
                and (span is None or index in span))

    def prefilter(self, channel, a, comps, terms, writes):
        if not self.records or not self.wanted(channel, a, self.instants):
            return
        print('record  channel %d  instant %d  x = (%s)' % (channel, a, ', '.join(str(x) for x in comps)))
        for k, (target, index, old, new, plain) in enumerate(writes):
            term = [terms[comp][k] for comp in range(4)]
            print('  k %d  word %4d (ring %2d)  term %s  %s %016x -> %016x  %s' % (
                k, target, index, signed_list(term), 'write' if plain else 'add  ',
                old, new, signed_list(unpack16(new))))

    def traceback(self, channel, t, e, last, best, runner, best_symbol, runner_symbol, m2, dq):
        if self.symbols and self.wanted(channel, t, self.rounds):
            self.pending.append('  traceback e %d from symbol %d  end states %d %d  a_e %d %d  m2 %d  Dq %d' % (
                e, last, best, runner, best_symbol, runner_symbol, m2, dq))

    def monitor_entry(self, channel, t, e, byte):
        if self.symbols and self.wanted(channel, t, self.rounds):
            self.pending.append('  survivor entry of monitor symbol %d  byte %02x' % (e, byte))

    def symbol(self, rec):
        lines = self.pending
        self.pending = []
        if not self.symbols or not self.wanted(rec['channel'], rec['t'], self.rounds):
            return
        print('channel %d  round %d  symbol %d  parity %d  %s' % (
            rec['channel'], rec['t'], rec['s'], rec['parity'], 'monitor' if rec['monitor'] else 'h-cpm'))
        print('  loop before  mu %d  theta_A %d  theta_B %d  freq %d' % rec['loop_before'])
        for i, word in enumerate(rec['words']):
            print('  w[%d] %016x  %s' % (i, word, signed_list(unpack16(word))))
        for i in range(4):
            print('  z[%d] %s' % (i, signed_list(rec['z'][i])))
        for ant in range(2):
            print('  u[%s] %s' % ('AB'[ant], '  '.join('(%d, %d)' % v for v in rec['u'][ant])))
        if rec['monitor']:
            print("  v' %s  dI %d  dQ %d  byte %02x" % (
                ' '.join('(%d, %d)' % v for v in rec['v_prev']), rec['d_i'], rec['d_q'], rec['detected']))
        else:
            print('  state  old p  old PM   BM a2=0..3               new p  new PM  d  margin')
            for sigma in range(16):
                print('  %5d  %5d  %6d  %s  %5d  %6d  %d  %6d' % (
                    sigma, rec['p_old'][sigma], rec['pm_old'][sigma],
                    ' '.join('%5d' % b for b in rec['bm'][sigma]),
                    rec['p'][sigma], rec['pm'][sigma], rec['decision'][sigma], rec['margins'][sigma]))
            print('  best %d  runner-up %d  D %d  Dq %d  margin %d  m2 %d' % (
                rec['best'], rec['runner'], rec['d'], rec['dq'], rec['margins'][rec['best']], rec['m2']))
            print('  e_A %d  e_B %d  e_T %d' % (rec['e_a'], rec['e_b'], rec['e_t']))
        print('  loop after   mu %d  theta_A %d  theta_B %d  freq %d' % rec['loop_after'])
        for line in lines:
            print(line)
        byte = rec['byte']
        print('  soft-bit byte %02x  nibbles %x %x' % (byte, byte >> 4, byte & 15))


# command line

def command_trace(args):
    channels = None if args.channel is None else {args.channel}
    tracer = Tracer(channels=channels, rounds=parse_range(args.rounds))
    run_case(args.case, tracer)


def command_prefilter(args):
    channels = None if args.channel is None else {args.channel}
    tracer = Tracer(channels=channels, instants=parse_range(args.instants), symbols=False, records=True)
    run_case(args.case, tracer)


def command_nibbles(args):
    rx = run_case(args.case)
    count = rx.rounds()
    marks = rx.marks(count)
    span = parse_range(args.rounds) or range(count)
    for t in span:
        if t >= count:
            break
        line = ''.join('%02x' % b for b in rx.round_bytes(t))
        print('%4d %s %s' % (t, 'S' if marks[t] else '.', line))


def command_check(args):
    rx = run_case(args.case)
    count = rx.rounds()
    expect = read_hex(os.path.join(args.case, 'expect.hex'))
    marks = read_hex(os.path.join(args.case, 'marks.hex'))
    info = read_hex(os.path.join(args.case, 'info.hex'))
    model = []
    for t in range(count):
        model.extend(rx.round_bytes(t))
    errors = 0
    if info[1] != len(marks) or len(expect) != CHANNELS * info[1]:
        print('FAIL %s: info.hex disagrees with expect.hex or marks.hex' % args.case)
        return 1
    if count < info[1]:
        print('FAIL %s: the stream completes %d rounds, info.hex lists %d' % (args.case, count, info[1]))
        return 1
    for k, value in enumerate(expect):
        if model[k] != value:
            errors += 1
            if errors <= 10:
                print('mismatch round %d channel %d: file %02x model %02x' % (
                    k // CHANNELS, k % CHANNELS, value, model[k]))
    model_marks = rx.marks(info[1])
    for t, value in enumerate(marks):
        if model_marks[t] != value:
            errors += 1
            print('mismatch mark round %d: file %d model %d' % (t, value, model_marks[t]))
    if errors:
        print('FAIL %s: %d mismatches' % (args.case, errors))
        return 1
    print('PASS %s: %d rounds, %d instants, %d framing errors' % (
        args.case, info[1], rx.complete_instants, rx.frame_errors))
    return 0


def command_memories(args):
    rx = run_case(args.case)
    os.makedirs(args.out, exist_ok=True)
    for name, words in rx.memory_images().items():
        with open(os.path.join(args.out, name + '.hex'), 'w') as f:
            for word in words:
                f.write('%016x\n' % word)
    print('wrote %s after %d instants and %d rounds' % (args.out, rx.complete_instants, rx.rounds()))


def main(argv=None):
    parser = argparse.ArgumentParser(prog='horsefly_model.py')
    sub = parser.add_subparsers(dest='command', required=True)

    p = sub.add_parser('trace', help='channel-symbol trace')
    p.add_argument('case')
    p.add_argument('--channel', type=int)
    p.add_argument('--rounds')
    p.set_defaults(func=command_trace)

    p = sub.add_parser('prefilter', help='window word writes per record')
    p.add_argument('case')
    p.add_argument('--channel', type=int)
    p.add_argument('--instants')
    p.set_defaults(func=command_prefilter)

    p = sub.add_parser('nibbles', help='expected soft-bit stream')
    p.add_argument('case')
    p.add_argument('--rounds')
    p.set_defaults(func=command_nibbles)

    p = sub.add_parser('check', help='compare expect.hex and marks.hex with the model')
    p.add_argument('case')
    p.set_defaults(func=command_check)

    p = sub.add_parser('memories', help='memory images at the end of the stream')
    p.add_argument('case')
    p.add_argument('--out', required=True)
    p.set_defaults(func=command_memories)

    args = parser.parse_args(argv)
    return args.func(args) or 0


if __name__ == '__main__':
    sys.exit(main())
