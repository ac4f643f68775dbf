Run 14: slot tag across a port reset, frame errors in one cycle (revision 1.2.2)
===============================================================================

Run 14 is the flow of revision 1.2.2 from synthesis, four threads, in a
checkout of its own at commit 301c57e, whose RTL repairs two defects of the
board port (``rtl/port_ingress.v``).
A slot_sync level still high when rst_n or CTRL[1] released the port was
taken for a rise, because the synchronizer is cleared in the reset, and the
next frame byte taken was tagged one instant off the slot boundary.
A misaligned tag on an instant cut inside channel 0's record and the cut
itself came in one port_clk cycle, and FRAME_ERRORS stepped once.
The flow, the two ECO rounds and the sealed GDS ran without a stop.
The first recorded sign-off failed crossings alone (below); the entry was
corrected at commit a23e283, and the recorded sign-off ran again on the same
database at that commit.
Times are UTC on the day of the run.

.. list-table::
   :header-rows: 1

   * - stage
     - ended
     - figures
   * - synthesis, floorplan
     - 00:07
     - 47,405 cells at synthesis as the sign-off counts them (run 13:
       46,848), 5,759 flops (run 13: 5,777)
   * - global placement with stitching, placement, clock trees
     - 00:14
     - 1,244 cells placed beside the macro pins they alone drive; eight
       chains of 719 and 720 flops, 162,706 um of chain wire
   * - global route
     - 00:22
     - no overflow, 3,931,768 um, WNS -0.34 ns, TNS -2.16 ns
   * - detailed route
     - 00:52
     - 0 violations
   * - first ECO round
     - 01:21
     - 217 cells added, 175 resized, 389 nets routed again, 90 far clock
       pins given a buffer
   * - second ECO round, seal ring and fill
     - 01:47
     - 13 cells added, 69 nets routed again
   * - first recorded sign-off
     - 02:15
     - crossings failed, every other check passed
   * - recorded sign-off and own checks at a23e283
     - 02:46
     - SIGNOFF PASS, 28 checks (the lock compared in the main checkout:
       LOCK PASS); 10 of 10 own checks

Synthesis and scan
------------------

The port adds three flops (slot_live and the two-bit frame-error backlog).
This synthesis also drops the correlator's 21 split_next flops, which hold
the next branch's share of a lane group and are constant zero at LANES 4,
since four lanes never straddle a branch. Run 13's synthesis of the same
correlator kept them. The equivalence check proves the netlist against the
RTL either way.
The stitching log::

   [INFO FLW-0740] 1244 cells placed beside the macro pins they alone drive
   [INFO FLW-0723] scan chain 0: 719 flops (core_clk), 23450 um
   [INFO FLW-0723] scan chain 1: 720 flops (core_clk), 17228 um
   [INFO FLW-0723] scan chain 2: 720 flops (spi_sck, core_clk), 18580 um
   [INFO FLW-0723] scan chain 3: 720 flops (core_clk), 19515 um
   [INFO FLW-0723] scan chain 4: 720 flops (core_clk), 19254 um
   [INFO FLW-0723] scan chain 5: 720 flops (core_clk), 22248 um
   [INFO FLW-0723] scan chain 6: 720 flops (port_clk), 19064 um
   [INFO FLW-0723] scan chain 7: 720 flops (port_clk, core_clk), 23367 um
   [INFO FLW-0725] scan chains: 5759 flops, bound 727, 162706 um from pad to pad

Walking each chain back from its lockup latch on the placed database gives
58 spi_sck flops ahead of scan_lockup_2 and 276 port_clk flops ahead of
scan_lockup_7.

Routing and ECO rounds
----------------------

Detailed routing went through 14,709, 4,536, 4,412, 279, 54, 40, 43, 39,
13, 13, 8, 8, 3 and 0 violations, then 423, 26, 26, 6, 6 and 0 in the
antenna repair.

::

   eco: before   slow  setup  -0.059 ns (2 endpoints)  hold  -1.151 ns (16 endpoints)  slew 12  cap 2  fanout 2
   eco: before   fast  setup   4.785 ns (0 endpoints)  hold  -0.537 ns (26 endpoints)  slew 0  cap 0  fanout 2
   eco: repaired slow  setup   0.083 ns (0 endpoints)  hold   0.111 ns (0 endpoints)  slew 0  cap 0  fanout 0
   eco: repaired fast  setup   4.785 ns (0 endpoints)  hold   0.100 ns (0 endpoints)  slew 0  cap 0  fanout 0
   eco: 217 cells added, 175 resized, 0 removed, 389 nets to route again
   eco: before   slow  setup   0.077 ns (0 endpoints)  hold   0.112 ns (0 endpoints)  slew 0  cap 1  fanout 1
   eco: before   fast  setup   4.790 ns (0 endpoints)  hold   0.060 ns (0 endpoints)  slew 0  cap 0  fanout 1
   eco: 13 cells added, 0 resized, 0 removed, 69 nets to route again

The setup miss before the first round is -0.059 ns (run 13: -0.629 ns).
Every step of ``flow/eco.tcl`` ran on this database.
The sign-off's worst setup paths at slow in func (alike in capture and
mbist) lie in the detector's ACS and at a survivor macro::

   +0.0773 ns  u_core.u_detector.u_trellis.u_acs.branch_q[33]$_DFFE_PP_ -> u_core.u_detector.u_trellis.u_acs.phase_out[0]$_DFFE_PP_
   +0.1245 ns  u_core.u_detector.u_trellis.u_acs.branch_q[33]$_DFFE_PP_ -> u_core.u_detector.u_trellis.u_acs.phase_out[1]$_DFFE_PP_
   +0.1937 ns  u_core.u_detector.job3[17]$_DFF_P_ -> u_core.u_survivor1.u_macro
   +0.2075 ns  u_core.u_scheduler.state[2]$_DFF_PN0_ -> u_core.u_scheduler.rec_round[0]$_DFFE_PN0P_

Run 13's worst paths, from the detector's slot counter into the window
macros (+0.086 ns), are not among the paths that this report lists.
The repair does not touch these paths; their margins move with placement
from one synthesis to the next.

Sign-off
--------

The first recorded sign-off failed one item::

   FAIL  crossings    17 of 18 items passed, 88 s
         fail synchroniser/u_core.u_egress_fifo.rd_gray: u_core.u_ingress_fifo.wr_bin[4]: matches no crossing that an earlier entry has not taken

The top bits of the ingress FIFO's binary and Gray write pointers are equal,
and synthesis merges them. Run 13's netlist kept the flop as wr_bin[4], and
this one keeps it as wr_gray[4], which the entry's wr_gray name already
covers. The stale name was taken out of the entry, and crossings then passed
18 of 18 on the same database.

.. list-table::
   :header-rows: 1

   * - figure
     - run 13 (revision 1.2.1)
     - run 14
   * - setup, slow_1p08V_125C, worst mode
     - +0.086 ns
     - +0.077 ns (func, capture and mbist)
   * - hold, fast_1p32V_m40C, worst mode
     - +0.101 ns
     - +0.099 ns
   * - shift boundaries, setup and hold
     - +14.8 ns, +17.9 ns
     - +14.9 ns, +17.9 ns
   * - clock slew, typ_1p20V_25C
     - 60.9 ps
     - 63.8 ps
   * - insertion delay, core_clk, port_clk, spi_sck
     - 3.338, 2.634, 1.859 ns
     - 3.339, 2.541, 1.867 ns
   * - power, workload
     - 46.00 mW
     - 44.77 mW
   * - static IR drop, VDD and VSS
     - 0.353%, 0.237%
     - 0.324%, 0.221%
   * - EM, worst of the limit
     - 0.463 (Metal1)
     - 0.643 (Metal1)
   * - utilization
     - 54.91%
     - 54.97%
   * - cells at synthesis, sign-off count
     - 46,848
     - 47,405
   * - coverage, mutants
     - 99.4%, 98.0%; 28 of 30, 20 of 20
     - 99.4%, 97.8%; 28 of 30, 20 of 20
   * - bench, twelve runs together
     - 49 s
     - 40 s (the tool notes that over 40 s slows gatesim and mutants)
   * - routed signal and clock nets
     - 49,659
     - 50,070 of 50,114

The worst EM row is back on the Metal1 follow-pin at y = 1,009 um, at
(1,056, 1,009) um, at 0.643 of the limit, and the worst static drops lie
at the core_clk tree's buffers near y = 1,010 um (VDD at
clkbuf_7_18__f_core_clk_core_regs, (1,293, 1,010) um), where releases 1.1
and 1.2 had them.
Not run on this database: ``make views``, ``make reports``, the extra DRC
rules and a release run.

.. image:: pictures/run14_eco2.png

The picture is the final database (``scripts/layout_picture.tcl``, scaled
to 33%).
