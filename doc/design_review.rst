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
