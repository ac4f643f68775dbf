Run 13: the board-port repair (revision 1.2.1)
==============================================

Run 13 is the flow of revision 1.2.1 from synthesis, four threads, in a
checkout of its own with the files of commit 875ca05 (the repaired RTL of
ad750ce, the wrappers' kept BIST registers and ``flow/macro_pin_cells.tcl``;
``runs/run12.rst`` gives the cause).
The first synthesis at 18:39 stopped in global placement on FLW-0728,
because the spi_sck flops now sit in the band of chain 2, and the run
started again at 18:47 with the table of ``constraints/ports.sdc`` changed
to match.
The flow stopped once more after the clock trees, when a stray kill took
its make, and went on from global routing at 19:07 with nothing redone.
The first recorded sign-off (20:26 to 20:49) failed only the clocks check
on one pin; the ECO step of commit 33000c8 answers it, and the two ECO
rounds, the GDS and the recorded sign-off ran again at that commit.

.. list-table::
   :header-rows: 1

   * - stage
     - ended
     - figures
   * - synthesis, floorplan
     - 18:48
     - 46,848 cells at synthesis as the sign-off counts them (1.2: 46,530)
   * - global placement with stitching, placement, clock trees
     - 18:55
     - 1,247 cells placed beside the macro pins they alone drive; eight
       chains of 721 to 723 flops, 5,777 in all, 164,094 um of chain wire
   * - global route
     - 19:13
     - no overflow, 3,972,996 um, WNS -0.16 ns, TNS -0.52 ns
   * - detailed route
     - 19:42
     - 0 violations
   * - first ECO round (second pass)
     - 21:16
     - 271 cells added, 176 resized, 463 nets routed again
   * - second ECO round, seal ring and fill
     - 21:40
     - 22 cells added, 71 nets routed again
   * - sign-off and own checks
     - 22:05
     - SIGNOFF PASS, 28 checks (the lock compared in the main checkout:
       LOCK PASS); 10 of 10 own checks

Placement and routing
---------------------

No signal net of a window, context or survivor macro has its driver beyond
the macro's pin edge on the placed database, against 54 of u_window1 in
run 12.
Detailed routing went through 14,206, 4,343, 4,179, 308, 57, 30, 29, 29,
14, 14, 8, 7, 7 and 0 violations, then 176, 21, 15 and 0 in the antenna
repair, as run 11 did (14,435, 4,650, 4,344, 259, 48 and on to 0).
The global route is 3.0% longer than run 12's (3,893,572 um), because each
of the eight wrappers now takes the BIST controller's nets to its own
registers, and its setup figures lie between run 11's and run 12's.

The stitching log::

   [INFO FLW-0740] 1247 cells placed beside the macro pins they alone drive
   [INFO FLW-0723] scan chain 0: 721 flops (core_clk), 22902 um
   [INFO FLW-0723] scan chain 1: 722 flops (core_clk), 18187 um
   [INFO FLW-0723] scan chain 2: 722 flops (spi_sck, core_clk), 18773 um
   [INFO FLW-0723] scan chain 3: 722 flops (core_clk), 18720 um
   [INFO FLW-0723] scan chain 4: 722 flops (core_clk), 18222 um
   [INFO FLW-0723] scan chain 5: 722 flops (core_clk), 21643 um
   [INFO FLW-0723] scan chain 6: 723 flops (port_clk), 18807 um
   [INFO FLW-0723] scan chain 7: 723 flops (port_clk, core_clk), 26841 um
   [INFO FLW-0725] scan chains: 5777 flops, bound 730, 164094 um from pad to pad
   [INFO FLW-0726] scan chain 2: scan_lockup_2 after u_core.u_spi_target.bit_count\[3\]$_DFFE_PN0P_
   [INFO FLW-0726] scan chain 7: scan_lockup_7 after u_core.u_reset_ctrl.pp_run$_DFF_PN0_

The 113 flops more than release 1.2 are the 98 BIST registers that the
wrappers now keep apart (112 against 14 in the synthesized netlists) and 15
of the prefilter's read and clear state and the BIST start rule.

ECO rounds
----------

::

   eco: before   slow  setup  -0.629 ns (12 endpoints)  hold  -1.195 ns (18 endpoints)  slew 16  cap 3  fanout 4
   eco: before   fast  setup   4.633 ns (0 endpoints)  hold  -0.560 ns (31 endpoints)  slew 0  cap 0  fanout 4
   eco: scan_lockup_7/GATE_N was 721 um from clkbuf_5_15_0_port_clk_core
   eco: 50 clock pins given a buffer beside them
   eco: repaired slow  setup   0.093 ns (0 endpoints)  hold   0.230 ns (0 endpoints)  slew 0  cap 0  fanout 0
   eco: repaired fast  setup   4.633 ns (0 endpoints)  hold   0.100 ns (0 endpoints)  slew 0  cap 0  fanout 0
   eco: 271 cells added, 176 resized, 0 removed, 463 nets to route again
   eco: before   slow  setup   0.084 ns (0 endpoints)  hold   0.249 ns (0 endpoints)  slew 0  cap 0  fanout 1
   eco: repaired fast  setup   4.630 ns (0 endpoints)  hold   0.101 ns (0 endpoints)  slew 0  cap 0  fanout 0
   eco: 22 cells added, 0 resized, 0 removed, 71 nets to route again

The setup miss before the first round (-0.629 ns against run 11's
-0.020 ns) is repaired by the round, and the margin after it (+0.09 ns
at slow) is below release 1.2's +0.213 ns.
The sign-off's worst setup paths at slow in func (and alike in capture)
run from the detector's slot counter through the tracker's window request
and the prefilter's arbitration into the window macros' pins::

   +0.0859 ns  u_core.u_detector.cycle[0]$_DFF_PN0_ -> u_core.u_window0.u_macro
   +0.1393 ns  u_core.u_detector.cycle[0]$_DFF_PN0_ -> u_core.u_window2.u_macro
   +0.2514 ns  u_core.u_detector.u_dqpsk.op_a[2]$_DFF_PN0_ -> u_core.u_detector.shared_product[18]$_DFF_P_

The new arbitration (a read that waits also for a tracker access on
another macro, and the clear) lies on the first two.

Sign-off
--------

.. list-table::
   :header-rows: 1

   * - figure
     - release 1.2 (run 11)
     - run 13
   * - setup, slow_1p08V_125C, worst mode
     - +0.213 ns
     - +0.086 ns (func and capture)
   * - hold, fast_1p32V_m40C, worst mode
     - +0.100 ns
     - +0.101 ns
   * - shift boundaries, setup and hold
     - +15.3 ns, +18.0 ns
     - +14.8 ns, +17.9 ns
   * - clock slew, typ_1p20V_25C
     - 55.8 ps
     - 60.9 ps
   * - insertion delay, core_clk, port_clk, spi_sck
     - 3.287, 2.556, 1.875 ns
     - 3.338, 2.634, 1.859 ns
   * - power, workload
     - 43.42 mW
     - 46.00 mW
   * - static IR drop, VDD and VSS
     - 0.361%, 0.231%
     - 0.353%, 0.237%
   * - EM, worst of the limit
     - 0.747 (Metal1)
     - 0.463 (Metal1)
   * - utilization
     - 54.51%
     - 54.91%
   * - cells at synthesis, sign-off count
     - 46,530
     - 46,848
   * - coverage, mutants
     - 99.5%, 98.2%; 28 of 30, 20 of 20
     - 99.4%, 98.0%; 28 of 30, 20 of 20
   * - bench, twelve runs together
     - 31.5 s
     - 49 s (the tool notes that over 40 s slows gatesim and mutants)

The worst EM row no longer sits on the middle follow-pin at y = 1,009.26
um: it is a Metal1 follow-pin segment at y = 1,228.5 um, x 2,859 to 2,878
um, near the core's east edge, at 0.463 of the limit; what draws its
current there was not read. The worst static drops still lie at the core_clk tree's
buffers near y = 1,010 um (clkbuf_6_33_0_core_clk_core_regs at
(1,684, 1,010) um for VDD).
Not run on this database: ``make views``, ``make reports``, the extra DRC
rules and a release run.

The first sign-off of run 13, on the ECO rounds before commit 33000c8,
failed one item set::

   FAIL  clocks       40 of 44 items passed, 528 s
         fail slew/func/typ_1p20V_25C: 165.16 ps (at most 150), scan_lockup_7/GATE_N; 1 of 5779 pins over

The clock tree builder had hung the lockup latch on the branch net
clknet_5_15_0_port_clk_core, driven from (605, 726) um, while the latch sits
at (994, 1062) um beside the flop it follows.
The ECO step that gives far register clock pins a buffer beside them looked
at flops' CLK pins alone, and now takes sg13g2_dll* GATE_N pins too.
Every other check and figure of that sign-off passed.

.. image:: pictures/run13_eco2.png

The picture is the final database (``scripts/layout_picture.tcl``, scaled
to 33%).
