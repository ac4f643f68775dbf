Horsefly-RX reference model
===========================

The reference model ``model/horsefly_model.py`` computes the soft-bit stream
of the receiver from the byte stream of the board port, bit for bit, as
``specification.rst`` and ``interface.rst`` define it.
It works on records and channel-symbols rather than clock cycles, and every
operation is done on Python integers in the order that the specification
gives.
The state of each channel is held exactly as the memories hold it: the
16-word window ring, the five context words, the 20 survivor entries and the
margin word.
``Receiver.memory_images()`` packs them into the words of u_window0..2,
u_context and u_survivor0..1, so that the model can be compared with the RTL's
memories at the end of a stream.

Processing
----------

The board port is modelled by ``Port``, which assembles six-byte records and
applies the framing rules.
``Receiver.record()`` takes each record, drops records until the first one
with the slot tag and the frame flag, counts instants, accepts or ignores slot
tags and runs the prefilter.
A channel-symbol is processed as soon as the record of instant 4t + 4 + j of
its channel has been filtered (j = c mod 4).
Its slot is the last accepted slot whose tagged instant is at most 4t, so the
last symbol of a slot keeps the mode of its own slot although the next tag
has already been seen.
The slot parity is the number of accepted tags since the restart, less one,
modulo 2.

A channel-symbol runs the tracker, then either the differential detector
(monitor mode) or the branch metrics, add-compare-select, best and runner-up
states and the loop update (H-CPM), and last the traceback of symbol t - 19.
The round's soft-bit byte of every channel is kept, and sb_slot is expected
on round t where t - 19 is the first round of an accepted slot.

Where the specification leaves a choice open, the model does the following.
The RTL must do the same, or the choice must be written into the
specification.

.. list-table::
   :header-rows: 1

   * - item
     - model
   * - FRAME_ERRORS
     - one count for each cut instant, one for each run of bytes dropped
       after the 576th, and one for each ignored tag
   * - tag of a cut instant
     - the tag belongs to the instant whose frame byte carried it, even when
       the first record is cut
   * - margin word of a monitor symbol
     - the m2 entry of the round is 0, the latest best state, runner-up and
       Dq are 0 and the latest mode bit is 1
   * - ring contents before the first record
     - never read, because the first record of every channel writes all five
       words that it touches

Command line
------------

Every command reads a case folder (see Test cases) and runs the whole stream.

.. list-table::
   :header-rows: 1

   * - command
     - output
   * - ``trace CASE [--channel C] [--rounds A-B]``
     - per channel-symbol: the window words read, z, u[ant][i], the 64 branch
       metrics with old and new path metrics, phase indices, decisions and
       margins, best and runner-up states, D, Dq, m2, e_A, e_B, e_T, the loop
       state before and after, the traceback (emitted symbol, end symbol,
       end states, traced symbols) and the soft-bit byte
   * - ``prefilter CASE [--channel C] [--instants A-B]``
     - per record: the components, and for each tap the word written, its
       ring index, the term, and the word before and after
   * - ``nibbles CASE [--rounds A-B]``
     - one line per round: round number, ``S`` where sb_slot is expected, and
       the 96 bytes in channel order, first-bit nibble first
   * - ``check CASE``
     - compares expect.hex and marks.hex with the model and prints PASS or
       FAIL (exit status 1 on a mismatch)
   * - ``memories CASE --out DIR``
     - the memory images at the end of the stream, one 64-bit word per line

For example::

   python3 model/horsefly_model.py trace tests/cases/workload --channel 5 --rounds 19-25

The unit checks of the arithmetic are run with ``python3 model/test_model.py``
or ``python3 -m pytest model``.
They compare the tables, a prefilter step, the interpolation and derotation,
a branch metric, an add-compare-select step, the compare rules, the loop
update, the soft-bit bytes, the traceback, the record format and the framing
rules with values worked by hand from the specification.

Stimulus
--------

``model/waveforms.py`` generates the samples of one channel and antenna at
one sample per instant.
H-CPM bursts use h = 1/3, the 3-symbol raised-cosine frequency pulse and the
levels -3, -1, +1, +3 for a' = 0 to 3, with continuous phase over the burst
and three lead-in symbols before symbol 0.
H-DQPSK bursts use the phase steps of the specification and a raised-cosine
pulse with a roll-off of 0.35, truncated to 6 symbols each side.
Symbol s of the slot tagged at instant a_s starts (H-CPM) or peaks (H-DQPSK)
at instant a_s + 4s - 2 + timing, so a timing of 0.5 matches mu = 32.
Each burst is shifted by its carrier phase per antenna and its frequency
offset, scaled to an amplitude of 600 LSB, and white Gaussian noise is added
before the components are rounded and clipped to 12 bits.
SNR is the ratio of the carrier power to the noise power in the 24 kHz sample
bandwidth.
A burst owns the instants from its slot's tagged instant less two to the next
tagged instant less two.

``model/make_cases.py`` keeps one subscriber for each channel and slot
parity, so consecutive slots carry different subscribers.
A subscriber has its own timing in 0.5 +- the case's timing spread, its own
frequency offset and a carrier phase for each antenna.
The burst of slot k + 2 either continues the subscriber of slot k, with new
symbols and a carrier that has run on at its frequency offset, or starts a
new subscriber with a new timing, frequency offset and carrier phases.
A new subscriber starts in the first slot of each parity, in every slot of
case workload, and in every H-CPM burst whose channel was in monitor mode in
either of the two slots before it.
The carrier phases of a new subscriber are drawn uniformly over the turn,
for each antenna independently.
Case framing alone keeps the starts of revision 1.0, with both phases within
+-0.04 turn of the same multiple of 1/3 turn.
Monitor-mode channels carry H-DQPSK with a timing of 0.5 and a quarter of
the subscriber's frequency offset.

Test cases
----------

``python3 model/make_cases.py`` writes every case into ``tests/cases``, from
fixed seeds, and reruns the model on the written rx.hex and modes.hex to
produce expect.hex and marks.hex.
``--report`` also prints the bit error rates and loop errors against the
transmitted symbols, and ``--high-snr DB`` reports the same cases at another
SNR without writing them.
Every file starts with the line ``// generated by model/make_cases.py``.

.. list-table::
   :header-rows: 1

   * - file
     - content (hex, one value per line)
   * - info.hex
     - rx events, rounds in expect.hex, lines in modes.hex, instants counted
       by the receiver, framing errors
   * - rx.hex
     - {late, packed, slot_pulse, rx_frame, rx_data[7:0]} per byte event;
       late and packed, set on frame bytes only, tell the bench how to pace
       the instant (``verification.rst``, Pacing)
   * - modes.hex
     - the 96 mode bits for each slot_pulse event, 24 digits
   * - expect.hex
     - the soft-bit byte of channel c in round t at line 96t + c
   * - marks.hex
     - 1 where sb_slot is expected with the round's first nibble

A case of R rounds has 4R + 4 instants, so that the last instant completes
round R - 1 and no later channel-symbol.
Tags are sent every 80 instants (20-symbol slots), starting with the first
byte of the case.
Case overflow is tagged only at instants 0 and 80, so its second slot runs
from round 20 to the end of the case, 64 symbols.

The soft bits of a symbol leave 19 rounds after it, so a slot that starts in
round r is seen in the stream from round r + 19 on.
The third slot (rounds 40 to 59) is the first whose loop state was left by
an earlier burst on the same parity.
Case workload therefore runs to round 71, which shows its third slot up to
symbol 12 (ACQ_SYMBOLS), the first symbol at which every burst tracks.
Case slots runs to round 83, which shows its third slot whole and its
fourth slot (parity 1) up to symbol 4.

.. list-table::
   :header-rows: 1

   * - case
     - rounds
     - SNR (dB)
     - timing spread (instant)
     - frequency offset (1/1024 turn per symbol)
     - carrier phases of a new subscriber
     - contents
   * - workload
     - 72
     - 20
     - 0.12
     - +-2
     - uniform
     - all channels H-CPM, four slots, a new subscriber on each parity in
       every slot
   * - noisy
     - 40
     - 7
     - 0.3
     - +-6
     - uniform
     - all channels H-CPM, three slots
   * - slots
     - 84
     - 20
     - 0.12
     - +-2
     - uniform
     - five slots. The channels c < 48 with c mod 6 = 2 or 5 swap between
       the modes at every boundary. The channels c >= 48 with c mod 6 = 5
       are in monitor mode, those from 72 on only in the first two slots, so
       16 channels are in monitor mode in the first two slots and 12 after.
       The other channels stay in H-CPM and continue their subscribers on
       both parities.
   * - framing
     - 40
     - 20
     - 0.12
     - +-2
     - both within +-0.04 turn of one multiple of 1/3 turn
     - instant 30 cut after 250 bytes, 9 bytes without rx_frame after
       instant 100, a tag on instant 50 that is ignored (three framing
       errors)
   * - restart
     - 31
     - 20
     - 0.12
     - +-2
     - uniform
     - channels with c mod 8 = 3 in monitor mode, two slots
   * - overflow
     - 84
     - 20
     - 0.12
     - +-2
     - uniform
     - all channels H-CPM, two slots, 65 rounds of soft bits after the
       erasures

The modes.hex line of an ignored tag repeats the running slot's modes.

Acquisition study
-----------------

``model/study.py`` compares candidate acquisition steps on bursts of 80
symbols.
Every candidate shares the loop state word, the lock test, the hand-over at
symbol K = 12 and the start values of mu and freq, and differs only in how
it corrects the common carrier phase.
Each figure counts bits of symbols 8 to 78 of every burst (the last symbol
of a slot excluded), over 2,304 bursts and 327,168 bits, against the
transmitted symbols, with a 95% Wilson interval.
New subscribers draw both antennas' carrier phases uniformly and
independently, with timing in 0.5 +- 0.12 instant and a frequency offset
within +-2/1024 turn per symbol, and start from the loop state that the
previous subscriber of their parity left.
Aligned starts are the first burst of each parity after a restart, with
both carriers within +-0.04 turn of the same multiple of 1/3 turn.
Continuing subscribers are the bursts from the third slot on, whose
subscriber and carrier run on from two slots earlier.
"Outside" is the share of bursts whose loop state at symbol K is more than
0.08 turn from a multiple of 1/3 turn on either antenna.

.. list-table::
   :header-rows: 1

   * - candidate
     - common-phase step
   * - 1.0
     - none, the tracking update at every symbol
   * - cube13
     - the angle of the cubes of samples 1 and 3, at their mean phases of
       -0.118 and +0.130 turn, as a running circular mean
   * - dd
     - the angle of the best branch's correlation, decision-directed, at
       gains of 1, 1/2, 1/4 and 1/8 of it
   * - cube+dd
     - the three cube terms to symbol 5, then the decision-directed step
   * - metric-lock
     - the three cube terms with the lock test on the best path metric's
       growth (at least 0.88 of an ideal metric per symbol)
   * - cube-terms
     - the three cube terms of the specification as a running circular mean
       (chosen)

.. list-table::
   :header-rows: 1

   * - candidate
     - BER, new, 40 dB
     - BER, new, 20 dB
     - bursts over 10% wrong, new, 20 dB
     - BER, new, 7 dB
     - BER, aligned, 7 dB
     - BER, continuing, 20 dB
     - outside at K, new, 20 dB
   * - 1.0
     - 0.1173 [0.1162, 0.1184]
     - 0.1178 [0.1168, 0.1190]
     - 992 (43.1%)
     - 0.1345 [0.1333, 0.1357]
     - 0.0571 [0.0563, 0.0579]
     - 0.1099 [0.1088, 0.1110]
     - 51.3%
   * - cube13
     - 0.0507 [0.0500, 0.0515]
     - 0.0506 [0.0498, 0.0513]
     - 396 (17.2%)
     - 0.0636 [0.0628, 0.0644]
     - 0.0648 [0.0640, 0.0657]
     - 0.0531 [0.0524, 0.0539]
     - 20.9%
   * - dd
     - 0.1072 [0.1061, 0.1083]
     - 0.1037 [0.1027, 0.1047]
     - 833 (36.1%)
     - 0.1030 [0.1020, 0.1041]
     - 0.0537 [0.0530, 0.0545]
     - 0.0962 [0.0952, 0.0972]
     - 41.7%
   * - cube+dd
     - 0.0135 [0.0131, 0.0139]
     - 0.0147 [0.0143, 0.0151]
     - 119 (5.2%)
     - 0.0401 [0.0394, 0.0407]
     - 0.0412 [0.0406, 0.0419]
     - 0.0152 [0.0148, 0.0157]
     - 6.2%
   * - metric-lock
     - 0.0210 [0.0205, 0.0215]
     - 0.0233 [0.0227, 0.0238]
     - 194 (8.4%)
     - 0.0421 [0.0415, 0.0428]
     - 0.0443 [0.0436, 0.0450]
     - 0.0647 [0.0638, 0.0655]
     - 9.5%
   * - cube-terms
     - 0.0036 [0.0034, 0.0038]
     - 0.0032 [0.0030, 0.0034]
     - 27 (1.2%)
     - 0.0244 [0.0239, 0.0249]
     - 0.0234 [0.0229, 0.0239]
     - 0.0041 [0.0039, 0.0043]
     - 1.1%

The figures come from ``python3 model/study.py`` at the model of commit
a518905, and ``runs/study/acquisition_study.txt`` holds its output with the
bit counts and the interval of every figure.

The 1.0 loops leave about half of all new bursts outside at symbol 12 and
lose about 12% of the bits.
The decision-directed candidate does little better, because at a constant
carrier error of 0.08 turn the detector already follows wrong paths, and
their metrics are nearly as high as the right path's, so the best branch's
correlation reads an error near zero.
With the loops held at a fixed error (``python3 model/study.py --held``),
0.04 turn costs 0.05% of the bits, 0.06 turn 1.2% and 0.08 turn 32%.
For the same reason the path-metric lock test (metric-lock) passes many
unlocked bursts: over symbols 2 to 7 the best metric grows by 0.97 of an
ideal metric per symbol at zero error and by 0.89 to 0.91 at errors of 0.08
to 1/6 turn, with a spread of 0.05 to 0.07 in each.
The cubes of samples 1 and 3 alone (cube13) carry the data of the last two
symbols as self-noise, which leaves a fifth of the bursts outside.
The chosen candidate adds the term of samples 1, 2 and 3, whose data term
largely cancels the other two over consecutive symbols (least-squares
weights on bursts with the carrier removed, rounded to 1, 2 and 2), and it
takes each step as the update of a circular mean, so that no sum has to be
stored.
It wins every row, and handing it over to the decision-directed step after
symbol 5 (cube+dd) only adds errors.
The PRIOR table is half the mean length of the phasor sum over the earlier
symbols, as ``python3 model/study.py --prior`` measures it on seeds apart
from those of the figures.

Against the targets of the revision:

.. list-table::
   :header-rows: 1

   * - figure
     - 1.0
     - 1.1
     - target
     - met
   * - bit errors, new subscribers, uniform phases, 40 dB
     - 0.1173
     - 0.0036
     - at most 0.001
     - no
   * - the same, 20 dB
     - 0.1178
     - 0.0032
     - at most 0.001
     - no
   * - the same, 7 dB, against aligned starts at 7 dB (0.0234)
     - 0.1345
     - 0.0244, 1.04 times
     - at most 1.25 times
     - yes
   * - bursts with more than 10% of their bits wrong, 20 dB
     - 43.1%
     - 1.2% (27 of 2,304)
     - at most 0.5%
     - no
   * - bit errors in symbols 0 to 7, 20 dB
     - 0.2040
     - 0.0426
     - reported
     -
   * - continuing subscribers, 20 dB
     - 0.1099 [0.1088, 0.1110]
     - 0.0041 [0.0039, 0.0043]
     - no worse than 1.0
     - yes

Three targets are missed.
Almost all of the remaining errors come from the 1.1% of bursts that are
still outside at symbol 12 and then lock 1/6 turn off, where every path
metric looks as good as the right one's.
With the carrier removed exactly, the same three terms summed coherently
over symbols 0 to 11 (``python3 model/study.py --coherent``) leave 1.2% of
the bursts more than 0.06 turn off and 0.26% more than 0.08 turn, so the
self-noise of the cube terms within twelve symbols limits even a stored sum,
and the running mean without one leaves about four times as many bursts
outside 0.08 turn.
The bound K <= 12 and the budget of no stored state other than the loop
word are the limits.

Performance
-----------

Bit errors are counted on the hard decisions of the emitted symbols against
the transmitted symbols, from ``python3 model/make_cases.py --report``, and
``--without-acquisition`` gives 1.0's figures on the same stimulus.
As in the acquisition study, H-CPM bits are counted from symbol 8 to the
symbol before the last of each slot, because the last symbol leaves with
confidence 0 (see the specification), and symbols 0 to 7 are listed apart.
The cases are short (20-symbol slots, except overflow's second slot of 64),
so their counts are small, and the study above gives the figures against the
targets.
``runs/study/cases_report.txt`` holds the full output.

.. list-table::
   :header-rows: 1

   * - case
     - starts
     - symbols 8 to the last but one, 1.1
     - the same, 1.0
     - symbols 0 to 7, 1.1
   * - workload (20 dB)
     - uniform, new subscriber at every slot
     - 73 of 5,184, 0.0141 [0.0112, 0.0177]
     - 0.1678
     - 0.0514
   * - noisy (7 dB)
     - uniform
     - 103 of 2,112, 0.0488 [0.0404, 0.0588]
     - 0.1932
     - 0.1204
   * - slots (20 dB)
     - uniform, continuing and after monitor
     - 47 of 5,368, 0.0088 [0.0066, 0.0116]
     - 0.1485
     - 0.0426
   * - framing (20 dB)
     - aligned
     - 21 of 2,112, 0.0099 [0.0065, 0.0152]
     - 0.0005
     - 0.0509
   * - restart (20 dB)
     - uniform
     - 13 of 672, 0.0193 [0.0113, 0.0328]
     - 0.1756
     - 0.0640
   * - overflow (20 dB)
     - uniform
     - 26 of 9,216, 0.0028 [0.0019, 0.0041]
     - 0.1465
     - 0.0443

The monitor-mode bits of slots and restart are unchanged (0 of 1,768 and 2
of 264 wrong).
The timing estimate stays within about 4/64 instant of the true timing and
the frequency estimate within about 2/1024 turn per symbol (10/64 and 3/1024
in noisy).

Aligned starts lose more than in 1.0.
A state within 0.04 turn of the carrier is not confirmed by one symbol's
cube phasor, so the lock test seldom passes and the burst is acquired again,
which leaves 1% of framing's bits wrong against 0.05% with 1.0's tracking.
The same holds for a subscriber that continues in short slots after a
locked burst: with 20-symbol slots, 1.0 loses 0.13% of its bits and 1.1
0.69% (``python3 model/study.py --locked-start``, 2,304 bursts each,
``runs/study/locked_start.txt``).
With the 80-symbol slots of the study the carrier runs on far enough between
bursts that 1.0 loses 9.1% of those bits and 1.1 0.37%.

