Design review
=============

The plan was reviewed against the requirements by working concrete cases
through it.
Each row gives the failing case, its severity, the fix now in the
specification, and the testbench run or flow check that covers it.
Runs are the runs of ``tb/horsefly_tb.v`` (``+test=NAME``), listed in
``verification.rst``.

First review
------------

.. list-table::
   :header-rows: 1
   :widths: 5 35 8 32 20

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - R1
     - One reference broadcast to all lanes makes every lane work on the
       same branch, so a channel-symbol costs 64 x ceil(8 / LANES) + 24
       cycles (216 at three lanes, 88 channels).
     - high
     - The 512 products are taken in a fixed order, LANES per cycle, each
       lane with its own reference, and lanes straddle branch boundaries with
       two branch accumulators. Cost ceil(512 / LANES) + 24.
     - workload (FIGURE channel_capacity), tests/lanes at LANES = 3 and 6
   * - R2
     - Served in channel order, channel 95 waits three instants, and the
       records arriving meanwhile overwrite window history it still needs.
     - high
     - Channels of phase j fall due in instant 4t + 4 + j, 24 per instant,
       each served within the instant. The window ring keeps
       h + N + 1 = 13 of 16 words with a five-tap prefilter.
     - workload and backtoback, every channel checked
   * - R3
     - A reset synchronizer on spi_sck loses the first two bits after
       rst_n, and a read acknowledged through two spi_sck flops returns
       stale bits.
     - high
     - The shift logic is reset by rst_n low or spi_csn high and released
       by spi_csn falling; request flops are reset by rst_n only; a read
       has one dummy byte.
     - spi
   * - R4
     - A soft reset of one side of a crossing FIFO lets the other side read
       stale entries or shifts the soft-bit stream.
     - high
     - Either soft reset takes each crossing FIFO down as a whole through a
       request handshake; the datapath restarts and output resumes at a
       round start.
     - dp_reset, port_reset
   * - R5
     - The datapath never leaves the macros idle for a march test, and the
       macro's A_BIST_EN rule is not checked by its model.
     - high
     - BIST runs only under the datapath soft reset (else refused), its
       controller is reset by rst_n only, wrappers hold A_MEN low under the
       reset and assert the rule, the datapath restarts after BIST.
     - bist, on the RTL and in gate simulation of the final netlist
   * - R6
     - After a reset the first channel-symbol reads context words that were
       never written.
     - high
     - Every restart writes all context and survivor words before the first
       channel-symbol and sends erasures until 20 symbols of survivors
       exist.
     - every run from a restart; four-state reset check (tests/xcheck)
   * - R7
     - Survivors hold only decisions, so one traceback gives hard bits.
     - high
     - Two tracebacks, from the best and the runner-up end state; where they
       disagree the magnitude is limited by the end-state metric difference.
     - noisy
   * - R8
     - Bursts' last 19 symbols were traced through the next subscriber's
       trellis, and monitor channels emitted at another latency.
     - high
     - Every channel emits symbol t - 19 in round t; metrics restart at each
       slot; the tail is traced from the stored final states; monitor soft
       bits pass through the survivor entries; modes change at slot
       boundaries.
     - slots
   * - R9
     - Dropping single soft-bit FIFO words on overflow shifts later soft bits
       by four channels.
     - medium
     - Overflow drops whole rounds and counts them.
     - overflow
   * - R10
     - The strips were 0.19 mm for 191.34 um macros, Metal5 cannot cross a
       strip, and a 4 mA pad takes 8.6 ns into 10 pF.
     - low
     - Strips of 0.192 mm, crossings on TopMetal1, 16 mA output pads.
     - floorplan check in CI; board-port output slack

Second review
-------------

.. list-table::
   :header-rows: 1
   :widths: 5 35 8 32 20

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - S1
     - Best and runner-up paths have merged well before symbol t - 19, so
       "saturated where they agree" makes nearly every soft bit a hard
       decision.
     - high
     - The add-compare-select margin of the best state is stored per symbol
       (two bits in a 20-entry ring of the channel's margin word) and sets
       the magnitude; disagreement only limits it further.
     - noisy
   * - S2
     - A reset in mid-round resumes the positional output at channel 40, and
       records dropped during the restart writes leave a round short.
     - high
     - Any loss of the ingress or egress crossing restarts the datapath, which
       accepts records only from a tagged frame after its writes; a cut
       instant is completed with zero records; only whole rounds leave.
     - dp_reset, port_reset, framing
   * - S3
     - Sixteen states cannot hold the factor of three of the H-CPM phase, so
       survivors correlated at one assumed phase lose the correct path.
     - high
     - Each state carries a two-bit phase index beside its metric in
       u_context, updated with the selection and used by the references.
     - workload, noisy (every soft bit against the model)
   * - S4
     - slot_sync overtakes channel 95's record in the ingress FIFO and starts
       the slot one symbol early on some channels.
     - high
     - slot_sync is synchronized into port_clk and travels as a tag on
       channel 0's record; its timing against rx_frame is specified.
     - slots, workload
   * - S5
     - Symbols finish in order 0, 4, 8, ..., 1, 5, ..., so a FIFO filled in
       arrival order disagrees with the channel-ordered stream.
     - high
     - Each channel's byte is written at word c / 4, lane c mod 4 of its
       round's block, and only complete rounds are released.
     - workload
   * - S6
     - Clearing the datapath soft reset during BIST lets functional accesses
       meet the A_BIST_EN change.
     - high
     - The hardware holds the datapath in reset until BIST has ended and
       A_BIST_EN has been low for two cycles, whatever CTRL[0] says.
     - bist (early clear)

Revision 1.1
------------

The acquisition added in revision 1.1 was reviewed against the same
requirements, the plan's section for the revision, and the specification's
tracker, detector, loop-update, memory and schedule sections.

.. list-table::
   :header-rows: 1
   :widths: 5 35 8 32 20

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - R11
     - The cubes of samples 1 and 3 carry the data of the last two symbols
       as self-noise, so summed over K symbols they leave about a fifth of
       the bursts more than 0.08 turn off at the hand-over.
     - high
     - A model study compares six candidates before the algorithm is fixed.
       The chosen one adds a third cube term whose data term cancels the
       other two, and takes each step as a running circular mean.
     - ``model/study.py`` (outside share and burst-failure rows,
       ``runs/study/acquisition_study.txt``). The 0.5% burst target is
       still missed (1.2%).
   * - R12
     - Restarting acquisition at every burst throws away a locked carrier.
     - high
     - Every burst starts from its parity's stored loop state, and the
       acquisition step replaces the tracking update only while a lock test
       on that state and the symbol's samples fails.
     - The study's row for continuing subscribers (0.0041 against 1.0's
       0.1099), and the cases slots (continuing subscribers, monitor to
       H-CPM) and workload (a new subscriber on each parity at every slot)
   * - R13
     - Acquisition-sized steps through the 1.0 update's clamps would
       lengthen its error-to-next-state path, the slowest path of 1.0.
     - medium
     - The acquisition result has its own register and adder, and a 2:1
       select feeds the context write data at the write cycle. The
       specification gives the largest step per symbol of each gear.
     - The acquisition bench in tb/unit/detector, and the signed-off setup
       slack and worst path in the 1.1 run record
   * - R14
     - Counting the last symbol of a slot and the first eight made the
       targets unreachable and the 1.0 figure incomparable.
     - medium
     - Every figure counts symbols 8 to the one before the last on
       80-symbol slots, over 2,304 bursts and 327,168 bits, with a 95%
       interval, and 1.0 is measured again the same way.
     - ``model/study.py``; ``model/make_cases.py --report`` for the cases
   * - R15
     - The revision would have changed LANES and restated the 52% rule.
     - low
     - LANES stays 4 and the outline stays 3,220 x 2,088 um. The
       utilization check holds the outline and a 60% ceiling, and reports
       the difference from 52%.
     - ``scripts/check_utilization`` (and its self-test in
       tests/checks), the 1.1 run record

Revision 1.2
------------

The balanced scan chains of revision 1.2 were reviewed against the
requirements, the plan's section for the revision and the 1.1 stitching,
mode constraints and shift simulation (R16 to R19). The section was then
given, with the requirements and the plan, to a reader who had no part in
it, who worked the chain counts, the latch timing at both corners, the
constraints and the tests through it (A1 to A7). Delays in A4 to A6 come
from the kit's Liberty at 0.1 ns slew and 5 fF, with the insertion delays of
1.1 at typical scaled by a buffer's delay ratio between corners.

.. list-table::
   :header-rows: 1
   :widths: 5 35 8 32 20

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - R16
     - shift.sdc sources crossings.sdc, whose hold false paths from
       port_clk to core_clk and back also take the path from a port_clk
       lockup latch into the next core_clk flop's SCD, so no boundary
       would ever be checked for hold.
     - high
     - In shift the exceptions between clocks end at the capturing flops'
       D pins (``crossing_ends`` in ``constraints/crossings.sdc``), so the
       latch-to-SCD paths keep their setup and hold checks, with the 2 ns
       tester skew as clock uncertainty between the clocks.
     - ``scripts/check_boundaries`` (an own check of the sign-off run):
       both boundaries are listed with their setup slack at slow and hold
       slack at fast, and the check fails on the 1.1 form of the
       exceptions (``runs/run11.rst``)
   * - R17
     - The 1.1 shift simulation drives the three clock pads from one
       signal, so without cell delays a chain without its latch shifts
       correctly.
     - high
     - ``tests/scan/scan_tb.v`` drives each pad on its own from one tester
       edge, with core_clk and spi_sck each 2 ns late and early.
     - ``tests/scan/self_test.sh``: the bench fails a copy of the final
       netlist with the latches bypassed and names both chains
       (``runs/run11.rst``)
   * - R18
     - Timing the three clocks as one in shift would time the functional
       crossings through the synchronizers for hold at 40 ns, since the D
       arcs of the scan flops carry no condition on SCE, and repair would
       add hold buffers to paths that carry nothing in shift.
     - medium
     - Only the scan boundaries are timed between clocks in shift. The
       functional crossings keep their bound and their hold exception at
       the D pins.
     - The shift hold report of run 11 (no path between clocks but the two
       boundaries) and the hold buffers added by repair and ECO against
       run 10's
   * - R19
     - Moving a synchronizer's first stage into its second stage's chain
       after the chains are cut can leave a chain above its bound.
     - low
     - The two stages form one unit before the chains are cut, and a unit
       is never split.
     - ``scripts/check_chains`` in the CI floorplan check (length bound,
       no chain ending on a first stage) and its self-test rows
   * - A1
     - Six core_clk chains of about 709, chain 6 and the first part of
       chain 7 for port_clk, and the rest in the places left would put
       278 port_clk, 58 spi_sck and 359 core_clk flops in chain 7, three
       domains.
     - medium
     - core_clk needs seven chains, port_clk two and spi_sck one, so two
       chains hold two domains. The specification gives the composition
       per chain: chain 7 holds port_clk then core_clk, and spi_sck starts
       chain 1.
     - ``scripts/check_chains`` (at most two domains) on the placed
       database in CI; the stitching log of run 11
   * - A2
     - 5,664 / 8 is exactly 708, so the equal chain is 708 and the bound
       715, not 709 and 716.
     - low
     - The bound is ceil(N / 8) + floor(ceil(N / 8) / 100), computed from
       the netlist's flop count by the stitching and the check.
     - ``scripts/check_chains`` and its over-bound row
   * - A3
     - Two west-pad chains holding every port_clk flop reach the egress
       flops at the east of the south band across the core.
     - low
     - No change to the scheme of 1.1, whose chains are each a serpentine
       over a full-width strip and so cross the core row by row. A second
       domain's segment is taken from the strip that the chain already
       covers. Chain wire from pad to pad at global placement is
       155.8 mm against 1.1's 150.6 mm.
     - The stitching log (FLW-0725) of run 11 and the global route's
       wire length against run 10's
   * - A4
     - Restricting the exceptions to D pins in every mode would leave the
       latch-to-SCD paths timed between asynchronous clocks in func,
       capture and mbist, with hold misses of -0.57 to -1.03 ns at fast
       where edges coincide.
     - medium
     - The restriction applies in shift alone; func, capture and mbist
       keep the exceptions on the whole capturing clock.
     - Hold at fast in func, capture and mbist of the run 11 sign-off
   * - A5
     - A filter by the pin name D also takes the lockup latch's D pin, so a
       latch clocked from the capturing clock would lose the hold check of
       its input (-3.07 ns at fast with 2 ns of skew), and a bound kept in
       shift would replace the setup check of the boundary.
     - medium
     - The exceptions end at the D pins of edge-triggered flops only, and
       the bound and the hold exception are restricted alike. A latch must
       take the clock net of the flop before it, and its own path must
       launch and capture on different clocks.
     - ``scripts/check_chains`` (its latch-clock row) in CI and
       ``scripts/check_boundaries`` in the sign-off run
   * - A6
     - Skewing core_clk alone never shows a boundary between port_clk and
       spi_sck.
     - medium
     - The chains have no such boundary, and the bench also runs spi_sck
       2 ns late and early against the other two.
     - ``tests/scan/run.sh`` (five skews)
   * - A7
     - A mixed chain's scan pins timed against one clock would put the
       wrong insertion delay at one end and turn the pin's path into a
       crossing.
     - low
     - ``constraints/ports.sdc`` times each scan_in against the clock of
       its chain's first flop and each scan_out against its last flop's,
       and the stitching stops if the chains disagree.
     - ``flow/scan_stitch.tcl`` (FLW-0728), seen to stop on a copy of
       ports.sdc with chain 1 given core_clk at both ends

The reader also recomputed, and found to hold: 993 shift cycles against
708 (40% above), a composition with at most two domains for every chain,
the pads of chains 0 to 3 on the east side and 4 to 7 on the west, about
+17 ns of hold at fast and +13.8 ns of setup at slow on a boundary with the
latch and 2 ns of skew, and a hold miss of -1.0 to -3.0 ns at every boundary
without it.


Revision 1.2.1
--------------

The repair of the board port, the prefilter's schedule, the restart's
window clear and the BIST start rule was reviewed by one reader against the
interface and specification sections that define them and the RTL, with
unit simulations of the prefilter, the board port and the whole chip.

.. list-table::
   :header-rows: 1
   :widths: 5 35 8 32 20

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - B1
     - rx_frame held high on three bytes makes two instants cut inside
       channel 0, each completed with 95 zero records (about 384 core_clk
       cycles together), while 16 records of the next instant arrive, so
       the ingress FIFO fills at every LANES. With odd instants 624 cycles
       late, four instants then complete within about 4,600 cycles, and at
       LANES 3 and 4 the job count reaches 63 and wraps. With four frame
       bytes records are lost at the full FIFO, and every later record of
       that instant is taken as another channel. Four instants cut after
       202, 3, 1 and 495 bytes, with frame bytes at port_clk cycles 0,
       1,200, 3,599 and 3,600, lose records at LANES 4 and 6 and wrap the
       count at LANES 3 and 4, although each instant keeps to its own 1,200
       cycles. Release 1.2 wraps the count too when four instants in a row
       are cut after whole records.
     - high
     - Revision 1.2.5. Every frame byte writes a marker into the ingress
       FIFO, and the scheduler completes the cut instant with zero records
       as soon as the marker reaches it, so no completion waits for a later
       instant. The 16-record crossing FIFO is followed by a 16-record
       queue in core_clk. The job count has seven bits, and from 120 the
       scheduler leaves records in the queue. A record that meets a full
       FIFO is dropped with the rest of its instant, so none is taken as
       another channel. The bound on frame bytes is stated in
       ``interface.rst``, Board port input.
     - framing (case cutrow), ``tests/lanes/run.sh`` (case cutrow at
       LANES 3 and 6), ``tests/bunching/run.sh``
   * - B2
     - A misaligned tag on an instant cut inside channel 0's record gives
       the cut and the ignored tag in one port_clk cycle, and FRAME_ERRORS
       steps once instead of twice.
     - low
     - The frame-error counter keeps a backlog of up to three errors, as
       RX_DROPPED does for bytes, and counts them on the following cycles.
     - framing (instant 86 of case cuts)
   * - B4
     - CTRL = 0x0004 written while CTRL reads 0x0001 starts BIST, since
       CTRL[0] was set before the write, but the same write clears CTRL[0]
       and BIST holds the datapath only from the next cycle, so dp_rst_n
       is released for one core_clk cycle at the start of the test (seen
       in a probe of the BIST unit bench).
     - low
     - None in this database. The datapath reset must also be held by the
       accepted start itself.
     - Open (``integration.rst``, Known weaknesses)
   * - B3
     - The unit benches of the prefilter, the scheduler and the BIST
       controller still connected the removed pf_first and dp_soft ports,
       so ``tb/unit/front/run.sh`` and ``tb/unit/ports/run.sh`` failed.
     - low
     - The benches follow the new ports and check the window clear and
       the BIST start rule.
     - ``tb/unit/front/run.sh`` and ``tb/unit/ports/run.sh`` in CI

The reader also worked through, and found to hold: the prefilter against a
reference model over 3,840 records with 10% zero records, garbage in the
macros beforehand, and no tracker, random tracker reads in a quarter of the
cycles, or the tracker's own slot pattern, with the memory equal after the
clear, after the records and after a clear raised during a record, every
tracker read correct, no macro read and written in one cycle and no cycle
with two read words; 16 cycles a record and 2 a zero record; the window
clear and the detector's init writes ending 512 cycles after init_req; a
single cut instant followed by an instant on consecutive cycles peaking at
nine records in the FIFO at LANES 3, 4 and 6; the tag rules, dropped-byte
counts and phase counts for cuts at channel 0 and after it; and the BIST
start rule for writes of 0x0005 and 0x0004 from 0x0000 and 0x0001.
Not worked through: the port soft reset's restart in a system run, a zero
record lost at a full FIFO, and the timing of the new paths, which the
sign-off run covers.
