Run 07: window pins facing the prefilter
========================================

Run 07 repeats run 06 on the frozen RTL (commit 86bc4a6) and the frozen
outline (core 2.50 x 1.368 mm, die 3.22 x 2.088 mm), with the window strip
turned to R0 so that its pins face south.

Placement and trees
-------------------

The prefilter again sits beside the ingress FIFO, all 780 of its named
cells below the window strip, and 376 of the tracker's 940 registers with it.
The nets with pins on both sides of the strip, counted on the database after
the tree, fell to the level of run 05, which routed:

.. list-table::
   :header-rows: 1

   * - run
     - window pins
     - nets across the window strip
   * - 05
     - north
     - 274
   * - 06
     - north
     - 531
   * - 07
     - south
     - 216

The floorplan check passes on the placed database (utilization 50.2% before
the tree, 5,265 scan flops in eight chains).
Setup after the tree was +0.013 ns (u_acs.metric_out), and hold was repaired
with 504 buffers.
The insertion-delay check at the tree (placement parasitics) reads::

   ok    core_clk insertion delay 3.493 ns (earliest sink 0.840 ns)
   ok    port_clk insertion delay 2.862 ns (earliest sink 0.741 ns)
   ok    spi_sck insertion delay 2.256 ns (earliest sink 0.745 ns)

Global routing found no overflow, and TopMetal1, which carries the
crossings, fell from 7.16% to 3.00% of its resources::

   Metal2          318003         72647           22.84%             0 /  0 /  0
   Metal3          587735        167914           28.57%             0 /  0 /  0
   TopMetal1       158358          4753            3.00%             0 /  0 /  0
   Total          2940987        385403           13.10%             0 /  0 /  0

Repair at global route ended at -0.321 ns on the global-route estimate (two
endpoints, u_acs.phase_out).

.. image:: pictures/run07_grt.png

Detailed routing
----------------

.. list-table::
   :header-rows: 1

   * - pass
     - 0
     - 1
     - 2
     - 3
     - 4
     - 5
   * - violations
     - 13,304
     - 4,182
     - 4,051
     - 345
     - 83
     - 67

Of the 67 markers after pass 5, about 40 lie in one spot over u_window1
(x = 1.60 to 1.63 mm, y = 0.80 to 0.96 mm), where a few crossing nets meet
the macro's supply pins and TopMetal1, and eight at the north edge of
u_softbit1, where its pins are reached.
Each later pass took about a quarter of an hour.

Pass 6 ended at 63 after half an hour, and the run was stopped there.
The shorts over u_window1 are on Metal3 to TopMetal1 between a handful of
crossing nets and against the macro's supply pins.
The 512x64 macro's LEF obstructs Metal1 to Metal3 over its whole outline but
Metal4 only in 202 pieces, with gaps between its upright supply pins.
Global routing treats the whole outline as blocked, but the detailed router
threads nets through those gaps and then cannot clear them.

Change for run 08
-----------------

``flow/macro_place.tcl`` puts a Metal4 routing obstruction over each macro's
outline, so that crossings keep to Metal5 and TopMetal1 over the macros.
Run 08 starts from run 07's database after the tree, with those eight
obstructions added by the same commands, and repeats global and detailed
routing.

Run 08 so far
-------------

Global routing repeated run 07's figures exactly, since the global router
already took the macro outlines as blocked on Metal4.
Detailed routing was still running when this record was written:

.. list-table::
   :header-rows: 1

   * - pass
     - 0
     - 1
     - 2
     - 3
     - 4
     - 5
   * - run 07
     - 13,304
     - 4,182
     - 4,051
     - 345
     - 83
     - 67
   * - run 08
     - 13,742
     - 4,179
     - 4,051
     - 351
     - 92
     - 74

Six passes give no sign that the obstructions help; the later passes, where
run 07 stalled, decide it.
If they do not, the next step is to keep the crossing nets out of the macro
bodies altogether, by routing them in the 40 um channels between the window
macros (where Metal2 to Metal4 are free) with routing guides or blockages
over the macros on TopMetal1 between the supply straps.
