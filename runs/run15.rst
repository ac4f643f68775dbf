Run 15: SPI frame cut by rst_n (revision 1.2.3)
================================================

Run 15 is the flow of revision 1.2.3 from synthesis, four threads, in a
checkout of its own at commit a3f34d2, whose RTL repairs the SPI target
(``rtl/spi_target.v``, commit 5e33b3e).
When rst_n rose while spi_csn was low, the shift logic left reset at once
and took the rest of the host's frame as a new one, so a write frame cut
after its fifth edge wrote 0x0002 to CTRL, and one cut over its eleventh
edge read ID and drove spi_miso inside the write.
A new flop, frame_clocked, is set by the first rising spi_sck edge of a
frame and cleared only while spi_csn is high, and the shift logic holds
while it is set and the bit count is 0.
The flow, two ECO rounds and the sealed GDS ran without a stop, but the
sign-off of the second round's database failed setup (below). A third ECO
round was added to the Makefile at commit a40e521, and the recorded
sign-off ran on its database at that commit.
Times are UTC on the day of the run.

.. list-table::
   :header-rows: 1

   * - stage
     - ended
     - figures
   * - synthesis, floorplan
     - 03:50
     - 47,291 cells at synthesis as the sign-off counts them (run 14:
       47,405), 5,781 flops (run 14: 5,759)
   * - global placement with stitching, placement, clock trees
     - 03:58
     - 1,236 cells placed beside the macro pins they alone drive; eight
       chains of 722 and 723 flops, 159,944 um of chain wire
   * - global route
     - 04:04
     - no overflow, 3,971,296 um, WNS -0.177 ns, TNS -0.797 ns
   * - detailed route
     - 04:36
     - 0 violations
   * - first ECO round
     - 05:11
     - 186 cells added, 180 resized, 377 nets routed again, 69 far clock
       pins given a buffer
   * - second ECO round, seal ring and fill
     - 05:38
     - 4 cells added, 1 resized, 60 nets routed again
   * - sign-off of the second round
     - 06:10
     - slack failed (setup -0.460 ns at slow), every other check passed;
       9 of 10 own checks
   * - third ECO round, seal ring and fill
     - 06:21
     - 1 cell added, 1 removed, 56 nets routed again
   * - recorded sign-off and own checks at a40e521
     - 06:57
     - SIGNOFF PASS, 28 checks (the lock compared in the main checkout:
       LOCK PASS); 10 of 10 own checks

Synthesis and scan
------------------

The SPI target adds one flop. This synthesis also keeps the correlator's
21 split_next flops, which are constant zero at LANES 4 and which run 14's
synthesis dropped, as run 13's kept them. It merges each ingress FIFO's
Gray top bit into the binary pointer's (rd_bin[4], wr_bin[4]), where run 14
kept wr_gray[4] and rd_gray[4], so the crossing list names both (commit
2861915).
The stitching log::

   [INFO FLW-0740] 1236 cells placed beside the macro pins they alone drive
   [INFO FLW-0723] scan chain 0: 722 flops (core_clk), 18730 um
   [INFO FLW-0723] scan chain 1: 723 flops (core_clk), 22710 um
   [INFO FLW-0723] scan chain 2: 722 flops (spi_sck, core_clk), 17721 um
   [INFO FLW-0723] scan chain 3: 723 flops (core_clk), 18277 um
   [INFO FLW-0723] scan chain 4: 722 flops (core_clk), 17815 um
   [INFO FLW-0723] scan chain 5: 723 flops (core_clk), 21147 um
   [INFO FLW-0723] scan chain 6: 723 flops (port_clk), 19156 um
   [INFO FLW-0723] scan chain 7: 723 flops (port_clk, core_clk), 24388 um
   [INFO FLW-0725] scan chains: 5781 flops, bound 730, 159944 um from pad to pad

Walking each chain back from its lockup latch in the final netlist gives 59
spi_sck flops ahead of scan_lockup_2 and 273 port_clk flops ahead of
scan_lockup_7.

Routing and ECO rounds
----------------------

Detailed routing went through 15,217, 4,879, 4,429, 320, 64, 53, 44, 44,
24, 24, 10, 9, 9, 1, 1, 1 and 0 violations, then 270, 43, 33, 9, 8 and 0
in the antenna repair.

::

   eco: before   slow  setup  -0.149 ns (2 endpoints)  hold  -1.170 ns (22 endpoints)  slew 33  cap 3  fanout 9
   eco: before   fast  setup   4.614 ns (0 endpoints)  hold  -0.551 ns (31 endpoints)  slew 0  cap 0  fanout 9
   eco: repaired slow  setup   0.022 ns (0 endpoints)  hold   0.361 ns (0 endpoints)  slew 0  cap 0  fanout 0
   eco: 186 cells added, 180 resized, 0 removed, 377 nets to route again
   eco: before   slow  setup   0.090 ns (0 endpoints)  hold   0.360 ns (0 endpoints)  slew 0  cap 0  fanout 1
   eco: before   fast  setup   4.617 ns (0 endpoints)  hold   0.075 ns (0 endpoints)  slew 0  cap 0  fanout 1
   eco: repaired slow  setup   0.090 ns (0 endpoints)  hold   0.363 ns (0 endpoints)  slew 0  cap 0  fanout 0
   eco: 4 cells added, 1 resized, 0 removed, 60 nets to route again
   eco: before   slow  setup  -0.460 ns (25 endpoints)  hold   0.363 ns (0 endpoints)  slew 0  cap 0  fanout 1
   eco: repaired slow  setup   0.089 ns (0 endpoints)  hold   0.363 ns (0 endpoints)  slew 0  cap 0  fanout 0
   eco: 1 cells added, 0 resized, 1 removed, 56 nets to route again

The sign-off of the second round's database failed one check::

   FAIL  slack        75 of 78 items passed, 288 s
         fail setup/func/slow_1p08V_125C: -0.45972 ns (at least 0), u_core.u_scheduler.state[2]$_DFF_PN0_/Q to u_core.u_prefilter.sample[26]$_DFFE_PP_/D; 25 of 12900 endpoints miss, by 4.94 ns in all

The same path failed in capture and mbist. The scheduler's state[2] reaches
the prefilter's sample register across the memory strip through a tree of
fanout buffers. The second round's repair_design split an output of that
tree over the fanout limit with a new sg13g2_buf_1 (fanout22282), whose net
the round estimated from placement. Routed, it drove 165 fF at 1.04 ns slew
and took 1.08 ns, and the round's own estimate had read +0.090 ns.
The first round had placed an sg13g2_buf_1 (fanout22172) on the same tree,
and its database met setup by +0.090 ns in the second round's reading.
The third round read the second round's sign-off parasitics, removed
fanout22172, so that fanout22282 takes its input from the tree's first
buffer, and put a new sg13g2_buf_1 (fanout22286) behind fanout22282. The sign-off then passed, with
these paths 0.095 ns clear.
Each round still sizes new buffers on estimated wires, so a round can leave
a miss that only the next sign-off shows. The Makefile now runs three rounds
and the sign-off reads eco3.

The worst setup paths at slow in func (alike in capture and mbist)::

   +0.0877 ns  u_core.u_detector.u_acquisition.g_unit[1].load$_DFF_PN0_ -> u_core.u_detector.u_acquisition.g_unit[1].x[13]$_DFF_P_
   +0.0950 ns  u_core.u_scheduler.state[2]$_DFF_PN0_ -> u_core.u_prefilter.sample[26]$_DFFE_PP_
   +0.0955 ns  u_core.u_scheduler.state[2]$_DFF_PN0_ -> u_core.u_prefilter.sample[37]$_DFFE_PP_
   +0.1001 ns  u_core.u_scheduler.state[2]$_DFF_PN0_ -> u_core.u_prefilter.sample[27]$_DFFE_PP_
   +0.1405 ns  u_core.u_detector.job3[16]$_DFF_P_ -> u_core.u_survivor1.u_macro

None of these paths passes through the SPI target.

Sign-off
--------

.. list-table::
   :header-rows: 1

   * - figure
     - run 14 (revision 1.2.2)
     - run 15
   * - setup, slow_1p08V_125C, worst mode
     - +0.077 ns
     - +0.088 ns (func, capture and mbist)
   * - hold, fast_1p32V_m40C, worst mode
     - +0.099 ns
     - +0.100 ns
   * - shift boundaries, setup and hold
     - +14.9 ns, +17.9 ns
     - +15.5 ns, +17.8 ns
   * - clock slew, typ_1p20V_25C
     - 63.8 ps
     - 56.2 ps
   * - insertion delay, core_clk, port_clk, spi_sck
     - 3.339, 2.541, 1.867 ns
     - 3.408, 2.584, 1.867 ns
   * - power, workload
     - 44.77 mW
     - 46.10 mW
   * - static IR drop, VDD and VSS
     - 0.324%, 0.221%
     - 0.338%, 0.237%
   * - EM, worst of the limit
     - 0.643 (Metal1)
     - 0.496 (Metal1)
   * - utilization
     - 54.97%
     - 54.98%
   * - cells at synthesis, sign-off count
     - 47,405
     - 47,291
   * - coverage, mutants
     - 99.4%, 97.8%; 28 of 30, 20 of 20
     - 99.4%, 97.8%; 28 of 30, 20 of 20
   * - bench, twelve runs together
     - 40 s
     - 48 s (the tool notes that over 40 s slows gatesim and mutants)
   * - routed signal and clock nets
     - 50,070 of 50,114
     - 49,950 of 49,994
   * - LVS, instances compared
     - 158,121
     - 158,277

The power difference was not analysed. The worst EM row is on the Metal1
follow-pin at (1,650, 1,009) um, and the worst static drops lie at the
core_clk tree near y = 1,010 um (VDD at clkbuf_7_22__f_core_clk_core_regs,
(1,398, 1,009) um).
The mutant draw is that of run 14, with the same two survivors.
Not run on this database: ``make views``, the extra DRC rules and a release
run.

.. image:: pictures/run15_eco3.png

The picture is the final database (``scripts/layout_picture.tcl``, scaled
to 33%).
