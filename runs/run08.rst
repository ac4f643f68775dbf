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
