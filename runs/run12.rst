Run 12: the board-port repair, stopped in detailed routing
==========================================================

Run 12 is the flow of the repaired RTL (commit ad750ce, four threads) from
synthesis, in the main checkout.
It was stopped in detailed routing, because the router's violations stayed
near 400 after 14 passes, and run 13 took its place with the fix below.

.. list-table::
   :header-rows: 1

   * - stage
     - ended
     - figures
   * - synthesis
     - 17:32
     - 47,085 cells at synthesis (1.2: 46,530)
   * - global placement with stitching
     - 17:36
     - eight chains of 709 or 710 flops (5,679, bound 717), 160,600 um of
       chain wire, chain 1 spi_sck then core_clk
   * - global route
     - 17:45
     - no overflow, 3,893,572 um, WNS -0.23 ns, TNS -0.86 ns
   * - detailed route, stopped at pass 14
     - 18:49
     - 381 violations

Detailed routing went through 14,766, 5,100, 4,863, 748, 511, 494, 489,
485, 485, 468, 447, 440, 415 and 381 violations, against run 11's 14,435,
4,650, 4,344, 259, 48 and on to 0.
The report of pass 10 holds 447 markers (255 metal spacing, 190 shorts, 2
cut shorts), 396 of them on TopMetal1, and all but five lie over
u_window1 (x 1,217 to 2,002 um, y 770 to 962 um), most between x 1,590 and
1,630 um, where the macro's control pins sit on its south edge::

   violation type: Short
     srcs: net:net21644 net:VDD
     bbox = (1625.0000, 809.1800) - (1625.6400, 810.8200) on Layer TopMetal1
   violation type: Short
     srcs: net:net21652 net:net21648
     bbox = (1596.6400, 877.1800) - (1598.2800, 914.8200) on Layer TopMetal1

net21644 is A_BIST_ADDR[1] of u_window1, driven by a repair buffer at
(1,613, 1,005) um, north of the macro, and net21652 is its A_BIST_WEN.
Synthesis had merged the equal BIST input registers of the eight SRAM
wrappers into one set (one register for the 512x64 macros' BIST_ADDR[6], in
u_window0), so one register drove every macro, and the buffer tree sat in
the band between the macro rows.
Counted on the placed database, 54 signal nets of u_window1 have their
driver north of the macro (BIST address, enables and data, and tie cells of
A_BM and A_BIST_BM that the placer left up to 700 um away), against 11 for
u_window0 and 9 for u_window2.
Each of these nets crosses the macro on TopMetal1 and drops into the pin
row between the supply straps.

Fix (run 13):

* the BIST register block of ``rtl/sram_512x64.v`` and
  ``rtl/sram_512x32.v`` carries a keep attribute, so that each wrapper keeps
  its own registers, as the wrapper intends;
* ``flow/macro_pin_cells.tcl``, run after global placement and before the
  stitching, moves every cell that drives nothing but one macro's pins
  (tie cells and the wrappers' BIST registers) to the centroid of those
  pins, just outside the 40 um halo of the edge they sit on.

On run 13's placed database no signal net of a window, context or survivor
macro has its driver beyond the macro's pin edge.
The spi_sck flops then sit in the band of chain 2 rather than chain 1, and
the stitching stopped on the end clocks of ``constraints/ports.sdc``
(FLW-0728) until the table gave chain 2 as spi_sck then core_clk.
