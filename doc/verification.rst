Horsefly-RX verification
========================

The top-level testbench ``tb/horsefly_tb.v`` checks horsefly_rx at its pins
only.
It plays the record bytes of a test case into the board port, takes every
soft bit from the port and compares it with the soft bits that the reference
model computed for the same bytes, and reaches the registers through its own
SPI host.
It never looks inside the design, so the same bench runs on the RTL and on
the netlists.
The one exception is the memory fault of the bist_fault run, which the SRAM
model plants at a macro's read data (see Memory faults).
The bench was written from ``interface.rst`` and ``specification.rst``
alone, independently of the RTL.

Every run starts from rst_n and is selected with ``+test=NAME``.
The last line of a run is ``BENCH PASS`` or ``BENCH FAIL`` with the number of
errors, and the first 25 errors are printed with their time.

Testbench
---------

.. list-table::
   :header-rows: 1

   * - pin
     - drive
   * - core_clk
     - 8.68 ns (from ``+period_ns``), first edge at 1.37 ns
   * - port_clk
     - four core_clk periods (34.72 ns), first edge at 6.11 ns
   * - rst_n
     - low for the first 300 ns, then high, with three more pulses in the
       chip_reset run
   * - spi_sck, spi_csn, spi_mosi
     - SPI host, 100 ns clock only inside frames, frames 300 ns apart
   * - rx_data, rx_valid, rx_frame, slot_sync
     - byte player, changed on falling port_clk edges
   * - sb_ready
     - soft-bit checker, changed on falling port_clk edges
   * - scan_in, scan_en
     - 0
   * - test_mode
     - 0, high around the 100 ns rst_n pulse of the chip_reset run

The bench is split over three files.
``tb/spi_host.vh`` holds the register map, the SPI host and the error
reporting, ``tb/case_player.vh`` loads a case and plays it, and
``tb/horsefly_tb.v`` holds the clocks, the soft-bit checker and the runs.
The byte player and the soft-bit checker run as plain code on every falling
port_clk edge, because Verilator spends far more time on a process that
waits for each edge.

Case files
~~~~~~~~~~

A case is read from ``tests/cases/NAME/`` (``+cases=DIR`` moves the root),
in the format that ``model/make_cases.py`` writes.
The bench stops with ``BENCH FAIL`` when a file is missing or holds fewer
or more lines than info.hex gives.
An instant starts at every byte with rx_frame, so a cut instant and the
bytes after a 576th byte stay with the instant in which the model placed
them.
The slot tags of a case are counted in rx.hex, and the n-th tag takes the
n-th line of modes.hex.

Pacing
~~~~~~

The frame byte of instant g of a case goes out at cycle g times the instant
period after the start.

.. list-table::
   :header-rows: 1

   * - pacing
     - instant period (port_clk cycles)
     - bytes of an instant
   * - spaced
     - 1,200 (4,800 core_clk cycles)
     - byte k of n at k times 1,176 / n cycles after the frame byte
   * - back-to-back
     - 1,200 (4,800 core_clk cycles)
     - on consecutive cycles from the frame byte, which comes 624 cycles
       into the period for odd instants in the backtoback run

Spaced pacing leaves 24 idle cycles ahead of each frame byte.
With the odd instants 624 cycles late, each odd instant and the even one
after it arrive as 1,152 bytes on consecutive cycles every 2,400 cycles.
Bit 10 of a frame byte in rx.hex sends that instant alone back-to-back
within spaced pacing.
Bit 11 also sends it back-to-back, but timed so that its last byte falls on
the last cycle of its period.
For a tagged byte slot_sync rises at least one cycle after the previous byte
and nine cycles before the tagged byte, and stays high for three cycles.
The byte is delayed where the schedule leaves less room.
The player can also raise and drop slot_sync and rst_n at given cycles of
its own count, outside the schedule.
The reset runs use this to tag a frame byte of untagged traffic with a long
slot_sync pulse that spans a reset release.

The modes of the first slot are written after the restart and before the
first byte.
The modes of slot n are written when the player reaches the instant halfway
between tags n - 1 and n, at least one instant after tag n - 1.
The player holds tag n back until that write is done.

Restart
~~~~~~~

Before a case is played the bench polls STATUS until bits 3 to 0 (BIST
busy, restart busy, port down, datapath down) are all clear, then writes the
modes of the first slot and plays rx.hex from its first byte.

Checks in every run
-------------------

.. list-table::
   :header-rows: 1

   * - check
     - rule
   * - every soft bit taken equals expect.hex at its round, channel and bit,
       counted from the restart
     - Soft-bit output, Traceback and soft bits
   * - sb_slot equals marks.hex on the first soft bit of a round and is low
       on the other 191
     - Soft-bit output
   * - exactly the case's rounds arrive, and nothing for one instant after
       the last (overflow run aside)
     - Soft-bit output
   * - sb_valid, sb_data and sb_slot hold while sb_ready is low
     - Soft-bit output
   * - spi_miso is 0 outside the 16 read data bits, and 0 between frames
     - SPI target
   * - the run ends within its time budget (watchdog)
     -

The stream ends when the player has finished and either every expected soft
bit has arrived or no soft bit has arrived for three instants.

Runs
----

.. list-table::
   :header-rows: 1
   :widths: 12 30 40 18

   * - run
     - drives
     - checks
     - rules
   * - workload
     - case workload (72 rounds, a new subscriber on each parity in every
       slot), spaced, sb_ready always high, then three untagged instants
       back-to-back
     - the stream exactly, STATUS = 0x0080, IRQ_STATUS, FRAME_ERRORS,
       RX_DROPPED and OVERFLOW_ROUNDS 0, ROUND_COUNT at least the rounds
       received, capacity of 96 channels or more from SYMBOL_CYCLES
     - Board port input, Restart, Schedule and throughput, Carrier phase
       acquisition
   * - backtoback
     - case workload, back-to-back at the nominal instant period, odd
       instants 624 cycles late
     - the stream exactly, the same registers as workload
     - Schedule and throughput
   * - noisy
     - case noisy, spaced, sb_ready low on one cycle in four (LFSR)
     - the stream exactly, including the soft magnitudes
     - Traceback and soft bits, Loop update
   * - slots
     - case slots (84 rounds, subscribers continuing on both parities),
       spaced, sb_ready low on one cycle in four
     - the stream exactly across mode changes at slot boundaries (monitor to
       H-CPM among them), with mixed H-CPM and monitor channels
     - Modes, Differential detector, Instants, symbols and rounds, Carrier
       phase acquisition
   * - framing
     - three bytes during a port soft reset, then case framing (cut
       instant, bytes after the 576th, a misaligned tag), sb_ready random
     - RX_DROPPED = 3 and IRQ_STATUS = 0x0002 after the three bytes, the
       stream exactly, FRAME_ERRORS nonzero, RX_DROPPED kept,
       IRQ_STATUS = 0x0003, irq only for enabled bits, a write of 0 changes
       nothing, each write of 1 clears only its bit; then CTRL = 0x0001 and
       0x0000 in untagged traffic and case cuts (tagged instant 0 cut at
       byte 45, instant 10 at byte 1, instant 40 at byte 156 with instant
       41 back-to-back, tagged instant 80 at byte 5, instant 86 at byte 3
       with a tag six instants after the one of instant 80), with
       FRAME_ERRORS one more (two more for instant 86, whose tag is ignored)
       and RX_DROPPED the partial-record bytes more two instants after each
       cut, FRAME_ERRORS by the case's count after it, and the stream
       exactly; then CTRL = 0x0001 and 0x0000 and case cutrow (see Cut
       instants in a row)
     - Board port input, Registers, Resets, Instants, symbols and rounds
   * - spi
     - SPI frames only
     - the table below
     - SPI target, Registers
   * - dp_reset
     - case workload, CTRL = 0x0001 in the middle of round 6, bytes kept
       coming for 200 cycles, CTRL = 0x0000 with one rx byte on the first
       port_clk cycle after the last data bit, then case restart
     - sb_valid low from 24 cycles after the write until case restart
       starts, STATUS[0] set, RX_DROPPED grows during the reset and by
       exactly one for the byte at release (read in the next frame), ROUND_COUNT 0
       after the restart; then case restart from three instants before its
       second tag with CTRL = 0x0001 over that tag, released three instants
       later, with STATUS[7], ROUND_COUNT and FRAME_ERRORS unchanged and no
       soft bit until case restart is played from its first tag, and case
       restart exactly from channel 0 of round 0 with FRAME_ERRORS unchanged
     - Resets, Restart
   * - port_reset
     - as dp_reset with CTRL = 0x0002, but with another reset over a tag.
       82 untagged instants of case restart are played, slot_sync rises 80
       cycles before the frame byte of the third and stays high for 750
       cycles, and CTRL = 0x0002 is written about two instants before that
       byte and CTRL = 0x0000 about 200 cycles after it. Case restart is
       then played from its first tag, 80 instants after the lost one
     - as dp_reset with STATUS[1]; after the untagged instants STATUS[7]
       and STATUS[3:0] clear, ROUND_COUNT 0, FRAME_ERRORS unchanged and no
       soft bit, then case restart exactly from channel 0 of round 0 with
       FRAME_ERRORS unchanged (its second tag accepted)
     - Resets, Restart, Board port input, Instants, symbols and rounds
   * - bist
     - BIST start with CTRL[0] clear, then an accepted start, then a start
       followed at once by CTRL = 0x0000, then BIST over the second tag of
       case restart (started about 600 cycles before the tagged frame byte)
       and case restart from its first tag, then CTRL = 0x0005 written while
       CTRL reads 0x0000
     - the refused start sets STATUS[6] only and stays so for 20 us, an
       accepted start clears STATUS[6] and sets STATUS[3] and STATUS[0],
       done with STATUS[5] and BIST_FAIL clear, IRQ_STATUS[3] and irq with
       IRQ_ENABLE[3], CTRL reads 0x0001, STATUS[0] stays set on every poll
       while STATUS[3] is set, sb_valid low throughout, ROUND_COUNT 0 after
       the restart, the tag under BIST lost as in dp_reset, case restart
       exactly; the start written with CTRL[0] is refused (STATUS[6] set,
       STATUS[3] never set, no BIST done) for 1.5 times the measured BIST
       time, and CTRL reads 0x0001
     - Registers (BIST), Memories (BIST rule), Resets
   * - bist_fault
     - BIST with bit 45 of u_survivor0's read data stuck at 1, then BIST
       with bit 21 of u_softbit1's read data stuck at 0, then the fault
       removed, CTRL = 0x0000 and case restart
     - after each test STATUS[5] set, BIST_FAIL exactly 0x0010 and then
       exactly 0x0080, IRQ_STATUS[3] and irq, CTRL reads 0x0001; after the
       restart STATUS = 0x0030 (done and fail kept until the next start),
       ROUND_COUNT 0, case restart exactly
     - Registers (BIST), Memories, Restart
   * - overflow
     - case overflow, sb_ready low from the end of round 19 until
       ROUND_COUNT reaches 70 or eight instants remain
     - every received round is 192 soft bits from channel 0 and equals an
       expected round, rounds arrive in increasing order, OVERFLOW_ROUNDS
       is nonzero and equals the rounds missing, IRQ_STATUS[2]
     - Soft-bit output, Soft-bit FIFO
   * - chip_reset
     - IRQ_ENABLE and MODE0 to MODE5 written, 16,400 frame bytes on
       consecutive port_clk cycles, then core_clk stopped, test_mode high
       and a 100 ns rst_n pulse, core_clk restarted, test_mode low eight
       port_clk cycles later; then IRQ_ENABLE, MODE0 to MODE5 and
       CTRL = 0x0001 written and rst_n pulsed inside two write frames with
       spi_csn low throughout: low 100 ns after rising edge 5 for 300 ns in
       a 32-bit write of MODE0 at 1 MHz whose bits from edge 6 on form a
       write of 0x0002 to CTRL, and low 10 ns after edge 10 for 160 ns, over
       edge 11, in a 30-bit write of MODE1 at 10 MHz whose edges 12 to 19
       form a read of ID; then the reset over a tag of port_reset with
       rst_n low from 300 cycles before the tagged frame byte to 200 cycles
       after it, and the first 84 instants of case restart (20 rounds, its
       second tag included); then rst_n low again from 300 cycles before a
       frame byte to three cycles before it, slot_sync rising 80 cycles
       before that byte and high for 750 cycles, two untagged instants and
       one tagged instant
     - FRAME_ERRORS = 16,399, IRQ_STATUS[0] and irq before the pulse, every
       register at its reset value and irq low after the restart; after each
       SPI frame the restart done, every register (ID to SYMBOL_CYCLES) at
       its reset value, irq low and spi_miso 0 at every rising edge; after the
       second pulse as port_reset, with the 20 rounds exactly and
       FRAME_ERRORS 0; after the third STATUS[7:0] clear, ROUND_COUNT and
       FRAME_ERRORS 0 and no soft bit two instants on, then STATUS[7] set
       and FRAME_ERRORS 0 after the tagged instant
     - Resets (test mode among them), SPI target, Registers, Board port
       input, Restart

Memory faults
~~~~~~~~~~~~~

The kit's macros come to every simulation from ``tb/macro_models.sv``, which
builds RM_IHPSG13_1P_512x64_c2_bm_bist and RM_IHPSG13_1P_512x32_c2_bm_bist
as the kit's functional model does, from the kit's behavioural core
(SRAM_1P_behavioral_bm_bist, read in place from the PDK), and puts a
stuck-at switch on one bit of A_DOUT (bit 45 of the 64-bit macros, bit 21 of
the 32-bit ones).
The bench sets the switch through the package ``bench_faults``
(``tb/bench_faults.sv``): the instance whose path contains the name it gives
(u_survivor0.u_macro, u_softbit1.u_macro) takes the stuck value, and the
bench stops unless exactly one macro has taken it.
The name is matched on the path, so the same bench plants the same fault in
the RTL and in both flat netlists, and it does not reach into the design.
With no fault planted the model equals the kit's.
Planted on u_survivor1 while the bench expected u_survivor0, the run failed
with BIST_FAIL reading 0x0020 instead of 0x0010.

Cut instants in a row
~~~~~~~~~~~~~~~~~~~~~

Case cutrow (24 rounds, tags at instants 0 and 88, monitor channels as in
case slots) is played after a datapath restart at the end of the framing
run.
Instants 12 to 15 are each cut by the frame byte of the next instant, with
the bytes of instants 12, 13 and 15 on consecutive cycles.
Counted in port_clk cycles from the frame byte of instant 12, the frame
bytes and cuts are placed as follows.

.. list-table::
   :header-rows: 1

   * - instant
     - bytes
     - cycles
     - partial record
   * - 12
     - 202 (33 records and 4 bytes)
     - 0 to 201
     - 4 bytes
   * - 13
     - 3
     - 1,200 to 1,202
     - 3 bytes
   * - 14
     - 1, the frame byte only (bit 11)
     - 3,599
     - 1 byte
   * - 15
     - 495 (82 records and 3 bytes)
     - 3,600 to 4,094
     - 3 bytes
   * - 16 on
     - 576, spaced
     - from 4,800
     -

Instants 14 and 15 thus start on consecutive cycles, and the core must
complete four cut instants while the records of instant 15 arrive at the
full byte rate.
Halfway through each of instants 13 to 17 the bench reads FRAME_ERRORS and
RX_DROPPED, which must have risen by one and by the partial-record bytes for
every cut whose cutting frame byte has gone out, so by 4 and 11 from
instant 16 on.
After the case the stream must be exact, with all 24 rounds, and
FRAME_ERRORS, RX_DROPPED and OVERFLOW_ROUNDS must have risen by 4, 11 and 0.
The run also fails when a frame byte of instants 12 to 16 leaves the player
off the cycle in the table.
The soft bits of the symbols that use instant 15 leave in rounds 22 and 23,
and in the model a record lost anywhere in instant 15 changes them.
On the RTL of revision 1.2.4 the framing run stops in this case on the
scheduler's assertion on its job count.

In the overflow run a received round is matched against the expected rounds
from the one after the last match onwards, and the rounds skipped over are
counted as missing.
The hold lasts until well over the 42 rounds of the soft-bit FIFO have
started, so that several rounds are dropped.
The case's second slot runs 64 symbols to its end, so the rounds after the
release also check that sb_slot does not return in round 83, 64 rounds after
the mark of round 19.

The reset runs cut the workload in an erasure round, which keeps them short.
A soft bit that leaked from before the reset would still shift the restart
case's stream and fail from its round 19 on.

SPI run
~~~~~~~

.. list-table::
   :header-rows: 1

   * - step
     - expected
   * - write MODE2 in the first frame after rst_n, read it in the next
     - the written value
   * - read every register after the restart
     - ID 0x4852, STATUS 0x0000, every other register 0
   * - write 0xFFFF to 0x11, 0x18, 0x24, 0x48 and 0x7F (aliases of CTRL,
       MODE0 and IRQ_ENABLE under a partial decode)
     - each reads 0, CTRL, IRQ_ENABLE, MODE0 and MODE4 stay 0
   * - write 0xFFFF to every read-only register and to IRQ_STATUS
     - values unchanged
   * - write and read IRQ_ENABLE and MODE0 to MODE5
     - the written values, irq low with nothing pending
   * - eight write and read pairs on MODE4 at the 300 ns spacing
     - each read returns the write before it
   * - a write frame with 8 more bits after the data
     - the 16 data bits are written
   * - a write frame with spi_csn raised 5 ns after the 16th data bit
     - the write takes effect
   * - frames abandoned after 4, 7, 12 and 23 bits, and a read abandoned
       after 20 bits
     - no register changes, CTRL stays 0
   * - BIST start with CTRL[0] clear
     - CTRL reads 0, STATUS[6] set
   * - BIST start in a frame cut after its 16th data bit
     - BIST runs once, IRQ_STATUS[3] stays clear after it is cleared for
       1.5 times the length of the test

Figures
-------

The workload run prints these lines for the sign-off tool.

.. list-table::
   :header-rows: 1

   * - figure
     - value
   * - channel_symbol_cycles
     - SYMBOL_CYCLES after the back-to-back burst
   * - channel_capacity
     - floor(19,200 / channel_symbol_cycles), the run fails below 96
   * - power_from_ns, power_to_ns
     - 16 instants (four symbol periods) from the frame byte of instant 80,
       the first instant of round 20

With spaced records each channel-symbol falls due as its own record is
filtered, 196 core_clk cycles after the previous one of its phase, so none
start back to back and SYMBOL_CYCLES keeps no value.
The burst after the case sends three instants of the workload without tags
on consecutive cycles, which queues the channel-symbols of each phase.
Its soft bits are not checked.

Run time
--------

The twelve runs take about 29 s one after the other on the RTL of
revision 1.1 (Verilator 5.046, one thread, LANES = 4, a shared machine),
under the 40 s that the sign-off tool advises.
The sign-off bench check runs them four at a time with ``-j 4`` and took
20 to 24 s on the working tree of commit 5f0111d.
The runs of revision 1.2.1 took 33.8 and 37.3 s one after the other on a
machine shared with a flow run, and 49 s together in run 13's recorded
sign-off, so the bench now lies around and above that 40 s.
The resets under a held slot_sync lengthen port_reset from 6.8 to 10.2 ms
and chip_reset from 0.66 to 7.9 ms of simulated time, which adds about 3.3 s
one after the other. The SPI frames cut by rst_n lengthen chip_reset to
8.1 ms. In run 15's recorded sign-off the twelve runs took 48 s together,
over the advised 40 s.
Case cutrow lengthens framing from 14.1 to 18.4 ms of simulated time, which
adds about 1.6 s.
The table below is revision 1.1's.

.. list-table::
   :header-rows: 1

   * - run
     - simulated
     - wall
   * - workload
     - 12.4 ms
     - 3.7 s
   * - backtoback
     - 12.3 ms
     - 3.6 s
   * - noisy
     - 6.9 ms
     - 2.3 s
   * - slots
     - 14.3 ms
     - 4.6 s
   * - framing
     - 7.0 ms
     - 2.3 s
   * - spi
     - 0.5 ms
     - 0.2 s
   * - dp_reset
     - 6.8 ms
     - 2.0 s
   * - port_reset
     - 6.8 ms
     - 2.3 s
   * - bist
     - 5.6 ms
     - 1.8 s
   * - bist_fault
     - 5.6 ms
     - 1.6 s
   * - overflow
     - 14.4 ms
     - 4.4 s
   * - chip_reset
     - 0.66 ms
     - 0.2 s

Lanes
-----

``tests/lanes/run.sh`` builds ``tests/lanes/lanes_tb.v`` around horsefly_rx
with LANES = 3 and LANES = 6, from the file list of ``design.json``, the
kit's SRAM models and the pad and clock-gate models in
``tests/lanes/cells.v``.
Each build plays the first twelve instants of case workload back-to-back
and reads SYMBOL_CYCLES.
It then restarts the datapath and plays case cutrow as the framing run does,
checking every soft bit, the number of rounds and the rise of FRAME_ERRORS,
RX_DROPPED and OVERFLOW_ROUNDS after the case.
The script prints a PASS or FAIL line for each check at each LANES.
It fails unless SYMBOL_CYCLES reads ceil(512 / LANES) + 24, which is 195 and
110, and case cutrow passes, and it also fails when a build or a run fails.
An optional argument names the folder for the builds and logs (default
``build/lanes``).

Not covered
-----------

These are not exercised by any run:

* scan capture in the bench (shift is simulated on the final netlist by
  ``tests/scan/run.sh``), and test_mode with core_clk running
* a hardware event meeting a write of 1 to the same IRQ_STATUS bit
* a failing macro with more than one faulty bit, or faults other than a
  stuck-at on the read data
* saturation of the counters
* slot_sync timing at its limits (four cycles before a frame byte)
* SPI frames closer than 300 ns, which the interface does not allow
* frame bytes denser than the rule of ``interface.rst``, Board port input,
  at the top level: the spill of an instant at a full ingress FIFO is
  checked in the port unit bench only, and the scheduler's hold in the
  scheduler unit bench only
* the watch of case cuts' counters (watch_cuts) reads the player's
  instant count before the player, started in the same fork, has reset it;
  this relies on the simulator running the player first, as Verilator does

Checks beside the testbench
---------------------------

.. list-table::
   :header-rows: 1

   * - check
     - what it runs
     - seen to fail on
   * - ``tb/unit/detector/run.sh``
     - every detector module and the whole detector at LANES 3 to 6
       against a Python reference of the arithmetic, with the memory
       contents compared after 52 rounds, and the acquisition against the
       model (see Acquisition unit bench)
     - a wrong expected byte, a wrong acquisition word, a forced second
       context access
   * - ``tb/unit/detector/mutants.sh``
     - twelve mutants of ``rtl/acquisition.v``, each through the
       acquisition unit bench and one top-level run (see Acquisition
       mutants)
     - a comment edit taken as a mutant
   * - ``tb/unit/front/run.sh``
     - prefilter window contents with zero records told by pf_zero, the
       scheduler's job stream under tracker reads, cut instants, restarts
       and full load, the marker protocol at the ingress FIFO head (zero
       records up to channel 95, stray records, tags), and the job count
       with its hold at 120 jobs while the detector is stopped
     - a wrong window word, a flipped slot parity
   * - ``tb/unit/ports/run.sh``
     - byte assembly, markers and framing, the rest of an instant dropped
       after a word meets the full ingress FIFO, the crossing FIFOs with
       each side reset alone and filled to their depth (the ingress one
       with ingress_queue behind it, and alone at 16 and 32 entries), the
       soft-bit path with stalls and overflow, SPI and registers
       (rst_n pulsed inside a frame after edge 5 and over edge 11, and
       before a frame's first edge), memory BIST with the kit's SRAM models
     - five injected faults, one per bench
   * - ``tests/lanes/run.sh``
     - SYMBOL_CYCLES at LANES 3 and 6 against ceil(512 / LANES) + 24, and
       case cutrow at both
     - a wrong figure; the RTL of revision 1.2.4, on which case cutrow
       stops on the scheduler's assertion at LANES 3 and loses records at
       LANES 6
   * - ``tests/bunching/run.sh``
     - 272 patterns of frame bytes bunched as far as the rule on frame
       bytes allows (``interface.rst``, Board port input), at LANES 3, 4
       and 6, with every soft bit against the model, FRAME_ERRORS and
       RX_DROPPED exact, and the ingress backlog and the job count probed
       inside the design (``tests/bunching/README.rst``); CI runs 46 of the
       patterns
     - the RTL of revision 1.2.4, on which 748 of the 792 runs of the
       patterns without the drift kind failed (full crossing FIFO, the
       job-count assertion, soft bits); the generator stops on frame bytes
       that break the rule
   * - ``tests/xcheck/run.sh``
     - a four-state Icarus simulation in which sb_valid, sb_slot, irq and
       spi_miso must be known on every port_clk edge after rst_n
     - the empty units of the first skeleton
   * - ``python3 model/test_model.py``
     - hand-worked values of the arithmetic
     - fifteen faults planted in a copy of the model

   * - ``tests/scan/run.sh``
     - shifts pseudo-random bits through the eight chains of the final
       netlist in shift mode (Verilator, cells from the kit's Liberty), with
       the three clock pads driven from one tester edge in five skews
       (core_clk 2 ns late and early, spi_sck 2 ns late and early, none);
       each chain's length must equal its flop count as traced in the
       netlist, and the lengths must add up to every scan flop
     - ``tests/scan/self_test.sh``: a copy of the netlist with each lockup
       latch bypassed must fail, with every bypassed chain named
   * - ``scripts/check_tm2_wide``
     - the TopMetal2 shapes of the sealed GDS, with the passivation
       openings and pad marks (Passiv, dfpad) by which the rules tell bond
       pads, flattened into one cell, under the kit's Magic rules in style
       drc(full), among them TM2.bR
       (5.0 um beside a line wider than 5.0 um along a run of more than
       50 um); the kit's KLayout deck passes two such lines 3 um apart, as
       its rule measures the space from the layer's own wide part;
       ``make signoff`` runs it after the sign-off
     - ``tests/checks/run.sh``: two 15 um TopMetal2 bars 3 um apart over
       100 um must fail with TM2.bR, while 5 um apart over 100 um and 3 um
       apart over 40 um pass; a GDS without TopMetal2 and a missing file
       exit with 2. The TopMetal2 shapes of the floorplan before commit
       2ab65cb (ring sides 3 um apart) gave 8 marker boxes, those after it
       none. Without the pad marks, the bond pads failed Slt.c (TopMetal2
       wider than 30 um without slots, pads excepted)

The sign-off tool's gate simulation ran the ten runs of that time on the synthesized and
the final netlist of run 05, from three random starts and from all ones,
and every run passed, memory BIST included.
The scan shift simulation of the same netlist found chains of 658 (five),
659, 993 and 58 flops, 5,000 in all.
On the final netlist of run 08 after its two ECO rounds (``runs/run08.rst``)
the gate simulation of the eleven runs passes again, and the scan shift
simulation finds chains of 701 (five), 702, 993 and 58 flops, 5,258 in all.

The sign-off tool's own mutant check runs the twelve runs on mutated RTL.
On the RTL of revision 1.1 (commit 5f0111d, sign-off run of the coverage and
mutant checks) it catches 28 of the 30 mutants drawn over all modules (the
bar is 26 of 30, 85%) and all 20 in control logic (the bar is 14, 70%); two
mutants of the first draw and one of the control draw were proved
equivalent and redrawn, and control mutant 108 was set aside by the tool's
rule (it changes only a RAM's idle pins, unused reads or order of words, or
scan mode) and redrawn.
The draw follows each expression's text, so the acquisition moved the
numbers of 1.0's draw; four of the drawn mutants lie in the acquisition and
all are caught.
The bist_fault run catches the BIST compare of u_collar_survivor0 stuck at
no mismatch and ``second`` stuck at 1 in u_mbist_ctrl's read term, which
both survived before that run, since the kit's model returns no wrong data.
The survivors change no output that a run of this bench can reach:

.. list-table::
   :header-rows: 1

   * - mutant
     - change
     - why no run catches it
   * - 19
     - the monitor channel's soft byte also loaded outside its cycle
     - the byte is read only by the survivor write at cycle 149, and the
       sums it comes from are final from cycle 19 on
   * - 22
     - BIST drain step counter counts 0, 5, 2, 7, 4
     - both counts reach 4 on the fourth step, and the counter returns to
       0 on leaving the drain

In 1.0's draw the same two changes were mutants 18 and 21, and a third
survivor, the context memory's read enable stuck high, is no longer drawn.

On the RTL of revision 1.2.1 (the sign-off runs of run 13) the tool
catches 28 of 30 over all modules and 20 of 20 in control logic again.
Its draw moved with the repair. Survivor 20 is the soft-byte change above,
and survivor 19 is new. Revisions 1.2.2 and 1.2.3 (the sign-off runs of
runs 14 and 15) leave the same two survivors, with 28 of 30 and 20 of 20,
and so does CI's run on revision 1.2.5; run 17's recorded sign-off set
mutant 19 aside by the tool's rule and drew another, which was caught (29
of 30):

.. list-table::
   :header-rows: 1

   * - mutant
     - change
     - why no run catches it
   * - 19
     - the prefilter's done pulse (done_q) has no reset
     - the sequencer clears done_q in every cycle that does not end a
       record, so a power-up value lasts one cycle after reset, and the
       scheduler counts done pulses only while running, at least 514
       cycles later
   * - 20
     - the monitor channel's soft byte also loaded outside its cycle
     - as mutant 19 of revision 1.1

Control mutant 101, the scheduler's mature1 stuck at 0, is caught by the
overflow run, which it fails with sb_slot set in round 83.
Mutant 13, a lost reset on bit 14 of the frame-error count's synchronizer,
is caught by the chip_reset run, in which the pin resets every flop in test
mode with core_clk stopped.
All runs together cover 99.5% of the RTL's lines and 98.2% of its branches
(sign-off coverage check on commit 5f0111d, with no uncovered line in the
acquisition); it runs in CI.

Acquisition unit bench
~~~~~~~~~~~~~~~~~~~~~~

``tb/unit/detector/tb_acquisition.v`` runs acquisition beside loop_update.
The two share one multiplier as in the detector, and the bench forms the
written loop word with the detector's select (acq_next while acquiring is
set, else loop_next).
A vector is one channel-symbol: the eight samples u, the loop state before
the symbol, s, the monitor flag, and the best state, decision and phase
index that loop_update needs.
It is applied from cycle 0 of a slot, and at the loop-state write cycle
(SLOT_CYCLES - 4) the bench compares acquiring with the model's lock test,
acq_next with the model's acquisition step for every H-CPM symbol of
s = 0 to 11, and the written loop word with the model for every H-CPM
symbol.
It also fails when loop_update and acquisition drive the multiplier in the
same cycle.
``run.sh`` runs it at LANES 3 to 6 (SLOT_CYCLES 195, 152, 127 and 110), and
acq_next is loaded in cycle 88 at each.

``tb/unit/detector/gen_acquisition.py`` writes 1,483 vectors from the model's
own functions, 1,098 of them symbols that run the lock test and 822 that
acquire.

.. list-table::
   :header-rows: 1

   * - vectors
     - count
     - content
   * - traced
     - 321
     - symbols of model runs of cases slots and noisy, up to six for each
       symbol number and lock result, with monitor symbols and symbols
       past 13
   * - random
     - 700
     - full-range samples, in every third vector about half of the
       components at -512 or 511, s = 0 to 13, 14, 21, 31 and 47, every
       ninth a monitor symbol, every seventh loop word with freq at a limit
       and mu at or next to one
   * - corner
     - 462
     - 33 sample sets, each at s = 0 to 13 with random loop words

Thirteen corner sets put -512, 0 or 511 in every component.
The other twenty are built from chosen sample angles, which a search on the
model places at the lock limits:

* delta = 16 and -16 (locked), 17 and -17 (not locked) and 0, two sets
  each, with the cube phasor well inside the cone
* ``16 * |z_Q| - 5 * z_I`` = -1 and 0 (locked) and +1 (not locked), for
  each sign of z_Q, with ``|delta| <= 16``
* cube phasors of 1,270 along each of the four axes, which take PRIOR[s] +
  z_I and z_Q to their extremes

The generator stops when a set lands on the wrong side of the lock test.

Acquisition mutants
~~~~~~~~~~~~~~~~~~~

``tb/unit/detector/mutants.sh`` plants one textual change at a time in a
copy of the RTL under ``$MUTANT_BUILD`` (default ``/var/cache/hf_mut``) and
runs the acquisition unit bench at LANES = 4 and one top-level run on the
copy.
The top-level run is built and started with the sign-off's own commands
(the ``.cmd`` files of a bench check), pointed at the copy.
The script first runs that bench check on the unchanged tree, and then
both benches on an unchanged copy, which must pass.
A mutant is caught when a run ends without its pass line, exits non-zero or
runs past 120 s.
The script fails when a mutant survives either bench, when the text of a
change does not occur exactly once in ``rtl/acquisition.v``, when a mutant
does not build, and when a tool is missing.
Names on its command line select a subset.
With four threads the script takes about 6.5 minutes, of which the bench
check and the unchanged copy take one.

.. list-table::
   :header-rows: 1

   * - mutant
     - change
     - line
     - unit bench errors
     - top-level run
     - top-level errors
   * - align_gear
     - ALIGN[3] 2 made 1
     - 33
     - 140
     - workload
     - 183
   * - prior_gear
     - PRIOR[6] 798 made 790 (bit 3)
     - 36
     - 36
     - workload
     - 40
   * - lock_align
     - ``delta <= LOCK_ALIGN`` made ``<``
     - 421
     - 56
     - slots
     - 7
   * - lock_cone
     - 5 z_I of the cone test made 4 z_I
     - 21
     - 146
     - workload
     - 133
   * - lock_z_i
     - z_I > 0 dropped from the lock test
     - 422
     - 140
     - workload
     - 2,054
   * - spread_round
     - rounding 2 of the spread made 0
     - 317
     - 328
     - workload
     - 268
   * - spread_sign
     - D_i - D_0 negated in the spread
     - 310
     - 1,830
     - workload
     - 703
   * - cube_offset
     - offset of the cube of sample 3, 133 made 129 (bit 2)
     - 92
     - 884
     - workload
     - 553
   * - cube_weight
     - weight of the third term 2 made 1
     - 102
     - 2,161
     - workload
     - 2,874
   * - cube_exponent
     - exponent of sample 1 in the third term -1 made +1
     - 362
     - 2,291
     - workload
     - 4,336
   * - start_mu
     - mu = 32 at s = 0 not applied
     - 480
     - 146
     - workload
     - 204
   * - start_freq
     - freq = 0 at s = 0 not applied
     - 481
     - 142
     - workload
     - 225

Unit bench errors are failed compares over the 1,483 vectors, and top-level
errors are soft bits.
The workload run passes with lock_align.
Four of its symbols have delta = 16 with the rest of the lock test passed,
but the model with the same change gives the case's expect.hex unchanged, so
no soft bit of workload can show it.
The slots run catches it in four soft-bit bytes, the same four that the
changed model gives.
With a comment edit added as a thirteenth mutant, the script reported it as
surviving both benches and failed.

Electromigration and utilization checks
---------------------------------------

``scripts/check_em IR DATABASE TECH.lef`` holds every wire and via of VDD
and VSS to the power-grid rule of the specification, 1.25 times the current
against 60% of the technology LEF's DCCURRENTDENSITY.
It reads the current files of the sign-off tool's ir check
(``IR/VDD.current.csv`` and ``IR/VSS.current.csv``, which
``scripts/signoff_checks`` takes from ``build/signoff/horsefly_rx/ir``), the
database that check read, and the limits of the LEF.
Each row of a current file is one resistor of PSM's grid model with its
current in amperes.
A row with both ends on one layer is a wire segment, and a row joining two
adjacent layers is a via.

The width of a wire segment comes from the net's shapes on its layer in the
database: the special wires, the metal of the via arrays, the pin shapes of
cells, macros and pads, and the ports (the ir check turns the ports into
wires).
A segment is measured across its main direction, as PSM does, and takes the
widest shape that holds all of it.
A segment that no single shape holds, such as one from a follow-pin into a
cell's pin, is cut where it enters or leaves a shape and takes the width of
its narrowest piece.
The segment passes when 1.25 x I is at most 0.6 x DCCURRENTDENSITY x width.

A via row stands for anything from one cut to a whole array.
PSM (``src/psm/src/ir_network.cpp`` and ``connection.cpp`` of OpenROAD)
models an array that is smaller than the node pitch of its layers (ten
routing pitches, at most 10 um) as one resistor with all of its cuts, and a
larger array as one resistor per cut.
It then merges the nodes of a shape that lie within half the node pitch of
each other and joins the resistors between the same two nodes, adding their
cuts, so a row's ends move by up to half the node pitch (2.1 to 5 um) from
its cuts.
The numbers of run 05 show the same: its 5,833 Via1 arrays of 24 and 36 cuts
(144,984 cuts) give 105,227 rows, each 5 x 5 TopVia2 array at a strap
crossing gives four or six rows, and each 6 x 6 Via4 array on a macro pin
gives one.
The check therefore gives each via row to the arrays of its cut layer that
lie within that reach of both of its ends, adds up the currents of the rows
of an array, and holds the sum against all of the array's cuts.
The array passes when 1.25 x the summed current is at most
0.6 x DCCURRENTDENSITY x cuts.
Arrays close enough to share a row are taken as one.
The kit's DCCURRENTDENSITY of a cut layer is read as mA per cut.
Adding the rows assumes that the cuts of an array share its current evenly.
Taken instead as a single cut each, no via row of run 05 reaches 0.72 of its
limit (Via4).

The check prints the worst element of each layer and every element over the
limit, and exits with 1 if there is one.
It exits with 2, and judges nothing, when an input is missing or cannot be
read:

* a missing current file, or one without rows or with a header other than
  PSM's
* a layer that is no routing layer of the database, or a layer without
  DCCURRENTDENSITY in the LEF
* a wire row that lies on no shape of its net, or a via row that lies at no
  array of its cut layer
* a row count other than the number of resistors in PSM's log beside the
  current file

On run 08 after its two ECO rounds the check passes with a worst of 0.450
of the limit on Metal1 (813,427 rows as 605,733 wire segments and 38,942
via arrays).
Run 05 (``build/run05``) passes, with 1,907,734 rows checked as 1,642,201 wire
segments and 40,452 via arrays in about a minute:

.. list-table::
   :header-rows: 1

   * - layer
     - DC limit
     - elements
     - worst ratio
     - current
     - width or cuts
   * - Metal1
     - 1 mA/um
     - 1,513,890
     - 0.705
     - 94.7 uA
     - 0.28 um
   * - Via1
     - 0.4 mA a cut
     - 5,833
     - 0.022
     - 100 uA
     - 24
   * - Metal2
     - 2 mA/um
     - 18,343
     - 0.075
     - 20.9 uA
     - 0.29 um
   * - Via2
     - 0.4 mA a cut
     - 5,833
     - 0.022
     - 100 uA
     - 24
   * - Metal3
     - 2 mA/um
     - 24,734
     - 0.084
     - 1.46 mA
     - 18 um
   * - Via3
     - 0.4 mA a cut
     - 5,833
     - 0.022
     - 100 uA
     - 24
   * - Metal4
     - 2 mA/um
     - 27,733
     - 0.084
     - 1.28 mA
     - 15.8 um
   * - Via4
     - 0.4 mA a cut
     - 14,953
     - 0.022
     - 100 uA
     - 24
   * - Metal5
     - 2 mA/um
     - 37,051
     - 0.084
     - 1.46 mA
     - 18 um
   * - TopVia1
     - 1.4 mA a cut
     - 6,897
     - 0.028
     - 112 uA
     - 6
   * - TopMetal1
     - 15 mA/um
     - 10,300
     - 0.043
     - 4.62 mA
     - 15 um
   * - TopVia2
     - 10 mA a cut
     - 1,103
     - 0.020
     - 4.08 mA
     - 42
   * - TopMetal2
     - 16 mA/um
     - 10,150
     - 0.040
     - 4.08 mA
     - 13.33 um

The worst Metal1 element is a row that PSM, after merging nodes, runs from
the VSS follow-pin at the core's east edge through the pin of a decap, so
it is judged at the pin's 0.28 um.
Along the 0.44 um follow-pin the same current would reach 0.45.
The plain follow-pins reach 0.68 where they join the via stacks of the east
ring.
The worst Metal3 to Metal5 elements lie in the VDD rail of the pad ring on
the west side, which is made of the pads' own pin shapes.
With every current scaled by 1.5 the check fails with 12 Metal1 elements
over the limit, the worst at 1.057.

``scripts/check_utilization DATABASE [--target 52] [--band 51.0 53.0]``
computes the core utilization of a database.
The cell area is the area of every standard cell that is not CORE SPACER
(which leaves out the fill cells and the decaps that the flow inserts with
them), so clock-tree, repair, hold, tie and antenna cells all count.
The macros add their full outline, and the pads, bond pads and pad fillers
are left out.
The core area is the core of the database, as the floorplan set it.
The check passes within the band and also fails on a counted cell that is
unplaced or lies outside the core.
Run 05 reads 691,573 um2 of 42,319 cells and 1,060,054 um2 of eight macros
over a 2,499.84 x 1,406.16 um core (3,515,175 um2), which is 49.83%, the
figure of the sign-off report, and fails the 51.0 to 53.0% band.
It passes with ``--band 49.0 51.0``.
Run 08 after its two ECO rounds reads 52.38% and passes.

``tests/checks/run.sh`` runs both checks in about ten seconds on two small
databases that it builds with OpenROAD.
The first is a grid of Metal1 follow-pins, via stacks to TopMetal1 straps and
TopMetal2 straps over eight cells, with current files from PSM itself, and
the second holds four cells, a fill cell, a decap, a 64 x 64 SRAM and a pad.
``scripts/check_em`` must pass on the grid as built and fail with 1 on the
currents scaled by three and on an added follow-pin row of 232.3 uA, which
must read 1.100.
It must exit with 2 on a segment off the grid, a via row away from every
array, an unknown layer, an empty current file and a missing one.
``scripts/check_utilization`` must read 46.45% (83.46 um2 of cells and
50,489.13 um2 of SRAM over a 960 x 113.4 um core), fail the default band and
pass a band around that figure.
The script fails when a tool or a kit file is missing, since it then cannot
build the databases.
