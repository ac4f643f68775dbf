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
     - {slot_pulse, rx_frame, rx_data[7:0]} per byte event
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

Performance
-----------

Bit errors are counted on the hard decisions of every emitted symbol against
the transmitted symbols, from ``python3 model/make_cases.py --report``.
The first symbol of a monitor slot carries no data and is not counted.
The last symbol of an H-CPM slot leaves with confidence 0 (see the
specification), so it is listed apart.

.. list-table::
   :header-rows: 1

   * - case
     - H-CPM, all symbols
     - H-CPM, last symbol of a slot excluded
     - H-DQPSK
   * - workload (20 dB)
     - 0.029
     - 0.0003
     -
   * - noisy (7 dB)
     - 0.049
     - 0.026
     -
   * - slots (20 dB)
     - 0.021
     - 0.0022
     - 0.0007
   * - framing (20 dB)
     - 0.026
     - 0
     -
   * - restart (20 dB)
     - 0
     - 0
     - 0
   * - overflow (20 dB)
     - 0.0097
     - 0.0021
     -

The timing estimate stays within about 4/64 instant of the true timing and
the frequency estimate within about 2/1024 turn per symbol.

The carrier loop pulls in only from within about 0.08 turn of a multiple of
1/3 turn, and only when both antennas are near the same multiple.
With carrier phases drawn uniformly for each antenna, about 20% of the bits
are wrong even at 40 dB.
The cases therefore start every subscriber's carrier near such a multiple.
Acquisition of the carrier phase at the start of a burst is not part of the
specified algorithm.
