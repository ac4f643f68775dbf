Run 09: revision 1.1 on the 1.0 floorplan
=========================================

Run 09 is the first run of revision 1.1 (RTL 5f0111d, the carrier phase
acquisition added to the loop-update stage), started with ``make grt`` and
continued by ``make signoff RECORD=1`` in the same checkout.
Floorplan, grid, clock-tree and routing scripts are those of 1.0's final
run 08, unchanged, on the 1.0 outline (core 2.50 x 1.368 mm, die
3.22 x 2.088 mm).

Synthesis and placement
-----------------------

The flow's synthesis has 46,558 cells, 10,191 of them buffers (1.0: 41,039
and 8,909), so the revision adds 4,237 cells without buffers.

.. list-table::
   :header-rows: 1

   * - stage
     - design area (um2)
     - utilization
     - setup WNS (ns)
     - note
   * - global placement
     - 1,775,264
     - 52%
     - -0.159 (timing-driven estimate)
     -
   * - clock trees and repair
     - 1,840,156
     - 54%
     - +0.075
     - 373 hold buffers
   * - global route and repair
     - 1,851,488
     - 54.1%
     - -0.07 (TNS -0.15)
     - no overflow

Global route
------------

Global routing has no overflow on any layer, with Metal2 at 23.9% and
Metal3 at 29.7% of their resources and TopMetal1 at 1.9%::

   Metal2          318003         76071           23.92%             0 /  0 /  0
   Metal3          587735        174499           29.69%             0 /  0 /  0
   Metal4          773873         41372            5.35%             0 /  0 /  0
   Metal5         1103018        115670           10.49%             0 /  0 /  0
   TopMetal1         158358          3060            1.93%             0 /  0 /  0

The worst setup path at global route ends at the add-compare-select unit's
phase register (``u_acs.phase_out[0]``), as in 1.0, and reads -0.07 ns,
against -0.321 ns for run 08 at the same stage, which signed off at
+0.206 ns.
Detailed routing was therefore started without changes.

.. image:: pictures/run09_grt.png

The picture is the global-routed database (``scripts/layout_picture.tcl``,
scaled to 33%).

Detailed routing and ECO
------------------------

Detailed routing converged in 2,088 s on four threads, with violations of
14,081, 4,739, 4,476, 274, 45, 35, 33, 33, 19, 19, 11, 11, 1, 1, 1, 1 and 0
after passes 0 to 16, and the antenna repair's reroutes ended at 0 as well.
The two ECO rounds of 1.0 (``flow/eco.tcl``) then ran unchanged::

   eco: before   slow  setup  -0.181 ns (3 endpoints)  hold  -1.166 ns (17 endpoints)  slew 5  cap 3  fanout 1
   eco: before   fast  setup   4.643 ns (0 endpoints)  hold  -0.545 ns (38 endpoints)  slew 0  cap 0  fanout 1
   eco: repaired slow  setup   0.325 ns (0 endpoints)  hold   0.202 ns (0 endpoints)  slew 0  cap 0  fanout 0
   eco: 225 cells added, 1 resized, 0 removed, 257 nets to route again
   (second round)
   eco: before   slow  setup   0.363 ns (0 endpoints)  hold   0.204 ns (0 endpoints)  slew 0  cap 0  fanout 0
   eco: 3 cells added, 0 resized, 0 removed, 54 nets to route again

Sign-off
--------

The whole recorded ``signoff run`` of the second round's sealed and filled
GDS failed two checks of 29, and one own check of eight::

   FAIL  slack        76 of 78 items passed, 139 s
           fail recovery/shift/slow_1p08V_125C: -0.23081 ns (at least 0), rst_n to u_core.u_detector.u_tracker.prod_kind[1]$_DFF_PN0_/RESET_B; 32 of 971 endpoints miss, by 4.435 ns in all
   FAIL  clocks       40 of 44 items passed, 268 s
           fail slew/func/typ_1p20V_25C: 192.98 ps (at most 150), u_core.u_detector.u_tracker.word_a[48]$_DFFE_PP_/CLK; 3 of 5664 pins over
   SIGNOFF FAIL horsefly_rx (not signed off): 27 passed; failed: slack, clocks; not applicable: frozen, rebuilt, levels, faults, record
   signoff: utilization FAILED, see /work/main/build/signoff_checks/utilization.log

- In the shift and capture modes rst_n resets every register through the
  bypass, bounded by one core_clk period.
  The path reaches 7.99 ns against 7.76 required, and 3.43 ns of it lies
  in three sg13g2_buf_1 of the reset tree with 1.4 to 1.8 ns output slew.
  The functional SDC, the only one that the flow and the ECO read, times
  the synchronized reset instead, which meets the period, so nothing
  repaired those buffers.
- Register word_a[48] of the tracker hangs on a level-7 tree net whose
  buffer stands 370 um away, which gives 193 ps of clock slew at typical.
- The new outline check of ``scripts/check_utilization`` compared the core
  with the nominal 2,500 x 1,368 um, while the rows snap the core to
  2,499.84 x 1,364.58 um. The check now allows one row height and one site.

The functional setup slack is +0.363 ns at slow_1p08V_125C (1.0: +0.206
ns), hold +0.100 ns at fast_1p32V_m40C, power 43.76 mW (1.0: 41.77 mW),
static IR drop 0.377%, and 54.39% of the core is cells and macros.
The run's placement had also ended scan chain 1 on a synchronizer's first
stage, whose second stage synthesis had named after the cell's output q;
the sign-off's crossings check passed on the routed database, and
``flow/scan_stitch.tcl`` now recognises that name, so run 10 starts again
from a clean checkout.
``flow/eco.tcl`` gained two steps for the misses above, which run 10 uses.

.. image:: pictures/run09_eco2.png

The picture is the second ECO round's database (``scripts/layout_picture.tcl``,
scaled to 33%).
