Run 06: registered window access, shorter clock trunks, frozen outline
=====================================================================

Run 06 took the RTL of commit 86bc4a6 (the prefilter's read word and write
data registered) through the flow twice.
The first pass went to the clock trees on the first outline (2.50 x 1.41 mm
core) to measure the area at RTL freeze.
The second went from synthesis to detailed routing on the outline fixed from
that figure, and was stopped in detailed routing.

Clock trees and utilization
---------------------------

Run 05's tree passed 14 sg13g2_buf_16 stages of about 0.11 ns on the way to
the latest core_clk sink, each driving only 0.04 pF, because the tree builder
buffers every 100 um of trunk::

   clkbuf_1_1_0_core_clk_core_regs/X (sg13g2_buf_16)   0.116   9.969
   clkbuf_1_1_1_core_clk_core_regs/X (sg13g2_buf_16)   0.116  10.084
   ...
   clkbuf_leaf_382_core_clk_core_regs/X (sg13g2_buf_16) 0.465  11.437

With CTS_BUF_DISTANCE at 200 um the insertion delay at the tree (placement
parasitics, slow corner) fell as follows.

.. list-table::
   :header-rows: 1

   * - clock, edge
     - run 05
     - run 06
   * - core_clk, rise
     - 3.105 ns
     - 2.668 ns
   * - core_clk, fall
     - 3.852 ns
     - 3.382 ns
   * - port_clk, fall
     - 2.840 ns
     - 2.542 ns
   * - spi_sck, fall
     - 2.360 ns
     - 2.311 ns

``flow/post_cts.tcl`` now splits clock nets with more than eight loads
(``clknet_0_spi_sck_core drove 16 loads, now 2 buffers``).
After repair at the tree the worst register path was +0.022 ns
(u_acs.metric_q to u_acs.phase_out) and no prefilter path was among the
worst; hold was repaired with 257 buffers, the scan inputs included.

On the first outline the cells took 713,431 um2 after the tree and repair,
and with 1,060,054 um2 of macros that is 50.45% of the 3,515,175 um2 core.
At 52% the core is 2.50 x 1.368 mm (361 rows) and the die 3.22 x 2.088 mm.

Routing on the new outline
--------------------------

Placement, trees and global routing on the new outline were clean: setup
+0.031 ns after the tree, hold repaired with 444 buffers, and no overflow at
global route (Metal2 23.1%, Metal3 29.4%, 3.68 m estimated)::

   Metal2          318137         73530           23.11%             0 /  0 /  0
   Metal3          587733        172962           29.43%             0 /  0 /  0
   Total          2941118        397129           13.50%             0 /  0 /  0

Repair at global route ended at -0.356 ns on the global-route estimate
(u_acs.phase_out, three endpoints), so detailed routing was started.
It did not converge, and it was stopped after the seventh pass:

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
   * - violations
     - 13,889
     - 5,117
     - 5,723
     - 2,354
     - 2,109
     - 2,077
     - 2,068

Of the 2,077 markers after pass 5, 1,535 touch VDD or VSS and 185 the macro
u_window1, nearly all between x = 1.2 and 2.0 mm and y = 0.6 and 1.0 mm,
over and beside the middle window macro: Metal4 shorts to the macro's supply
pins (859), Metal5 spacing to the macro grid (286) and TopMetal1 spacing
among signals (197).
The nets are those of the prefilter and the tracker.
The placer had put the prefilter (its sum, read and sample registers) beside
the ingress FIFO, below the window strip, as in run 05, and 222 of the
tracker's 940 registers with it.
With the window pins facing north, every write, read and address net of the
three macros (about 400) then crossed the 191 um strip, where Metal1 to
Metal4 are blocked and only TopMetal1 runs north to south between its
supply straps.

.. image:: pictures/run06_grt.png

Change for run 07
-----------------

The window strip is turned to R0 so that its pins face south, towards the
prefilter and the ingress FIFO.
Only the tracker's request, address and read-data nets (76) then cross the
strip.
