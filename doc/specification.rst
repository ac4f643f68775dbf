Horsefly-RX specification
=========================

Horsefly-RX is a 96-channel P25 Phase 2 TDMA site receiver in IHP SG13G2.
It takes channelized baseband samples of two diversity antennas from the
site's channelizer FPGA over a byte-serial board port, demodulates the
inbound H-CPM bursts of every channel with a 16-state reduced-state Viterbi
detector, and returns two 4-bit soft bits per channel and symbol over the
same board port.
Channels in monitor mode detect the outbound H-DQPSK of neighbour sites
instead.
The chip is one flat block of standard cells and eight single-port SRAM
macros inside a 64-pad ring, clocked at 115.2 MHz.

Pins, registers and the port protocols are specified in ``interface.rst``.
This document defines the processing, the schedule, the memories, the
clocks and the floorplan.
The bit-accurate reference model in ``model/`` follows it exactly, and
every arithmetic operation below is defined on integers so that the model
and the RTL give the same bits.

Notation
--------

All quantities are two's-complement integers unless marked unsigned.
``x >>> k`` is an arithmetic right shift (floor division by 2^k).
``clamp(x, lo, hi)`` limits x to the closed range.
``sat10(x)`` is ``clamp(x, -512, 511)``.
``x mod m`` always gives a result in 0 to m-1.
Channels are numbered c = 0 to 95 and j = c mod 4 is the channel's phase.

Signal flow
-----------

1. The board port assembles six-byte records in the port_clk domain and
   writes each instant's records, behind a marker that carries the slot
   tag, into the 16-deep ingress clock-crossing FIFO, which a 16-record
   queue in core_clk drains.
2. The prefilter (core_clk) adds each record into the channel's sample
   window with one read-modify-write per tap, and writes the newest tap.
3. The scheduler counts instants from the slot tag and queues each
   channel-symbol when its last instant is complete.
4. The tracker interpolates four samples per antenna at the channel's
   timing estimate and derotates them.
5. The correlator lanes form the 64 branch metrics, and the add-compare-select
   unit updates the 16 path metrics and phase indices and writes the
   survivor decisions.
6. The loop update computes the carrier and timing errors from the best
   branch and stores the new loop state.
7. The traceback unit forms the soft bits of symbol t - 19, and the soft-bit
   writer places them into the soft-bit FIFO in channel order.
8. Whole rounds cross to port_clk and leave on the board port.

Instants, symbols and rounds
----------------------------

An instant is one sample time of all 96 channels (24 ksps, 41.67 us).
The board sends one record per channel per instant, channel 0 first.
Four instants make one symbol period (6 ksym/s).

Every frame byte writes a marker into the ingress FIFO ahead of its
instant's records, and the marker carries the slot tag when slot_sync rose
before that frame byte (``interface.rst``).
Instants are numbered from the tagged instant that starts processing after
a restart (absolute instant a = 0).
A tag is accepted only on an instant whose number since the last accepted
tag is a multiple of four.
A tag on any other instant is ignored and counted as a framing error.
A tag belongs to the instant whose frame byte followed it, even when that
instant is later cut short.
When a marker reaches the scheduler, the instant before it is completed
with zero records for the channels that it lacks, so a cut instant is
complete once the next frame byte has crossed, however few bytes follow.
A tag whose frame byte is refused while the ingress FIFO is down is lost
with that instant.

Symbol s of a slot (s = 0, 1, ...) covers the filtered instants
a_s + 4s to a_s + 4s + 4, where a_s is the slot's tagged instant.
It is processed once the record of instant a_s + 4s + 4 + j of channel c
has been filtered, so that the 24 channels of each phase j fall due in
one instant.
Round t is the set of the 96 channel-symbols that start at filtered
instant 4t after the restart.
The round counter t counts from 0 at the restart and runs on across slots.
In round t every channel emits the soft bits of its symbol t - 19.

Restart
-------

A restart happens after rst_n, after the datapath soft reset, after
memory BIST and after the ingress FIFO has been taken down by a port soft
reset.
During a restart:

* the scheduler writes every word of u_context, u_survivor0 and
  u_survivor1 (initial values below), the three macros side by side over
  their 512 addresses, in 512 core_clk cycles (4.4 us);
* the three window macros are cleared to 0 in the same cycles;
* records are dropped until the writes are done and a marker with the slot
  tag arrives;
* the soft-bit FIFO and the egress FIFO are emptied;
* the round counter restarts at 0, so rounds 0 to 18 emit erasures.

Initial values: path metric words and margin words 0, survivor words 0,
and the loop state of both slot parities mu = 32, theta_A = theta_B = 0,
freq = 0.

Prefilter
---------

The prefilter is a 5-tap symmetric FIR in transposed form.
Its coefficients are h = (-8, 64, 144, 64, -8), whose sum is 256.
The record's 12-bit components (I_A, Q_A, I_B, Q_B) are filtered
independently.
For each record x of channel c at instant a, and each tap k = 0 to 4, the
term is ``term_k = (h_k * x) >>> 5`` and the window word of instant
a + k is updated:

* if k = 4, the word is written with term_k;
* otherwise the word is read, term_k is added (16-bit wrap-around) and the
  word is written back.

The restart clears every window word to 0, so the first record of a
channel after a restart adds its terms to zero words.
The window word of instant a is final once record a has been added.

A record takes 16 core_clk cycles when the tracker does not hold the macro.
The write of tap 4 takes four (accept, sum, copy, write), and each
read-modify-write takes three (sum, copy, write), because the read for the
next tap is issued while the current tap is summed and its word arrives two
cycles later.
A zero record, which the scheduler sends (pf_zero) to complete a cut
instant, changes only tap 4, which it writes with zero data two cycles
after it is accepted.
A record whose data happen to be zero takes the full 16 cycles.
126 channels take 2,016 of the 4,800 core_clk cycles of an instant.
At the full port rate a record arrives every six port_clk cycles (24
core_clk cycles), so the prefilter keeps pace with the port and records do
not accumulate.

A cut instant is completed with up to 96 zero records in 192 cycles once
the next marker reaches the scheduler.
Under the rule on frame bytes (``interface.rst``, Board port input) the
first and the last of any three frame bytes lie at least 1,200 port_clk
cycles apart, so at most two instants are completed together, with up to
192 zero records in 384 core_clk cycles (96 port_clk cycles).
Meanwhile the next instant can deliver 16 records at the full rate, and the
two markers wait as well.
The 16-record crossing FIFO and the 16-record queue in core_clk behind it
hold 32 records together, and the largest backlog in
``tests/bunching/run.sh`` is 17.
The jobs of an instant fall due between its frame byte and the next one,
so the job count peaks after the two completions and the next instant,
at about 72 - 2,304 / (cycles per channel-symbol): 60, 57 and 51 at LANES
3, 4 and 6, as measured in the same test.
The count has seven bits, and from 120 the scheduler leaves records in the
queue, so completions never pass the count.

The read word is registered in the prefilter before the adder, and each
window macro has its own write-data register, because the three macros lie
up to 2.4 mm apart in the middle strip (run 05 missed setup by 0.84 ns on
the unregistered path).
The filtered sample is ``w[a] = sum over k of term_k(x[a - k])``, so the
filter's gain is 8 and its group delay two instants.
The largest magnitude is 2,048 x 288 / 32 = 18,432, so a 16-bit word never
wraps.
The five products use the shared constants 8x, 64x and 144x = 128x + 16x,
in the manner of the transposed-form filters of *Efficient Architecture for
Discrete Wavelet Transform Using Daubechies* (Chapter 2, transposed-form
FIR and the reduced adder graph).

Window budget
-------------

Each channel has a ring of 16 window words, one per instant (a mod 16).
At the time channel c (phase j) is served, the interpolator needs the
history h = 4 + j instants back from the newest filtered instant, which is
at most 7.
A record that arrives while the channel waits touches the five instants
ahead of the newest one.
The ring therefore needs h + N + 1 = 7 + 5 + 1 = 13 words, and the plan's
bound h + N <= 13 holds with 12.
Three spare words allow service to slip by three more instants before a
record overwrites history that is still needed.

Tracker
-------

The tracker serves one channel-symbol (channel c, symbol s of its slot,
round t, slot parity q, mode).
The loop state of parity q holds mu (0 to 63, the timing offset in 1/64
instant), theta_A and theta_B (0 to 1023, carrier phase in 1/1024 turn) and
freq (-32 to 31, in 1/1024 turn per symbol).

Interpolation.
For i = 0 to 3 the instant is b = a_s + 4s + i and, for each of the four
components::

    z_i = w[b] + (((w[b + 1] - w[b]) * mu) >>> 6)

Derotation.
For each antenna with its own theta::

    P_i  = (theta + ((freq * i) >>> 2) - T_i) mod 1024
    T_i  = 512 * (s mod 2) + 128 * i      (H-CPM)
    T_i  = 0                              (monitor)
    n    = P_i >>> 2
    u_I  = sat10((z_I * COS[n] + z_Q * SIN[n]) >>> 12)
    u_Q  = sat10((z_Q * COS[n] - z_I * SIN[n]) >>> 12)

T_i removes the phase tilt of the H-CPM signal, one eighth of a turn per
instant, so that its phase advances by 0, 1/3, 2/3 or 1 turn per symbol.

The table has 256 entries: ``SIN[k]`` for k = 0 to 64 is
``floor(127 * sin(2 pi k / 256) + 0.5)``:

.. code-block:: text

   0, 3, 6, 9, 12, 16, 19, 22, 25, 28, 31, 34, 37, 40, 43, 46, 49, 51, 54,
   57, 60, 63, 65, 68, 71, 73, 76, 78, 81, 83, 85, 88, 90, 92, 94, 96, 98,
   100, 102, 104, 106, 107, 109, 111, 112, 113, 115, 116, 117, 118, 120,
   121, 122, 122, 123, 124, 125, 125, 126, 126, 126, 127, 127, 127, 127

with ``SIN[128 - k] = SIN[k]`` for k = 64 to 128,
``SIN[k + 128] = -SIN[k]`` for k = 0 to 127 and
``COS[k] = SIN[(k + 64) mod 256]``.

The result is the sample array u[ant][i] (ant A = 0, B = 1), 10-bit complex.

H-CPM signal and references
---------------------------

The detector assumes quaternary CPM with modulation index 1/3 and a
raised-cosine frequency pulse three symbols long.
Symbols are written a' = 0 to 3 (transmitted levels -3, -1, +1, +3).
The phase pulse is ``q(x) = x / 6 - sin(2 pi x / 3) / (4 pi)`` for x in
symbols from 0 to 3, and q(3) = 1/2.
In the tilted representation each symbol adds ``(2/3) a' q`` turns, so a
completed symbol adds a'/3 turn and the accumulated phase takes three
values, the phase index p = 0 to 2.

A trellis state holds the last two symbols, ``sigma = 4 * a1 + a2``, where
a1 is the newer.
A branch appends symbol a0 and leads from (a1, a2) to
``sigma' = 4 * a0 + a1``.
Its reference sample i (i = 0 to 3) is::

    n_ref = (PT[p] + a0 * Q0[i] + a1 * Q1[i] + a2 * Q2[i]) mod 256
    r     = (COS[n_ref], SIN[n_ref])

with p the phase index of the predecessor state and

.. list-table::
   :header-rows: 1

   * - table
     - i = 0
     - i = 1
     - i = 2
     - i = 3
   * - Q0
     - 0
     - 0
     - 2
     - 8
   * - Q1
     - 17
     - 29
     - 43
     - 57
   * - Q2
     - 69
     - 78
     - 83
     - 85
   * - PT (by p = 0, 1, 2)
     - 0
     - 85
     - 171
     -

Qk[i] is ``floor(256 * (2/3) * q(k + i/4) + 0.5)``.
Each state carries its own phase index (per-survivor processing), because
sixteen states cannot hold the factor of three.

Correlator
----------

The 512 products of a channel-symbol are taken in the fixed order
``k = 32 * sigma' + 8 * a2 + 2 * i + ant`` (k = 0 to 511), LANES per cycle,
where sigma' = 4 * a0 + a1 is the branch's new state and a2 its
predecessor's older symbol.
Product k is ``Re(u[ant][i] * conj(r)) = u_I * r_I + u_Q * r_Q``.
The branch metric is::

    BM(sigma', a2) = (sum of the eight products of the branch) >>> 10

an 11-bit value.
The sum is exact, so the order in which lanes meet branch boundaries does
not change it.
Both antennas use the same reference and are combined coherently, because
each is derotated by its own carrier phase.

Add-compare-select
------------------

Path metrics are 14-bit and compared modulo 2^14:
``x > y`` means that ``(x - y) mod 2^14`` lies in 1 to 8,191.
For each new state sigma' = 0 to 15 in order, the four candidates are
``cand[a2] = (PM[4 * a1 + a2] + BM(sigma', a2)) mod 2^14`` for a2 = 0 to 3.
The compare tree picks ``w01`` from cand[0] and cand[1], ``w23`` from
cand[2] and cand[3], and the winner from w01 and w23; at each compare the
right-hand candidate wins only if it is greater.
The results for sigma' are:

* the new metric, the winner;
* the decision d(sigma'), the a2 of the winner;
* the new phase index ``(p[4 * a1 + a2] + a2) mod 3`` of the winner;
* the margin, the winner minus the loser of the last compare, modulo 2^14.

At the first symbol of a slot (s = 0) every old metric and phase index is
taken as 0.

The spread of the metrics stays below twice the largest branch-metric
difference (2 x 2,048), well inside the 8,191 that the modulo compare
allows, so the metrics need no other normalization.

Best and runner-up states.
Over sigma' = 0 to 15 in order, the best state is the first with the
greatest new metric, and the runner-up is the first with the greatest new
metric among the other fifteen.
``D = (PM[best] - PM[runner-up]) mod 2^14`` and ``Dq = min(7, D >>> 6)``.
The symbol's margin is that of the best state, ``m2 = min(3, margin >>> 6)``.

Loop update
-----------

Let sigma_b be the best state, a2* its decision, p* the phase index of its
predecessor, and r*_i the references of that winning branch.
The errors are::

    e_A = sum over i of (uQ[A][i] * rI*_i - uI[A][i] * rQ*_i)
    e_B = likewise for antenna B
    e_T = sum over ant of
            (uI[ant][2] - uI[ant][0]) * rI*_1 + (uQ[ant][2] - uQ[ant][0]) * rQ*_1
          + (uI[ant][3] - uI[ant][1]) * rI*_2 + (uQ[ant][3] - uQ[ant][1]) * rQ*_2

and the loop state of parity q becomes::

    theta_A = (theta_A + freq + clamp((e_A + 1024) >>> 11, -16, 15)) mod 1024
    theta_B = (theta_B + freq + clamp((e_B + 1024) >>> 11, -16, 15)) mod 1024
    freq    = clamp(freq + ((e_A + e_B + 8192) >>> 14), -32, 31)
    mu      = clamp(mu + clamp((e_T + 4096) >>> 13, -2, 2), 0, 63)

The half-LSB offsets round each correction to nearest.
Without them every step is biased by half an LSB, and mu drifts by about
12/64 instant over a slot.
A monitor-mode channel leaves its loop state unchanged.

These loops pull in only from a carrier phase within about 0.08 turn of a
multiple of 1/3 turn on both antennas, so the first symbols of a burst may
take the acquisition step below in place of this update.

Carrier phase acquisition
-------------------------

A burst arrives with an arbitrary carrier phase on each antenna.
The per-survivor phase index absorbs a common offset of a multiple of 1/3
turn, so acquisition must bring the two antennas to the same phase and their
common phase to within about 0.06 turn of a multiple of 1/3 turn before the
tracking loops take over.
Beyond that the detector follows wrong paths with metrics as high as the
right one's, so no test on the path metrics can tell a false lock, and the
decision-directed errors are unusable for the common phase
(``model.rst``, Acquisition study).

Symbols s = 0 to K - 1 of an H-CPM slot (K = 12) run the lock test below.
A symbol that passes takes the loop update of 1.0.
A symbol that fails takes the acquisition step, whose result replaces the
loop update's.
Every burst therefore starts from its parity's stored loop state, and a
subscriber whose stored state the test confirms keeps the tracking update.
One symbol's estimate confirms a state only within about 0.016 turn, so a
subscriber whose carrier has moved further since its last burst is acquired
again (``model.rst``, Performance).
Symbol K and later always take the loop update.
A monitor-mode symbol takes neither, and a channel that changes from monitor
to H-CPM is judged at symbol 0 of its slot like any other.

Sample angles.
Each of the eight samples u[ant][i] gets its angle in 1/1024 turn from the
vectoring routine below, ``phi[ant][i] = angle(uI << 10, uQ << 10)``.

Antenna difference.
With ``wrap(x) = ((x + 512) mod 1024) - 512`` and
``D_i = wrap(phi[B][i] - phi[A][i])``::

    delta = wrap(D_0 + ((wrap(D_1 - D_0) + wrap(D_2 - D_0) + wrap(D_3 - D_0) + 2) >>> 2))

Cube phasor.
Cubing a sample removes the phase index, because three times 1/3 turn is a
whole turn, and leaves three times the carrier error and a data term.
The three terms below are weighted so that their data terms largely cancel
over the symbols of a burst.
Each antenna is first turned to the antennas' mean phase, by
``h = +(delta >>> 1)`` for A and ``h = -(delta >>> 1)`` for B, and for each
term (n, o, w) of the table::

    alpha = (3 * sum over i of n_i * (phi[ant][i] + h) - o) mod 1024
    z_I  += w * COS[alpha >>> 2]
    z_Q  += w * SIN[alpha >>> 2]

summed over both antennas and the three terms.

.. list-table::
   :header-rows: 1

   * - term
     - exponents n_0 to n_3
     - offset o (1/1024 turn)
     - weight w
   * - cube of sample 1
     - 0, 1, 0, 0
     - -121
     - 1
   * - cube of sample 3
     - 0, 0, 0, 1
     - 133
     - 2
   * - cubes of samples 2 and 3 over the cube of sample 1
     - 0, -1, 1, 1
     - 4
     - 2

The offsets are the mean phases of the terms at zero carrier error, and the
weights are the least-squares weights of the study rounded to 1 and 2.

Lock test.
The symbol passes when ``|delta| <= 16``, ``z_I > 0`` and
``16 * |z_Q| <= 5 * z_I``, that is, when both antennas already lie within
about 0.016 turn of the stored phases by this symbol's estimate.
The test uses only the stored loop state and this symbol's samples.

Acquisition step.
With the loop state (mu, theta_A, theta_B, freq) before the symbol::

    psi    = angle((PRIOR[s] + z_I) << 4, z_Q << 4)
    common = (psi * 341 + 512) >>> 10
    half   = (delta + 2^(ALIGN[s] - 1)) >>> ALIGN[s]
    theta_A = (theta_A + freq + common - half) mod 1024
    theta_B = (theta_B + freq + common + half) mod 1024

At s = 0 the step also sets mu = 32 and freq = 0, and at later symbols it
leaves them unchanged, because their detectors need the carrier.
psi is three times the common error, so common is a third of it, rounded.
PRIOR[s] stands for the length of the cube phasors summed over the earlier
symbols of the burst.
Adding it before the angle is taken makes each step the update of a running
circular mean, so the common phase settles like a coherent average without
any stored sum.
The table is half the mean length that the study measured with the carrier
removed exactly.

.. list-table::
   :header-rows: 1

   * - s
     - PRIOR[s]
     - ALIGN[s]
     - largest common step (LSB)
     - largest antenna step (LSB)
     - largest step per antenna (LSB)
   * - 0, 1
     - 0, 225
     - 1
     - 170
     - 256
     - 426
   * - 2, 3
     - 334, 448
     - 2
     - 170
     - 128
     - 298
   * - 4 to 7
     - 565, 680, 798, 921
     - 3
     - 170
     - 64
     - 234
   * - 8 to 10
     - 1041, 1153, 1273
     - 4
     - 170
     - 32
     - 202
   * - 11
     - 1395
     - 4
     - 63
     - 32
     - 95

The phasor sum is at most about 1,275 long, so a prior below that leaves
the common step its full range of 1/6 turn, and PRIOR[11] bounds it to
63 LSB.

Angle routine.
``angle(x, y)`` is a vectoring CORDIC in 1/4096 turn with twelve steps.
If x < 0, the vector is negated and the angle starts at 2,048, else at 0.
Step k = 0 to 11 turns the vector by ``ATAN[k]`` towards the x axis::

    if y > 0:  x, y, a = x + (y >>> k), y - (x >>> k), a + ATAN[k]
    else:      x, y, a = x - (y >>> k), y + (x >>> k), a - ATAN[k]

with ``ATAN = 512, 302, 160, 81, 41, 20, 10, 5, 3, 1, 1, 0``
(``floor(4096 * atan(2^-k) / (2 pi) + 0.5)``), and the result is
``wrap((a + 2) >>> 2)`` in 1/1024 turn.
The shifted inputs keep the result within 1.5/1024 turn of the true angle.

Timing structure.
The acquisition runs in the loop-update stage on the samples and loop state
that the stage already holds.
Its angles are computed one CORDIC step per cycle, and the product
psi x 341 takes the stage's shared multiplier after the loop update's 24
products, with a register after every step.
Its result enters its own register through its own adder, and a 2:1 select
between that register and the loop update's result feeds the context write
data at the loop-state write cycle.
The loop update's error-to-next-state path, the slowest path of 1.0, keeps
its depth, and no timing exception is added.

Differential detector
---------------------

A monitor-mode channel takes the differential detector in place of the
branch metrics and the add-compare-select step.
With v = u[ant][0] of this symbol and v' that of the previous symbol of the
same slot (0 at s = 0)::

    dI = sum over ant of (vI * v'I + vQ * v'Q)
    dQ = sum over ant of (vQ * v'I - vI * v'Q)
    b1 = (dQ < 0),  mag1 = min(7, |dQ| >>> 13)
    b0 = (dI < 0),  mag0 = min(7, |dI| >>> 13)

This follows the H-DQPSK phase steps +45 (00), +135 (01), -45 (10) and
-135 (11) degrees.
The soft-bit byte ``{b1, mag1, b0, mag0}`` is written into the survivor
entry of symbol t, and it leaves nineteen rounds later like the H-CPM
channels' bits.

Traceback and soft bits
-----------------------

In round t a channel emits symbol e = t - 19.
If e < 0 both soft bits are erasures (0).
Otherwise the mode, end states and Dq come from this symbol's slot when e
lies in the same slot, and from the fields stored at the end of the
previous slot (the final fields of the margin word) when it does not.

A monitor-mode symbol is read from its survivor entry.

An H-CPM symbol is traced back along two paths, from the best and from the
runner-up end state.
The state after symbol u is (a_u, a_u-1), and the decision stored at
symbol u for that state gives a_u-2.
From the end states of symbol E (E = t, or the previous slot's last symbol)
the trace reads the decisions of symbols E down to e + 2 and yields a_e on
each path; where e >= E - 1 it is read from the end state itself.
Each symbol maps to two bits::

    a' = 3 -> 01,  a' = 2 -> 00,  a' = 1 -> 10,  a' = 0 -> 11

For each bit the hard value is that of the best path and the magnitude is
``2 * m2(e) + 1``, where m2(e) is the margin stored for symbol e.
Where the runner-up path disagrees on that bit, the magnitude is
``min(2 * m2(e) + 1, Dq)``.
The last symbol of a slot (e = E, read from the newer symbol of the end
state) gets magnitude 0 on both bits, because the samples that would decide
it belong to the next slot and its own reference phase hardly depends on it
(Q0 is at most 8/256 turn).
A soft bit is the nibble {hard bit, magnitude[2:0]}, so the values 0 and 8
carry no information and 0 is the erasure.

The margin keeps the soft values meaningful although the two paths have
usually merged long before symbol t - 19.

Memories
--------

All macros are read through their wrappers, which register A_DOUT with no
logic in front (two-cycle read latency).
A_DLY is tied high.

.. list-table::
   :header-rows: 1

   * - instance
     - macro
     - contents
   * - u_window0..2
     - RM_IHPSG13_1P_512x64_c2_bm_bist
     - channel c in macro c / 32, word 16 (c mod 32) + (a mod 16),
       {Q_B, I_B, Q_A, I_A} at 16 bits, I_A in bits 15:0
   * - u_context
     - RM_IHPSG13_1P_512x64_c2_bm_bist
     - words 5c to 5c + 4 of channel c, margin words 480 to 511
   * - u_survivor0..1
     - RM_IHPSG13_1P_512x64_c2_bm_bist
     - channel c in macro c / 48, word 10 (c mod 48) + (t mod 20) / 2,
       margin words 480 to 511
   * - u_softbit0..1
     - RM_IHPSG13_1P_512x32_c2_bm_bist
     - 42 round blocks of 24 words (addresses 0 to 1,007 across both)

Context words.
Word 5c + w (w = 0 to 3) holds states 4w to 4w + 3, state sigma in bits
16 (sigma mod 4) + 15 down to 16 (sigma mod 4), as {p[1:0], PM[13:0]}.
A monitor-mode channel keeps its previous sample v' in word 5c + 0, as
{vQ_B, vI_B, vQ_A, vI_A} sign-extended to 16 bits each.
Word 5c + 4 holds the loop state of parity 0 in bits 31:0 and of parity 1
in bits 63:32, each as {freq[5:0], theta_B[9:0], theta_A[9:0], mu[5:0]}
with mu in the low bits.

Survivor entries.
Entry t mod 20 of a channel is the low half of its word for even indices
and the high half for odd ones, written with the bit mask.
An H-CPM entry holds d(sigma') in bits 2 sigma' + 1 down to 2 sigma'.
A monitor entry holds the soft-bit byte in bits 7:0 and zeros above.

Margin words.
Channel c's margin word is word 480 + c of u_survivor0 for c < 32, word
480 + c - 32 of u_survivor1 for c < 64, and word 480 + c - 64 of u_context
otherwise.

.. list-table::
   :header-rows: 1

   * - bits
     - field
   * - 39:0
     - m2 of ring entry r = t mod 20 in bits 2r + 1 down to 2r
   * - 43:40, 47:44, 50:48, 51
     - latest best state, runner-up, Dq and mode (1 = monitor)
   * - 55:52, 59:56, 62:60, 63
     - final best state, runner-up, Dq and mode of the previous slot

At s = 0 the final fields take the latest fields before the latest fields
are written for the new symbol.
A monitor-mode symbol writes m2 = 0 into its ring entry and latest fields of
best state 0, runner-up 0, Dq 0 and mode 1.

Soft-bit FIFO.
Round blocks are allocated in order, one per round.
Channel c's byte goes to word 24 b + c / 4 of block b, byte lane c mod 4
(bits 8 (c mod 4) + 7 down to 8 (c mod 4)), with the nibble of the first
bit in the upper half.
The block is released to the egress side once channel 95 has written it.
A round that finds no free block is dropped whole and counted.
At one write per channel-symbol the FIFO holds 42 rounds, 7.0 ms.

SRAM read path.
Read data leaves the macro 6.42 to 6.50 ns after its clock at the slow
corner, about 6.8 ns with 5% OCV.
The 8.68 ns cycle less 0.26 ns of uncertainty and a scan flop's setup leaves
about 1.2 ns for the wire to the capture flop, which is placed beside the
pins.

BIST rule.
The macro forbids any access in the cycle before and after A_BIST_EN
changes.
Memory BIST therefore runs only while the datapath soft reset is held, the
hardware holds the datapath in reset until A_BIST_EN has been low for two
cycles after the test, and every wrapper holds A_MEN low under that reset
and checks the rule with an assertion in simulation.
The wrappers register the BIST enable, address, data and access signals
beside their macros, because one controller drives all eight across the
die, so each comparator checks the read data three cycles after the
controller issued the read.

Schedule and throughput
-----------------------

A channel-symbol occupies the correlator for ceil(512 / LANES) cycles, and
the pipeline hands over in 24 more, so one channel-symbol starts every
``ceil(512 / LANES) + 24`` core_clk cycles while the queue is not empty.
A symbol period is 19,200 cycles, so the capacity is 19,200 divided by that
figure.

.. list-table::
   :header-rows: 1

   * - LANES
     - cycles per channel-symbol
     - capacity (channels)
     - one instant's 24 channel-symbols
   * - 3
     - 195
     - 98
     - 4,680 of 4,800 cycles
   * - 4
     - 152
     - 126
     - 3,648
   * - 5
     - 127
     - 151
     - 3,048
   * - 6
     - 110
     - 174
     - 2,640

The pipeline's stages (tracker, correlator with add-compare-select, and
traceback with the loop update) each take one such slot, so a channel-symbol
leaves three slots after it starts.
Accesses to a shared macro by different stages use fixed cycles of the
slot and never meet.
The prefilter's window accesses wait for the tracker's.
The register SYMBOL_CYCLES reports the measured interval
(``interface.rst``), and the testbench prints it as
``FIGURE channel_symbol_cycles`` and the capacity as
``FIGURE channel_capacity``.

LANES is set after the first synthesis (see Sizing).

Clocks and resets
-----------------

.. list-table::
   :header-rows: 1

   * - clock
     - pad
     - period
     - contents
   * - core_clk
     - north
     - 8.68 ns (115.2 MHz, 4,800 x 24 ksps)
     - everything not listed below
   * - port_clk
     - south
     - 34.72 ns (28.8 MHz)
     - board-port registers, ingress FIFO write side, egress FIFO read side,
       rx counters
   * - spi_sck
     - north
     - 100 ns (10 MHz) at most
     - SPI shift register and command decode

The three clocks are asynchronous to each other.
rst_n is asserted asynchronously and released through a two-flop reset
synchronizer in the core_clk and port_clk domains.
The SPI shift logic is reset asynchronously while rst_n is low or spi_csn is
high and released by spi_csn falling.
A flop cleared only while spi_csn is high (by rst_n in test mode) records
that spi_sck has risen in the frame. If rst_n is released inside a frame that
spi_sck has clocked, the shift logic holds, as an enable in spi_sck, until
spi_csn has risen, so the rest of the frame issues nothing.
In test mode every reset synchronizer is bypassed by rst_n, the soft resets
are masked, and every clock gate is enabled by scan_en.

Crossings:

* ingress and egress FIFOs, Gray-coded pointers through two-flop
  synchronizers, with the reset handshake of ``interface.rst``;
* SPI requests, a toggle into core_clk through a two-flop synchronizer, with
  the command, address and data held stable in spi_sck flops reset by rst_n
  only;
* SPI read data, held in a core_clk register until the acknowledge toggle has
  passed a two-flop synchronizer clocked by spi_sck during the dummy byte;
* slot_sync, a two-flop synchronizer into port_clk, cleared with the port,
  whose edge detector reads the previous level as high until the
  synchronizer holds a sample taken after the release;
* the port soft reset, a two-flop synchronizer into port_clk;
* the rx counters, Gray-coded through two-flop synchronizers into core_clk.
  Each steps by at most one per port_clk cycle, and events that come
  together wait in a backlog.

Every crossing path is bounded by set_max_delay of one core_clk period.

Modes
-----

.. list-table::
   :header-rows: 1

   * - mode
     - purpose
     - clocks
     - case analysis
   * - func
     - operation
     - core_clk 8.68 ns, port_clk 34.72 ns, spi_sck 100 ns
     - test_mode = 0, scan_en = 0
   * - shift
     - scan shift, eight chains
     - all three at 40 ns from their own pads
     - test_mode = 1, scan_en = 1
   * - capture
     - scan capture at functional speed
     - as func
     - test_mode = 1, scan_en = 0
   * - mbist
     - memory BIST at speed
     - as func
     - test_mode = 0, scan_en = 0

Scan
----

Every flop is a scan flop, and the flops are stitched into eight chains on
the placed database. A pattern load takes as many shift cycles as the longest
chain holds, so the chains are balanced across the three clock domains. With
N scan flops, every chain holds at most ceil(N / 8) flops plus 1%, rounded
down. For the 6,594 flops of the netlist that bound is 825 + 8 = 833, and
every chain holds 824 or 825.

The rules for a chain are:

* It holds at most two clock domains, as one segment each, and a domain is
  spread over as few chains as the lengths allow.
* Each segment is a serpentine over rows of about 40 um inside a horizontal
  strip of the core, starting from the chain's pad side. A second domain's
  segment is taken from the strip that the chain already covers, so that no
  scan wire has to cross the core to reach it.
* Chains 0 to 3 have their pads on the east side and chains 4 to 7 on the
  west side (doc/bonding_table.rst).
* A synchronizer's first stage is stitched immediately ahead of its second
  stage. The pair is kept together when the strips are cut, so no chain and
  no segment ends on a first stage.

The port_clk flops sit in the south of the core. The lowest 825 of them form
chain 6, and the other 171 start chain 7, which then takes the lowest strip
of core_clk flops. The remaining core_clk flops are cut by height into the
strips of chains 0 (lowest) to 5, and the 59 spi_sck flops start the chain
whose strip they sit in.

.. list-table::
   :header-rows: 1

   * - chain
     - pads
     - segments in shift order
     - flops
   * - 0, 1, 3
     - east
     - core_clk
     - 824 each
   * - 2
     - east
     - spi_sck 59, lockup latch, core_clk 765
     - 824
   * - 4, 5
     - west
     - core_clk
     - 824 each
   * - 6
     - west
     - port_clk
     - 825
   * - 7
     - west
     - port_clk 171, lockup latch, core_clk 654
     - 825

A pattern load takes 825 shift cycles (33.0 us at 25 MHz), against the 993 of
release 1.1, whose chains each held one domain. ``flow/scan_stitch.tcl``
prints the chains as it builds them, and ``constraints/ports.sdc`` names the
clocks of each chain's first and last flops, which the stitching checks.

Lockup latch
~~~~~~~~~~~~

In shift the tester drives the three clock pads with one 40 ns waveform, 20 ns
high, from one tester edge. The edges may leave the pads up to 2 ns apart in
either direction, and each clock then reaches its flops through its own pad
and tree (insertion at typical in release 1.1: core_clk 3.26 ns, port_clk
2.52 ns, spi_sck 1.85 ns). A boundary between two domains in a chain
therefore goes through a lockup latch (``sg13g2_dllrq_1``, reset tied
inactive). It is transparent while its clock is low, and it takes the clock
net of the last flop of the first segment at stitching, so the next
segment's first flop sees new data only from the launching clock's falling
edge. The boundary then holds for any skew between the two clock trees of up
to the 20 ns high time less the latch's delay, and the setup side has the
same margin. The latch adds no shift cycle.

Shift timing
~~~~~~~~~~~~

The exceptions between clocks (``constraints/crossings.sdc``) cover the
whole capturing clock in func, capture and mbist, where the clocks are
asynchronous. In shift they end at the capturing flops' D pins only, so the
path from a lockup latch into the next domain's SCD pin is timed for setup
and hold against the common tester edge. The 2 ns tester skew is applied to
every path between clocks in shift as clock uncertainty, on top of the
3% setup and 0.05 ns hold uncertainty.

Board-port budget
-----------------

The board's input and output delays are 22.6 ns of the 34.72 ns port_clk
period, which leaves 12.1 ns each way for the pad, the port_clk insertion
delay and the flop.
An output pad takes about 4.5 ns into 10 pF at the slow corner with a 16 mA
driver (a 4 mA pad takes about 8.6 ns), so the board port's outputs use
16 mA pads and the port_clk tree must stay within about 3 ns.
Input hold of 2.0 ns at the board limits port_clk insertion at the fast
corner to about 1.9 ns.

Floorplan
---------

The RTL was frozen at commit 86bc4a6 (see RTL freeze below), and the outline
was then fixed from the measured area.
On the first estimate's core of 2.50 x 1.41 mm, the RTL of that commit gave
713,431 um2 of cells after the clock trees and timing repair and
1,060,054 um2 of macros, 50.45% of the core (run 06, at the tree).
At 52% the core needs 3.41 mm2.
Its width is held at 2.50 mm by the macro strips (three 784.48 um macros and
two 40 um channels), so the core is 2.50 mm wide and 1.368 mm tall (361 rows),
and the die is 3.22 mm by 2.088 mm (6.72 mm2).
The die adds 0.36 mm per side for the seal ring, bond pads, 180 um pads and
the core ring.
The 42 um come out of the south band, which held 26% of its free area in
cells against 40% in the middle band.
Routed and after its ECO rounds, run 08 on this outline holds 52.38% of the
core in cells and macros.

Revision 1.1 keeps this outline, fixed from 52% at 1.0's RTL freeze, and its
utilization is measured on it rather than set: the final database of run 10
holds 54.56% of the core, 2.56 points above the 52% that fixed
the outline.
``scripts/check_utilization`` holds the outline (the die exactly, the core
within one row of 2.50 x 1.368 mm, since the rows snap it to
2,499.84 x 1,364.58 um) and a ceiling of 60%.
The ceiling is the placement density that the flow targets (PLACE_DENSITY
0.60), because above it the global placer has no room left to spread the
cells to that density, and the channels that routing needs close up.

.. list-table::
   :header-rows: 1

   * - region (from the core's south edge)
     - contents
   * - 1.173 to 1.365 mm, R0, pins facing south
     - u_survivor0, u_context, u_survivor1, flush with the core's north edge
   * - 0.599 to 1.173 mm
     - tracker above the window strip, lanes and references across the
       middle, add-compare-select, traceback and differential detector below
       the north strip, SPI target below its pads
   * - 0.408 to 0.599 mm, R0, pins facing south
     - u_window0, u_window1, u_window2
   * - 0 to 0.408 mm
     - board port in, ingress FIFO and prefilter below the window pins (west
       and centre),
       u_softbit0..1, egress FIFO and serializer beside the sb pads (east),
       port_clk pad and its tree between them

The macros keep 40 um channels between them and block Metal1 to Metal4.
Metal5 runs east to west, so the about 200 signals that cross a strip use
TopMetal1.
The window pins face the prefilter, which the placer puts beside the ingress
FIFO, so only the tracker's 76 read and address nets cross the middle strip
to it (with the pins facing north, run 06 carried about 400 more across and
detailed routing stalled).
Signals use Metal1 to Metal5 and TopMetal1, and TopMetal2 carries supply
only.
The kit's bond pad (bondpad_70x70) brings the pin of every signal pad up to
TopMetal2, so the sign-off's routing limit is TopMetal2 and the rule is held
by ``scripts/check_layers`` on the final database instead.
It fails on any wire or via of a signal or clock net on TopVia2 or TopMetal2,
and on any port pin there that does not lie on its own bond pad, so every
TopMetal2 shape belongs to VDD or VSS.
``make signoff`` runs it after the sign-off.

Power grid
----------

A core ring on TopMetal1 and TopMetal2 joins the six VDD and six VSS pads.
TopMetal2 horizontal and TopMetal1 vertical straps cover the core, Metal1
follow-pins feed the rows, and Metal5 straps cross the macros' Metal4 supply
pins (VDD!, VDDARRAY!, VSS!) in a macro grid.
Strap widths and via arrays are sized so that every wire and via stays under
60% of the technology LEF's DC limit at 1.25 times the peak current, and the
static drop stays under 1.6% at peak (2% at 1.25 times peak).
Every TopMetal2 shape keeps the kit's rule TM2.bR, 5.0 um beside a line
wider than 5.0 um along a parallel run of more than 50 um, so the ring's
TopMetal2 sides stand 5 um apart; ``scripts/check_tm2_wide`` holds the
sealed GDS to it in ``make signoff``.

Clock trees
-----------

Each clock's trunk, from its pad to the first branching buffers, is routed at
twice the minimum width or more.
Insertion delay is at most 3.5 ns from each pad.

Sizing
------

LANES is set after the first synthesis, within 3 to 6, to the value whose
cell count (without ABC buffers) comes nearest 32,000.
The counts below are the flow's synthesis of the RTL of commit d4a8a96 at
each value, less every buffer in the netlist; they include the 64 pads and
eight macros.

.. list-table::
   :header-rows: 1

   * - LANES
     - cells
     - buffers
     - cells without buffers
   * - 3
     - 40,009
     - 8,727
     - 31,282
   * - 4
     - 40,145
     - 8,539
     - 31,606
   * - 5
     - 46,067
     - 9,893
     - 36,174
   * - 6
     - 46,250
     - 10,102
     - 36,148

LANES is therefore 4: 152 cycles per channel-symbol, a capacity of 126
channels, and 3,648 of the 4,800 cycles of an instant busy.
Four lanes come out barely larger than three because their products never
straddle a branch boundary.
An earlier count, before the decoder rewrite of commit d4a8a96, had put
three lanes ahead by 135 cells (31,401 against 31,266).

RTL freeze
----------

The RTL is frozen at commit 86bc4a6, the prefilter's read and write-data
registers being its last change.
The flow's synthesis of that RTL has 41,039 cells, of which 8,909 are
buffers, so 32,130 without buffers.
Any later RTL change needs a reason from a report, a review or a failing
test, and is listed here with that reason.

Revision 1.1 adds the carrier phase acquisition, and its RTL is frozen at
commit 5f0111d.
The flow's synthesis of that RTL has 46,558 cells, of which 10,191 are
buffers, so 36,367 without buffers, 4,237 more than 1.0 and above the
1,500 to 3,000 that the plan allowed.
The two CORDIC units with their load path take about 1,850 of them, the
cube terms about 560, the antenna difference about 220 and the step and its
register about 530 (a generic synthesis of the unit alone).
One unit stepping twice per cycle had about the same cell count, but its
two 22-bit adders in series became the detector's worst path, with 0.92 ns
of slack at the slow corner before layout against 2.16 ns, so the two
units were kept.
LANES stays 4, because the sizing rule applied once, at 1.0's first
synthesis.
