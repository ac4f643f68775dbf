Run 10: revision 1.1 from a clean checkout
==========================================

Run 10 is ``make signoff RECORD=1`` from a fresh clone of commit b1c277d
with an empty ``build/``, started at 02:00: the RTL of 5f0111d, the scan
stitching that keeps every synchronizer's first stage ahead of its second
stage, and otherwise run 09's flow.
Its first ECO round ran with 1.0's ECO script and was stopped, and the two
ECO rounds were then run again from the same routed database with the two
steps that run 09's sign-off asked for (commit 38c816b, pulled into the same
checkout at 03:11), followed by the seal ring, fill and the whole recorded
sign-off run.
The utilization check that allows the core one row short of the outline
(commit 2140809) was pulled into the checkout while the first round ran,
before the own checks; it is no input of any flow stage.

.. list-table::
   :header-rows: 1

   * - stage
     - ended
     - figures
   * - synthesis, floorplan
     - 02:01
     - 46,558 cells, 10,191 of them buffers
   * - placement, clock trees
     - 02:07
     -
   * - global route
     - 02:13
     - no overflow, WNS -0.18 ns, TNS -0.94 ns, 1,852,205 um2 (54.2%)
   * - detailed route
     - 02:45
     - 0 violations after 15 passes and the antenna repair
   * - first ECO round (as run 10 ran it again)
     - 03:37
     - 290 cells added, 161 resized, 475 nets routed again, 0 violations
   * - second ECO round, seal ring and fill
     - 04:00
     - 11 cells added, 64 nets routed again, 0 violations
   * - sign-off and own checks
     - 04:23
     - SIGNOFF PASS, 29 checks pass, 8 of 8 own checks pass

Detailed routing went through 14,169, 4,426, 4,359, 248, 34, 27, 26, 26,
20, 16, 9, 9, 1, 1, 1 and 0 violations, against run 09's 14,081, 4,739,
4,476, 274 and so on, so the changed scan order made no difference there.

ECO rounds
----------

The first round on the routed database, against its sign-off parasitics::

   eco: before   slow  setup   0.307 ns (0 endpoints)  hold  -1.196 ns (17 endpoints)  slew 13  cap 3  fanout 4
   eco: before   fast  setup   4.581 ns (0 endpoints)  hold  -0.557 ns (38 endpoints)  slew 0  cap 1  fanout 4
   eco: 43 clock pins given a buffer beside them
   eco: 160 buffers in the reset tree, 159 made sg13g2_buf_8
   eco: repaired slow  setup   0.307 ns (0 endpoints)  hold   0.226 ns (0 endpoints)  slew 0  cap 0  fanout 0
   eco: repaired fast  setup   4.581 ns (0 endpoints)  hold   0.100 ns (0 endpoints)  slew 0  cap 0  fanout 0
   eco: 290 cells added, 161 resized, 0 removed, 475 nets to route again
   eco: 0 routing violations

Of the 43 register clock pins more than 200 um from their tree buffer, 30
belong to the trellis's old-metric banks behind their own clock gates, and
the farthest lies 488 um away.
A sign-off run of the slack and clock checks alone on this round's database
passed both (setup +0.264 ns, hold +0.069 ns), so the recovery from rst_n in
the test modes and the clock slew were mended.
The second round found hold at the fast corner below its 0.1 ns margin::

   eco: before   slow  setup   0.264 ns (0 endpoints)  hold   0.233 ns (0 endpoints)  slew 0  cap 0  fanout 1
   eco: before   fast  setup   4.631 ns (0 endpoints)  hold   0.069 ns (0 endpoints)  slew 0  cap 0  fanout 1
   eco: repaired fast  setup   4.631 ns (0 endpoints)  hold   0.101 ns (0 endpoints)  slew 0  cap 0  fanout 0
   eco: 11 cells added, 0 resized, 0 removed, 64 nets to route again
   eco: 0 routing violations

Sign-off
--------

The whole recorded ``signoff run`` (``scripts/signoff_checks`` with
``-j 8 --record``) ran from 04:00 to 04:22 and passed every check, and all
eight own checks passed after it::

   PASS  slack        78 of 78 items passed, 164 s
   PASS  clocks       44 of 44 items passed, 392 s
   PASS  gatesim      24 of 24 items passed, 872 s
   PASS  ir           2 of 2 items passed, 973 s
   PASS  mutants      2 of 2 items passed, 1160 s
   PASS  lvs          25 of 25 items passed, 1222 s
   PASS  drc          3 of 3 items passed, 1233 s
   SIGNOFF PASS horsefly_rx: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
   signoff: 8 passed, 0 failed

.. list-table::
   :header-rows: 1

   * - figure
     - run 10
     - release 1.0
   * - setup slack, slow_1p08V_125C, worst of the four modes
     - +0.263 ns (func), from u_detector.job3[16] to u_traceback.sbw_byte[1]; then the add-compare-select's metric_q[15] to phase_out[1] at +0.304 ns
     - +0.206 ns
   * - hold slack, fast_1p32V_m40C
     - +0.101 ns (shift), u_prefilter.win_din[64] to u_window1.dout[1] at +0.101 ns in func
     - +0.094 ns
   * - clock slew at typ_1p20V_25C
     - 69.4 ps
     - 111.5 ps
   * - insertion delay core_clk, port_clk, spi_sck
     - 3.255, 2.521, 1.852 ns
     - 3.234, 2.578, 1.878 ns
   * - power (workload, typ)
     - 44.23 mW
     - 41.77 mW
   * - static IR drop VDD, VSS
     - 0.379%, 0.253%
     - 0.305%, 0.220%
   * - EM, worst of the limit at 1.25 x current
     - 0.829 (Metal1)
     - 0.450 (Metal1)
   * - cells and macros over the core
     - 54.56% (801,081 um2 of cells), +2.56 points from 52%
     - 52.38%
   * - scan chains
     - 768, 769 (five), 993, 58 flops
     - 701 (five), 702, 993, 58
   * - bench time in the sign-off run
     - 47 s (the tool's note: over 40 s makes gatesim and mutants slow)
     - 33.0 s
   * - coverage, mutants
     - 99.5% and 98.2%, 28 of 30 and 20 of 20
     - 99.4% and 98.0%, 27 of 30 and 20 of 20

The acquisition's own paths are not among the worst: the slowest setup
paths are those of 1.0 (the traceback's output byte and the
add-compare-select), which the revision left alone.
The worst EM row is a 0.44 um Metal1 follow-pin segment at (1339.9, 1009.3),
in the middle band where the acquisition sits, at 0.829 of the limit.
The bench took 47 s in this run against 19 to 33 s in earlier ones on a
quieter machine, so it stands near the 40 s that the tool advises.
Not run here: the kit's extra DRC rules (``make drc-extra``), ``make views``
and ``make reports``, which belong to the release run.
``runs/signoff.csv`` is this run's record.

The bonding table written by ``make bonding-table`` from this database
equals the committed ``doc/bonding_table.csv`` and ``.rst`` (no difference
in the checkout), 64 pads in 1.0's order.

.. image:: pictures/run10_eco2.png

The picture is the second ECO round's database (``scripts/layout_picture.tcl``,
scaled to 33%).
