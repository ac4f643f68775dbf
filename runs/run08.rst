Run 08: Metal4 blocked over the macros
======================================

Run 08 starts from run 07's database after the clock trees (RTL 86bc4a6,
core 2.50 x 1.368 mm) and adds a Metal4 routing obstruction over each of the
eight macros, the same commands that ``flow/macro_place.tcl`` now runs at the
floorplan.
Global routing repeated run 07's figures exactly (no overflow, TopMetal1 at
3.00%), since the global router already treated the macro outlines as blocked
on Metal4.

Detailed routing
----------------

Run 07 stalled at about 60 violations over the middle of u_window1, where
crossing nets threaded the gaps of the macro LEF's Metal4 obstruction between
its upright supply pins.
With those gaps closed the router converged:

.. list-table::
   :header-rows: 1

   * - pass
     - 0
     - 1
     - 2
     - 3
     - 4
     - 5
     - 6
     - 8
     - 10
     - 12
     - 17
   * - run 07
     - 13,304
     - 4,182
     - 4,051
     - 345
     - 83
     - 67
     - 63
     - stopped
     -
     -
     -
   * - run 08
     - 13,742
     - 4,179
     - 4,051
     - 351
     - 92
     - 74
     - 40
     - 17
     - 11
     - 2
     - 0

Antenna repair then inserted 21 diodes for 10 nets and one more for the last
net, and two short routing rounds ended at 0 violations and 0 antenna
violations.
Detailed routing took 110 minutes on 4 threads, the passes after the fifth
most of it.
The routed design has 2.78 m of wire and 298,794 vias; TopMetal1 carries
37 mm, mostly the crossings of the window strip.

.. image:: pictures/run08_final.png

Sign-off of the routed run
--------------------------

A whole ``signoff run`` on run 08's sealed and filled GDS, before any ECO
(``-D results=`` on the run's folder), gave:

.. list-table::
   :header-rows: 1

   * - item
     - run 08
     - limit
   * - setup, func and capture and mbist, slow
     - -0.390 ns, one endpoint (u_collar_window1.mismatch)
     - 0
   * - hold, shift, slow
     - -1.159 ns, 19 endpoints (rx_data to u_port_ingress.data_in)
     - 0
   * - hold, func, fast
     - -0.085 ns, 7 endpoints (scan_in[6])
     - 0
   * - slew, slow
     - 12 pins, worst 2.791 ns (_61346_/B2)
     - 2.507 ns
   * - clock slew, typ
     - passes
     - 150 ps
   * - routed utilization (``scripts/check_utilization``)
     - 52.30%
     - 51 to 53%

The setup miss is a BIST compare path from u_mbist_ctrl.expect_bit to the
window1 collar, driven by a sg13g2_buf_1 into 252 fF and an a21oi_1 into
208 fF across the window strip.
The shift-mode hold misses come from the tester's 0 ns input hold on the
board inputs against port_clk's 2.9 ns insertion delay, which the flow's
constraints (2 ns board hold) do not show.
Both are the ECO stage's work.
Bench, gate simulation on both netlists (eleven runs), equivalence,
crossings, placement, grid, macros, antenna and power pass.
The routing check fails only top_layer on the 44 bond pads.

ECO rounds
----------

The two rounds of ``flow/eco.tcl`` that ``make signoff`` now runs after the
routed run were run on run 08 (variants ``eco`` and ``eco2`` in the run's
work area), each against the sign-off parasitics of its own input.
``reports/.../eco/eco.rpt`` and ``eco2/eco.rpt`` give, by the ECO's own
timing (functional constraints with a 0 ns board input hold)::

   before   slow  setup  -0.390 ns (1 endpoints)  hold  -1.159 ns (19 endpoints)  slew 12  cap 0  fanout 4
   before   fast  setup   4.674 ns (0 endpoints)  hold  -0.541 ns (35 endpoints)  slew 0  cap 0  fanout 4
   repaired slow  setup   0.211 ns (0 endpoints)  hold   0.204 ns (0 endpoints)  slew 0  cap 0  fanout 0
   repaired fast  setup   4.674 ns (0 endpoints)  hold   0.100 ns (0 endpoints)  slew 0  cap 0  fanout 0
   156 cells added, 3 resized, 0 removed, 196 nets routed again

   before   slow  setup   0.206 ns (0 endpoints)  hold   0.210 ns (0 endpoints)  slew 0  cap 0  fanout 1
   before   fast  setup   4.668 ns (0 endpoints)  hold   0.057 ns (0 endpoints)  slew 0  cap 0  fanout 1
   4 cells added, 0 resized, 0 removed, 54 nets routed again

The first round added 148 hold delay cells, three sg13g2_buf_8 beside weak
drivers and five small buffers, and sized up the a21oi_1 of the BIST compare
path.
Its detailed routing took 32 minutes, and antenna repair two more routing
rounds and 38 minutes, on a machine shared with two other runs.
The second round routed in 17 minutes with no antenna violation.
Both ended with 0 router violations, 0 antenna violations and no open net.

The whole sign-off run on the second round's sealed and filled GDS
(``scripts/signoff_checks`` on ``eco2``, with ``--record``) gave:

.. list-table::
   :header-rows: 1

   * - item
     - before the ECO
     - after two rounds
   * - setup, slow (worst mode)
     - -0.390 ns
     - +0.206 ns (u_loop_update.error_a to loop_next)
   * - hold, fast (worst mode)
     - -1.159 ns (shift, slow)
     - +0.094 ns (u_tracker.samples to samples2)
   * - slew, capacitance, fanout misses
     - 12, 0, 0
     - 0, 0, 0
   * - clock slew, typ
     - passes
     - 111.5 ps (at most 150)
   * - power on the workload
     - 41.82 mW
     - 41.77 mW
   * - IR drop VDD / VSS
     - 0.29% / 0.20%
     - 0.31% / 0.22%
   * - core_clk, port_clk, spi_sck insertion
     - 3.249, 2.571, 1.878 ns
     - 3.234, 2.578, 1.878 ns
   * - EM, worst of the limit
     - 0.540 (Metal1)
     - 0.450 (Metal1)
   * - utilization
     - 52.30%
     - 52.38%

drc (51 minutes) and lvs pass on the final GDS, as do gate simulation on
both netlists, mutants, coverage, equivalence and the crossings.
Every own check passes: eight scan chains shift through 5,258 flops (701
in five chains, 702, 993 and 58), the four-state reset check, the trunks
and the three above.
The run failed only on the pending rows for setup, hold, electrical and
record, under which nothing failed any more, and routing stays open on
top_layer for the 44 bond pads.
Its test files were not one commit: the overflow case changed while the run
was under way, after bench and gate simulation and before the mutants.
A second whole run on the same database at commit 882922a, with those
rows removed, gave SIGNOFF OPEN, with the record within its bounds::

   PASS  electrical   37 of 37 items passed, 256 s
   PASS  slack        78 of 78 items passed, 270 s
   PASS  clocks       44 of 44 items passed, 701 s
   OPEN  routing      5 of 6 items passed, 865 s
   PASS  gatesim      22 of 22 items passed, 1197 s
   PASS  lvs          25 of 25 items passed, 2379 s
   PASS  mutants      2 of 2 items passed, 2570 s
   PASS  drc          3 of 3 items passed, 2850 s
   PASS  record       19 of 19 items passed, 0 s
   SIGNOFF OPEN horsefly_rx (not signed off): 29 passed; open: routing; not applicable: frozen, rebuilt, levels, faults
   signoff: 7 passed, 0 failed

Every own check passed again in that run.

.. image:: pictures/run08_eco2.png

Clean checkout
--------------

``make signoff RECORD=1`` from a clean checkout (commit 072164d, moved to
65efbc8 once its routing was done and to 882922a before its sign-off run)
repeated run 08's detailed routing pass for pass and both ECO rounds with the
same cells and slack, and ended with make's exit 0::

   SIGNOFF OPEN horsefly_rx (not signed off): 28 passed; open: routing; not applicable: frozen, rebuilt, levels, faults, record
   signoff: 7 passed, 0 failed

The figures that it recorded equal ``runs/signoff.csv``.
