Run 16: the core ring's TopMetal2 sides 5 um apart (revision 1.2.4)
=====================================================================

Run 16 is the flow of revision 1.2.4 from the floorplan, four threads, in
the main checkout at commit 2ab65cb, and its recorded sign-off at commit
f3b0e1e (no flow input changes between the two).
The RTL, the constraints and every other flow input are those of run 15
(revision 1.2.3); only ``flow/pdn.tcl`` changes.
The core ring's horizontal sides, on TopMetal2, stood 3 um apart over the
core's whole width, which breaks the kit's rule TM2.bR (5.0 um beside a line
wider than 5.0 um along a parallel run of more than 50 um) at the middle of
the south and north sides, (1609.92, 342.38) and (1609.92, 1747.96) um.
``add_pdn_ring`` now takes ``-spacings {3.0 5.0}``: TopMetal1, whose
vertical sides have no such rule, keeps 3 um, and the TopMetal2 sides stand
5 um apart.
The synthesis of the same RTL ran once at 05:58 in this checkout and was
kept, since its inputs did not change.
Times are UTC on the day of the run.

.. list-table::
   :header-rows: 1

   * - stage
     - ended
     - figures
   * - synthesis
     - 05:58
     - 47,291 cells at synthesis as the sign-off counts them, 5,781 flops
       (both as run 15)
   * - floorplan with the new ring
     - 06:07
     - TopMetal2 ring sides 5 um apart; the outer (VDD) side now lies
       3.88 um from the south I/O cells and 1.54 um from the north ones
   * - global placement with stitching, placement, clock trees
     - 06:15
     - 1,236 cells placed beside the macro pins they alone drive; eight
       chains of 722 and 723 flops, 159,944 um of chain wire (as run 15)
   * - global route
     - 06:20
     - no overflow, 3,972,751 um (run 15: 3,971,296), WNS -0.18 ns, TNS
       -0.80 ns
   * - detailed route, final report and GDS
     - 06:56
     - 0 violations
   * - first ECO round
     - 07:22
     - 184 cells added, 180 resized, 376 nets routed again, 69 far clock
       pins given a buffer
   * - second ECO round
     - 07:36
     - 3 cells added, 57 nets routed again
   * - third ECO round, seal ring and fill
     - 07:53
     - no cell changed, 54 nets routed again
   * - recorded sign-off and own checks at f3b0e1e
     - 08:28
     - SIGNOFF PASS, 29 checks; 11 of 11 own checks, ``scripts/check_tm2_wide``
       among them

Ring and TopMetal2
------------------

The TopMetal2 shapes of the floorplan, before and after the change, read
with OpenROAD (x from, y from, x to, y to, in um)::

   before  VDD RING 323.0  325.88  2896.84 340.88
           VSS RING 341.0  343.88  2878.84 358.88    3.00 um apart
           VSS RING 341.0  1731.46 2878.84 1746.46
           VDD RING 324.0  1749.46 2896.0  1764.46   3.00 um apart
   after   VDD RING 324.0  323.88  2896.0  338.88
           VSS RING 341.0  343.88  2878.84 358.88    5.00 um apart
           VSS RING 341.0  1731.46 2878.84 1746.46
           VDD RING 323.0  1751.46 2896.84 1766.46   5.00 um apart

The kit's KLayout deck, run by itself on those shapes (``run_drc.py
--table=topmetal2 --run_mode=flat``), passes both: its TM2.bR measures the
space from the layer's own wide part and finds no pair between two wide
lines. The kit's Magic rules (style drc(full)) find the gap, which is why
``scripts/check_tm2_wide`` runs them on the TopMetal2 shapes::

   before  MISS 8 Metal7 > 5.0um with runlength > 50.0um spacing to unrelated m7 < 5 (TM2.bR)
               at 341 338.88 1200 340.88 um
               at 341 343.88 1200 345.88 um
               at 341 1744.46 1200 1746.46 um
               at 341 1749.46 1200 1751.46 um
           check_tm2_wide: FAILED, 8 marker boxes of 1 rules in TopMetal2
   after   check_tm2_wide: passed, no violation of the kit's TopMetal2 rules (Magic, drc(full)), TM2.bR among them

On the sealed GDS of eco3 (``build/signoff_checks/tm2_wide.log``)::

   check_tm2_wide: top cell horsefly_rx, shapes 134/0 3098, 134/2 1887, 134/22 22294, 9/0 72, 41/0 64
   check_tm2_wide: passed, no violation of the kit's TopMetal2 rules (Magic, drc(full)), TM2.bR among them

The pad straps that pdngen draws from the I/O cells of the south side
still stop 2 um short of the ring (now at y = 321.88 um), as they did at
3 um. On the north side the 81 straps that stopped at y = 1766.46 um are
gone: the ring's outer side now ends at 1766.46 um, 1.54 um from the I/O
cells, and pdngen draws none there (669 TopMetal2 shapes in the grid before,
588 after). None of them joined the ring before either, so the ring takes
its supply from the pad ring on the east and west sides, as before
(``doc/integration.rst``, Power grid).

Routing and ECO rounds
----------------------

Detailed routing went through 15,323, 4,907, 4,541, 336, 79, 58, 53, 53,
29, 29, 14, 13, 13, 1, 1, 1 and 0 violations, then 234, 51, 38, 7, 7 and 0
in the antenna repair.

::

   eco: before   slow  setup  -0.090 ns (1 endpoints)  hold  -1.169 ns (22 endpoints)  slew 33  cap 3  fanout 8
   eco: before   fast  setup   4.610 ns (0 endpoints)  hold  -0.551 ns (31 endpoints)  slew 0  cap 0  fanout 8
   eco: repaired slow  setup   0.133 ns (0 endpoints)  hold   0.356 ns (0 endpoints)  slew 0  cap 0  fanout 0
   eco: 184 cells added, 180 resized, 0 removed, 376 nets to route again
   eco: before   slow  setup   0.016 ns (0 endpoints)  hold   0.360 ns (0 endpoints)  slew 0  cap 1  fanout 0
   eco: repaired slow  setup   0.016 ns (0 endpoints)  hold   0.360 ns (0 endpoints)  slew 0  cap 0  fanout 0
   eco: 3 cells added, 0 resized, 0 removed, 57 nets to route again
   eco: before   slow  setup   0.016 ns (0 endpoints)  hold   0.359 ns (0 endpoints)  slew 0  cap 0  fanout 0
   eco: 0 cells added, 0 resized, 0 removed, 54 nets to route again

The worst setup path at slow, alike in func, capture and mbist, is the one
that failed after run 15's second round, u_core.u_scheduler.state[2] to
u_core.u_prefilter.sample[26], at +0.0157 ns.
The rounds repair setup with a margin of 0, so they leave a path that meets
timing as it is; run 15's third round had rebuilt the buffers of that tree
and left it 0.095 ns clear, while here no round had a miss to repair on it.

Sign-off
--------

.. list-table::
   :header-rows: 1

   * - figure
     - run 15 (revision 1.2.3)
     - run 16
   * - setup, slow_1p08V_125C, worst mode
     - +0.088 ns
     - +0.016 ns (func, capture and mbist)
   * - hold, fast_1p32V_m40C, worst mode
     - +0.100 ns
     - +0.101 ns
   * - shift boundaries, setup and hold
     - +15.5 ns, +17.8 ns
     - +15.5 ns, +17.8 ns
   * - clock slew, typ_1p20V_25C
     - 56.2 ps
     - 63.1 ps
   * - insertion delay, core_clk, port_clk, spi_sck
     - 3.408, 2.584, 1.867 ns
     - 3.411, 2.582, 1.868 ns
   * - power, workload
     - 46.10 mW
     - 46.10 mW
   * - static IR drop, VDD and VSS
     - 0.338%, 0.237%
     - 0.338%, 0.237%
   * - EM, worst of the limit
     - 0.496 (Metal1)
     - 0.495 (Metal1)
   * - utilization
     - 54.98%
     - 54.98%
   * - cells at synthesis, sign-off count
     - 47,291
     - 47,291
   * - coverage, mutants
     - 99.4%, 97.8%; 28 of 30, 20 of 20
     - 99.4%, 97.8%; 28 of 30, 20 of 20
   * - bench, twelve runs together
     - 48 s
     - 38 s
   * - routed signal and clock nets
     - 49,950 of 49,994
     - 49,947 of 49,991
   * - DRC (591 rules and density), LVS
     - pass, pass
     - pass, pass
   * - TopMetal2 under the kit's Magic rules
     - not run (the ring's sides were 3 um apart)
     - pass

The worst EM row is on the Metal1 follow-pin at (1,650, 1,009) um, and the
worst static drops lie at the core_clk tree (VDD at
clkbuf_7_22__f_core_clk_core_regs, (1,398, 1,009) um), as in run 15.
``make reports`` on this database: 0 failing endpoints over the 12 mode and
corner runs, every run within 10 ps of the sign-off; spi_miso setup +50.2 ns
and hold +2.11 ns, spi_mosi hold +0.161 ns.
Not run on this database: ``make views``, the extra DRC rules and a release
run.

.. image:: pictures/run16_eco3.png

The picture is the final database (``scripts/layout_picture.tcl``, scaled
to 33%).
