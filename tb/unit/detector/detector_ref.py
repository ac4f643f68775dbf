#!/usr/bin/env python3
import math
import os
import random
import sys

sys.path.insert(0, os.path.join(os.path.dirname(os.path.abspath(__file__)), '..', '..', '..', 'model'))

import horsefly_model as model

RING = 20
DELAY = 19
PM_MOD = 1 << 14

QUARTER = [
    0, 3, 6, 9, 12, 16, 19, 22, 25, 28, 31, 34, 37, 40, 43, 46, 49, 51, 54,
    57, 60, 63, 65, 68, 71, 73, 76, 78, 81, 83, 85, 88, 90, 92, 94, 96, 98,
    100, 102, 104, 106, 107, 109, 111, 112, 113, 115, 116, 117, 118, 120,
    121, 122, 122, 123, 124, 125, 125, 126, 126, 126, 127, 127, 127, 127,
]

Q0 = [0, 0, 2, 8]
Q1 = [17, 29, 43, 57]
Q2 = [69, 78, 83, 85]
PT = [0, 85, 171]


def sin_table(k):
    k %= 256
    if k >= 128:
        return -sin_table(k - 128)
    if k > 64:
        return QUARTER[128 - k]
    return QUARTER[k]


def cos_table(k):
    return sin_table(k + 64)


def clamp(x, lo, hi):
    return max(lo, min(hi, x))


def sat10(x):
    return clamp(x, -512, 511)


def signed(x, bits):
    x &= (1 << bits) - 1
    return x - (1 << bits) if x >> (bits - 1) else x


def greater(x, y):
    return 1 <= (x - y) % PM_MOD <= 8191


# tracker

def unpack_word(word):
    return [signed(word >> (16 * k), 16) for k in range(4)]


def pack_word(values):
    return sum((v & 0xFFFF) << (16 * k) for k, v in enumerate(values))


def unpack_loop(x):
    return x & 63, (x >> 6) & 1023, (x >> 16) & 1023, signed(x >> 26, 6)


def pack_loop(mu, theta_a, theta_b, freq):
    return (mu & 63) | (theta_a & 1023) << 6 | (theta_b & 1023) << 16 | (freq & 63) << 26


def tracker(words, loop, odd, monitor):
    mu, theta_a, theta_b, freq = loop
    w = [unpack_word(x) for x in words]
    z = [[w[i][k] + (((w[i + 1][k] - w[i][k]) * mu) >> 6) for k in range(4)] for i in range(4)]
    u = [[None] * 4 for _ in range(2)]
    for ant, theta in enumerate((theta_a, theta_b)):
        for i in range(4):
            tilt = 0 if monitor else 512 * odd + 128 * i
            n = ((theta + ((freq * i) >> 2) - tilt) % 1024) >> 2
            zi, zq = z[i][2 * ant], z[i][2 * ant + 1]
            ui = sat10((zi * cos_table(n) + zq * sin_table(n)) >> 12)
            uq = sat10((zq * cos_table(n) - zi * sin_table(n)) >> 12)
            u[ant][i] = (ui, uq)
    return z, u


# references and branch metrics

def ref_index(p, a0, a1, a2, i):
    return (PT[p] + a0 * Q0[i] + a1 * Q1[i] + a2 * Q2[i]) % 256


def reference(p, a0, a1, a2, i):
    n = ref_index(p, a0, a1, a2, i)
    return cos_table(n), sin_table(n)


def branch_metrics(u, p_old):
    bm = [[0] * 4 for _ in range(16)]
    for k in range(512):
        sigma, a2, i, ant = k >> 5, (k >> 3) & 3, (k >> 1) & 3, k & 1
        r_i, r_q = reference(p_old[4 * (sigma & 3) + a2], sigma >> 2, sigma & 3, a2, i)
        bm[sigma][a2] += u[ant][i][0] * r_i + u[ant][i][1] * r_q
    return [[x >> 10 for x in row] for row in bm]


# add-compare-select

def acs(pm_in, p_in, bm):
    cand = [(pm_in[a2] + bm[a2]) % PM_MOD for a2 in range(4)]
    w01 = 1 if greater(cand[1], cand[0]) else 0
    w23 = 3 if greater(cand[3], cand[2]) else 2
    if greater(cand[w23], cand[w01]):
        win, lose = w23, w01
    else:
        win, lose = w01, w23
    return cand[win], win, (p_in[win] + win) % 3, (cand[win] - cand[lose]) % PM_MOD


def best_runner(pm):
    best = 0
    for s in range(1, 16):
        if greater(pm[s], pm[best]):
            best = s
    runner = None
    for s in range(16):
        if s != best and (runner is None or greater(pm[s], pm[runner])):
            runner = s
    return best, runner


def trellis(u, pm_old, p_old):
    bm = branch_metrics(u, p_old)
    pm, p, dec, margin = [0] * 16, [0] * 16, [0] * 16, [0] * 16
    for s in range(16):
        a1 = s & 3
        pm[s], dec[s], p[s], margin[s] = acs(pm_old[4 * a1:4 * a1 + 4], p_old[4 * a1:4 * a1 + 4], bm[s])
    best, runner = best_runner(pm)
    dq = min(7, ((pm[best] - pm[runner]) % PM_MOD) >> 6)
    m2 = min(3, margin[best] >> 6)
    return dict(bm=bm, pm=pm, p=p, dec=dec, margin=margin, best=best, runner=runner, dq=dq, m2=m2)


# loop update

def loop_errors(u, p_star, a0, a1, a2):
    r = [reference(p_star, a0, a1, a2, i) for i in range(4)]
    e = []
    for ant in range(2):
        e.append(sum(u[ant][i][1] * r[i][0] - u[ant][i][0] * r[i][1] for i in range(4)))
    e_t = 0
    for ant in range(2):
        x = u[ant]
        e_t += (x[2][0] - x[0][0]) * r[1][0] + (x[2][1] - x[0][1]) * r[1][1]
        e_t += (x[3][0] - x[1][0]) * r[2][0] + (x[3][1] - x[1][1]) * r[2][1]
    return e[0], e[1], e_t


def loop_next(loop, e_a, e_b, e_t):
    mu, theta_a, theta_b, freq = loop
    theta_a = (theta_a + freq + clamp((e_a + 1024) >> 11, -16, 15)) % 1024
    theta_b = (theta_b + freq + clamp((e_b + 1024) >> 11, -16, 15)) % 1024
    freq_next = clamp(freq + ((e_a + e_b + 8192) >> 14), -32, 31)
    mu = clamp(mu + clamp((e_t + 4096) >> 13, -2, 2), 0, 63)
    return mu, theta_a, theta_b, freq_next


# differential detector

def differential(v, v_prev):
    d_i = sum(v[a][0] * v_prev[a][0] + v[a][1] * v_prev[a][1] for a in range(2))
    d_q = sum(v[a][1] * v_prev[a][0] - v[a][0] * v_prev[a][1] for a in range(2))
    b1, b0 = int(d_q < 0), int(d_i < 0)
    return (b1 << 7) | (min(7, abs(d_q) >> 13) << 4) | (b0 << 3) | min(7, abs(d_i) >> 13)


# traceback and soft bits

BITS = {3: (0, 1), 2: (0, 0), 1: (1, 0), 0: (1, 1)}


def trace(state, entries, last, e):
    if e == last:
        return state >> 2
    for sym in range(last, e + 1, -1):
        d = (entries(sym) >> (2 * state)) & 3
        state = 4 * (state & 3) + d
    return state & 3


def soft_byte(best_sym, runner_sym, m2, dq, slot_end=False):
    full = 0 if slot_end else 2 * m2 + 1
    out = 0
    for k in range(2):
        hard = BITS[best_sym][k]
        mag = full if BITS[runner_sym][k] == hard else min(full, dq)
        out = (out << 4) | (hard << 3) | mag
    return out


# memories

class Memories:
    def __init__(self):
        self.ctx = [0] * 512
        self.srv = [[0] * 512, [0] * 512]
        for c in range(96):
            self.ctx[5 * c + 4] = 0x00000020_00000020

    def margin_loc(self, c):
        if c < 32:
            return self.srv[0], 480 + c
        if c < 64:
            return self.srv[1], 480 + c - 32
        return self.ctx, 480 + c - 64

    def entry(self, c, r):
        word = self.srv[c // 48][10 * (c % 48) + r // 2]
        return (word >> (32 * (r % 2))) & 0xFFFFFFFF

    def set_entry(self, c, r, value):
        mem, addr = self.srv[c // 48], 10 * (c % 48) + r // 2
        shift = 32 * (r % 2)
        mem[addr] = (mem[addr] & ~(0xFFFFFFFF << shift)) | (value << shift)


def run_job(mem, job, words, trace_out=None):
    c, t, s, q, monitor = job['c'], job['t'], job['s'], job['q'], job['monitor']
    base = 5 * c
    loop_word = mem.ctx[base + 4]
    loop = unpack_loop(loop_word >> (32 * q))
    z, u = tracker(words, loop, s % 2, monitor)
    r_t = t % RING
    mmem, maddr = mem.margin_loc(c)
    mw = mmem[maddr]
    if s == 0:
        mw = (mw & ~(0xFFF << 52)) | (((mw >> 40) & 0xFFF) << 52)
    rec = dict(z=z, u=u, loop=loop)
    if monitor:
        if s == 0:
            v_prev = [(0, 0), (0, 0)]
        else:
            x = unpack_word(mem.ctx[base])
            v_prev = [(x[0], x[1]), (x[2], x[3])]
        v = [u[0][0], u[1][0]]
        byte = differential(v, v_prev)
        mem.ctx[base] = pack_word([v[0][0], v[0][1], v[1][0], v[1][1]])
        mem.set_entry(c, r_t, byte)
        latest = 1 << 11
        m2 = 0
        rec['dbyte'] = byte
    else:
        if s == 0:
            pm_old, p_old = [0] * 16, [0] * 16
        else:
            pm_old, p_old = [], []
            for w in range(4):
                for k in range(4):
                    f = (mem.ctx[base + w] >> (16 * k)) & 0xFFFF
                    pm_old.append(f & 0x3FFF)
                    p_old.append(f >> 14)
        res = trellis(u, pm_old, p_old)
        for w in range(4):
            mem.ctx[base + w] = sum(((res['p'][4 * w + k] << 14) | res['pm'][4 * w + k]) << (16 * k)
                                    for k in range(4))
        mem.set_entry(c, r_t, sum(res['dec'][x] << (2 * x) for x in range(16)))
        best = res['best']
        a0, a1, a2 = best >> 2, best & 3, res['dec'][best]
        p_star = p_old[4 * a1 + a2]
        e_a, e_b, e_t = loop_errors(u, p_star, a0, a1, a2)
        acquiring = False
        if model.ACQ_FIRST <= s < model.ACQ_SYMBOLS:
            angles = model.sample_angles(u)
            delta = model.antenna_difference(angles)
            z_i, z_q = model.cube_phasor(angles, delta)
            acquiring = not model.locked(delta, z_i, z_q)
        if acquiring:
            new_loop = model.acquire(loop, s, delta, z_i, z_q)
        else:
            new_loop = loop_next(loop, e_a, e_b, e_t)
        shift = 32 * q
        mem.ctx[base + 4] = (loop_word & ~(0xFFFFFFFF << shift)) | (pack_loop(*new_loop) << shift)
        latest = best | res['runner'] << 4 | res['dq'] << 8
        m2 = res['m2']
        rec.update(res)
        rec.update(e_a=e_a, e_b=e_b, e_t=e_t, new_loop=new_loop, p_star=p_star, acquiring=acquiring)
    mw = (mw & ~((3 << (2 * r_t)) | (0xFFF << 40))) | (m2 << (2 * r_t)) | (latest << 40)
    mmem[maddr] = mw

    # emitted symbol
    e = t - DELAY
    byte = 0
    if e >= 0:
        if e >= t - s:
            last = t
            fields = latest
        else:
            last = t - s - 1
            fields = (mw >> 52) & 0xFFF
        best_end, runner_end, dq, mode = fields & 15, (fields >> 4) & 15, (fields >> 8) & 7, fields >> 11
        if mode:
            byte = mem.entry(c, e % RING) & 0xFF
        else:
            entries = lambda sym: mem.entry(c, sym % RING)
            b = trace(best_end, entries, last, e)
            rr = trace(runner_end, entries, last, e)
            byte = soft_byte(b, rr, (mw >> (2 * (e % RING))) & 3, dq, e == last)
            rec.update(trace_best=b, trace_runner=rr)
    rec['byte'] = byte
    if trace_out is not None:
        trace_out.append(rec)
    return byte
