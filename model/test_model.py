#!/usr/bin/env python3
import math
import os
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))

import horsefly_model as hm


def phase_pulse(x):
    return x / 6 - math.sin(2 * math.pi * x / 3) / (4 * math.pi)


def test_tables():
    for k in range(65):
        assert hm.SIN[k] == math.floor(127 * math.sin(2 * math.pi * k / 256) + 0.5)
    assert (hm.SIN[64], hm.SIN[100], hm.SIN[128], hm.SIN[192], hm.SIN[255]) == (127, 81, 0, -127, -3)
    assert (hm.COS[0], hm.COS[64], hm.COS[128], hm.COS[200]) == (127, 0, -127, 25)
    for k, table in enumerate((hm.Q0, hm.Q1, hm.Q2)):
        for i in range(4):
            assert table[i] == math.floor(256 * 2 / 3 * phase_pulse(k + i / 4) + 0.5)
    assert hm.PT == (0, 85, 171)
    assert hm.REFERENCE[2][3][1][2] == [70, 100, 130, 166]


def test_prefilter_step():
    rx = hm.Receiver()
    rx.prefilter(0, 0, (100, -100, 3, -3))
    st = rx.channels[0]
    assert [hm.unpack16(st.window[k]) for k in range(5)] == [
        [-25, 25, -1, 0], [200, -200, 6, -6], [450, -450, 13, -14],
        [200, -200, 6, -6], [-25, 25, -1, 0]]
    rx.prefilter(0, 1, (10, 20, 30, 40))
    assert hm.unpack16(st.window[0]) == [-25, 25, -1, 0]
    assert hm.unpack16(st.window[1]) == [197, -205, -2, -16]
    assert hm.unpack16(st.window[2]) == [470, -410, 73, 66]
    assert hm.unpack16(st.window[5]) == [-3, -5, -8, -10]
    assert st.window[1] == 0xFFF0FFFEFF3300C5


def test_tracker_arithmetic():
    assert hm.interpolate(100, 200, 32) == 150
    assert hm.interpolate(-1, 0, 1) == -1
    assert hm.interpolate(0, -1, 63) == -1
    assert hm.derotate(1000, 0, 256, 0, 0, 0) == (0, -32)
    assert hm.derotate(1000, 500, 0, 5, 3, hm.tilt(1, 3, 0)) == (32, -11)
    assert hm.derotate(30000, 0, 0, 0, 0, 0) == (511, 0)
    assert hm.tilt(1, 2, 0) == 768 and hm.tilt(1, 2, 1) == 0


def test_compare_select():
    assert hm.pm_greater(3, 16380)
    assert hm.pm_greater(8196, 5) and not hm.pm_greater(8197, 5)
    assert hm.compare_select([16380, 3, 100, 99]) == (2, 97)
    assert hm.compare_select([5, 5, 5, 5]) == (0, 0)
    assert hm.compare_select([10, 9, 16383, 0]) == (0, 10)
    pm = [10] * 16
    pm[3] = pm[9] = 40
    pm[12] = 30
    assert hm.best_states(pm) == (3, 9)


def test_branch_metric():
    u = [[(100, 0)] * 4, [(0, 0)] * 4]
    assert hm.branch_metric(u, 0, 0, 0, 0) == 49
    assert hm.branch_metric(u, 0, 0, 0, 1) == -18


def test_acs_step():
    pm_old = [0] * 16
    p_old = [0] * 16
    pm_old[8:12] = [16000, 100, 50, 60]
    p_old[8:12] = [2, 1, 0, 2]
    bm = [[0] * 4 for _ in range(16)]
    bm[6] = [500, -20, 30, 10]
    pm, p, decision, margin = hm.add_compare_select(pm_old, p_old, bm)
    assert (pm[6], p[6], decision[6], margin[6]) == (116, 2, 0, 36)
    bm[6] = [0, 0, 0, 40]
    pm, p, decision, margin = hm.add_compare_select(pm_old, p_old, bm)
    assert (pm[6], p[6], decision[6], margin[6]) == (100, 2, 1, 0)


def test_loop_update():
    assert hm.loop_update((32, 0, 1023, 0), -1, 40000, -1) == (32, 0, 14, 2)
    assert hm.loop_update((32, 0, 0, 0), -1025, 0, -4097) == (31, 1023, 0, 0)
    assert hm.loop_update((63, 5, 5, 31), 10 ** 6, 10 ** 6, 10 ** 6) == (63, 51, 51, 31)
    word = hm.pack_loop(17, 1000, 3, -32)
    assert word == 17 | 1000 << 6 | 3 << 16 | 32 << 26
    assert hm.unpack_loop(word) == (17, 1000, 3, -32)


def test_vector_angle():
    for x, y, angle in ((1000, 0, 0), (1000, 1000, 128), (0, 1000, 256), (-1000, 1000, 384),
                        (-1000, 0, -512), (-1000, -1000, -384), (0, -1000, -256), (1000, -1000, -128)):
        assert hm.vector_angle(x, y) == angle, (x, y)
        assert hm.vector_angle(x << 10, y << 10) == angle, (x, y)
    for radius in (1 << 12, 1 << 16, 1 << 22):
        for k in range(1000):
            turn = (k + 0.3) / 1000
            x = round(radius * math.cos(2 * math.pi * turn))
            y = round(radius * math.sin(2 * math.pi * turn))
            exact = 1024 * math.atan2(y, x) / (2 * math.pi)
            error = (hm.vector_angle(x, y) - exact + 512) % 1024 - 512
            assert abs(error) <= 1.5, (x, y, error)


def test_antenna_difference():
    u = [[(100, 0), (0, 100), (-7, -7), (0, -3000)], [(-100, 0), (7, -7), (500, 500), (3000, 0)]]
    assert hm.sample_angles(u) == [[0, 256, -384, -256], [-512, -128, 128, 0]]
    assert [hm.wrap10(x) for x in (511, 512, -512, -513, 1030)] == [511, -512, -512, 511, 6]

    # differences 10, 20, -24 and -10, mean -1
    assert hm.antenna_difference([[0, 100, -500, 300], [10, 120, 500, 290]]) == -1
    # differences on both sides of half a turn, mean 512
    assert hm.antenna_difference([[0, 0, 0, 0], [500, -500, 510, -510]]) == -512


def test_cube_phasor():
    # antennas turned by +15 and -15 to [15, 23, 115, 35] and [-15, -23, 45, 25];
    # term angles 69 + 121, 105 - 133, 381 - 4 and -69 + 121, 75 - 133, 279 - 4
    angles = [[0, 8, 100, 20], [0, -8, 60, 40]]
    indices = (47, 249, 249, 94, 94, 13, 241, 241, 68, 68)
    expect = (sum(hm.COS[n] for n in indices), sum(hm.SIN[n] for n in indices))
    assert hm.cube_phasor(angles, 30) == expect
    assert hm.cube_phasor(angles, 31) == expect

    # both antennas turned to -384, -256 and -128 on samples 1 to 3: terms at
    # 127 - j6, twice -127 + j6 and twice 127 - j3 on each antenna
    angles = [[0, -256, -128, 0], [-256, -512, -384, -256]]
    assert hm.cube_phasor(angles, -256) == (254, 0)


def test_lock():
    # |delta| <= 16 and 16 |z_q| <= 5 z_i, each at its limit
    assert hm.locked(16, 160, 50) and hm.locked(-16, 160, -50)
    assert not hm.locked(17, 160, 50) and not hm.locked(-17, 160, -50)
    assert not hm.locked(0, 160, 51) and not hm.locked(0, 160, -51)
    assert not hm.locked(0, 0, 0) and not hm.locked(0, -160, 0)


def test_shift_round():
    assert [hm.shift_round(x, 0) for x in (-3, 0, 7)] == [-3, 0, 7]
    assert [hm.shift_round(x, 1) for x in (5, -5, 4, -4, 1, -1)] == [3, -2, 2, -2, 1, 0]
    assert [hm.shift_round(x, 2) for x in (6, -6, -7, 2, -2, 5)] == [2, -1, -2, 1, 0, 1]


def test_acquire():
    # past the prior the phasor lies at j300 or -300 - j300, so psi = 256 or -384 and
    # the common correction is 85 or -128. the prior and the gears are tuned tables and
    # come from the model, and a difference of -256 splits the antennas by 256 >> gear.
    old = (40, 1000, 10, 5)
    first = hm.ACQ_FIRST
    for s, z_i, z_q, common, mu, freq in ((first, 0, 300, 85, 32, 0),
                                          (first + 1, 0, 300, 85, 40, 5),
                                          (first + 4, -300, -300, -128, 40, 5)):
        half = 256 >> hm.ALIGN_SHIFT[s]
        expect = (mu, (1005 + common + half) % 1024, (15 + common - half) % 1024, freq)
        assert hm.acquire(old, s, -256, z_i - hm.PRIOR[s], z_q) == expect, s


def test_soft_bits():
    assert hm.soft_byte(3, 2, 2, 3) == 0x5B
    assert hm.soft_byte(0, 0, 3, 0) == 0xFF
    assert hm.soft_byte(2, 1, 3, 0) == 0x07
    assert hm.soft_byte(3, 3, 3, 7, True) == 0x08
    assert hm.differential([(100, 100), (100, 100)], [(100, 0), (100, 0)]) == (20000, 20000, 0x22)
    assert hm.differential([(-100, 0), (0, 0)], [(0, 100), (0, 0)])[2] == 0x10


def test_traceback():
    symbols = {-2: 2, -1: 1, 0: 3, 1: 0, 2: 1, 3: 2}
    decisions = {}
    for u in range(0, 4):
        state = 4 * symbols[u] + symbols[u - 1]
        decisions[u] = (0xFFFFFFFF & ~(3 << (2 * state))) | symbols[u - 2] << (2 * state)
    end = 4 * symbols[3] + symbols[2]
    assert [hm.trace_path(end, decisions, 3, e) for e in range(4)] == [3, 0, 1, 2]


def instant_events(values, tagged=False, count=hm.INSTANT_BYTES):
    events = []
    for k in range(count):
        events.append((2 if tagged and k == 0 else 0) << 8 | (1 if k == 0 else 0) << 8 | values[k % len(values)])
    return events


class Sink:
    def __init__(self):
        self.records = []

    def record(self, channel, comps, tag):
        self.records.append((channel, comps, tag))


def test_record_format():
    sink = Sink()
    port = hm.Port(sink)
    for k, value in enumerate([0x80, 0x17, 0xFF, 0x7F, 0xF8, 0x00]):
        port.byte(1 if k == 0 else 0, 1 if k == 0 else 0, value)
    assert sink.records == [(0, (-2047, 2047, 2047, -2048), True)]


def test_framing_rules():
    events = [0x055, 0x066]
    events += instant_events([1, 2, 3, 4, 5, 6], tagged=False)
    events += instant_events([1, 2, 3, 4, 5, 6], tagged=True)
    events += instant_events([7], count=250)
    events += instant_events([1, 2, 3, 4, 5, 6], tagged=True) + [0x011, 0x022, 0x033]
    events += instant_events([1, 2, 3, 4, 5, 6])
    events += instant_events([1, 2, 3, 4, 5, 6], tagged=True)
    rx = hm.run_events(events, [1, 2, 3])
    assert rx.complete_instants == 5
    assert rx.frame_errors == 3
    assert [(slot.start, slot.mode) for slot in rx.slots] == [(0, 1), (4, 3)]
    assert rx.port.frame_errors == 2 and rx.tag_errors == 1

    sink = Sink()
    port = hm.Port(sink)
    for event in instant_events([7], count=250) + instant_events([0]):
        port.byte(event >> 9, (event >> 8) & 1, event & 0xFF)
    cut = sink.records[:96]
    assert cut[40][1] != (0, 0, 0, 0) and all(r[1] == (0, 0, 0, 0) for r in cut[41:])
    assert [r[0] for r in cut] == list(range(96))


def test_cut_instant_tag():
    sink = Sink()
    port = hm.Port(sink)
    for event in instant_events([9], tagged=True, count=3) + instant_events([1, 2, 3, 4, 5, 6]):
        port.byte(event >> 9, (event >> 8) & 1, event & 0xFF)
    assert [r[0] for r in sink.records[:96]] == list(range(96))
    assert all(r[1] == (0, 0, 0, 0) for r in sink.records[:96])
    assert [r[2] for r in sink.records[:97]] == [True] + [False] * 96
    assert port.frame_errors == 1

    # a tagged instant cut on its first byte still starts the slot, and the
    # tags four and eight instants later are accepted
    events = instant_events([1, 2, 3, 4, 5, 6], tagged=True, count=1)
    events += instant_events([1, 2, 3, 4, 5, 6]) * 3
    events += instant_events([1, 2, 3, 4, 5, 6], tagged=True)
    events += instant_events([7], count=5) + instant_events([1, 2, 3, 4, 5, 6]) * 2
    events += instant_events([1, 2, 3, 4, 5, 6], tagged=True) + instant_events([1, 2, 3, 4, 5, 6])
    rx = hm.run_events(events, [0, 0, 0])
    assert [slot.start for slot in rx.slots] == [0, 4, 8]
    assert rx.complete_instants == 10
    assert rx.port.frame_errors == 2 and rx.tag_errors == 0


def test_margin_word():
    rx = hm.Receiver()
    st = rx.channels[3]
    st.margin = 0x2A5 << 40
    rx.slots.append(hm.Slot(0, 0, 0))
    for a in range(5):
        rx.prefilter(3, a, (0, 0, 0, 0))
    rx.channel_symbol(3, 0)
    assert hm.margin_fields(st.margin, True) == (5, 10, 2, 0)
    assert hm.margin_fields(st.margin, False)[3] == 0


def main():
    tests = [value for name, value in sorted(globals().items()) if name.startswith('test_')]
    failed = 0
    for test in tests:
        try:
            test()
        except AssertionError as error:
            failed += 1
            print('FAIL %s %s' % (test.__name__, error))
    print('%d passed, %d failed' % (len(tests) - failed, failed))
    return 1 if failed else 0


if __name__ == '__main__':
    sys.exit(main())
