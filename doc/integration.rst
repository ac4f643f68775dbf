Horsefly-RX integration
=======================

Horsefly-RX is built flat in IHP SG13G2 with OpenROAD-flow-scripts (ORFS).
The core of standard cells and eight SRAM macros sits inside a ring of 64
pads, and the flow runs from the RTL list of ``design.json`` through
synthesis, floorplan, power grid, scan insertion and placement.
Pins and timing at the pins are specified in ``interface.rst``, the
floorplan regions and the modes in ``specification.rst``.

Revision 1.2.5
--------------

Revision 1.2.5 repairs the board port for cut instants in a row and is laid
out again from synthesis (run 17, ``runs/run17.rst``).
The pins, pads, outline, bonding table, macros, clocks, modes and power grid
are those of 1.2.4.
A host sees the following changes:

* every frame byte completes the instant that it cuts at once, and no
  record is lost while the frame bytes keep to the rule of
  ``interface.rst``, Board port input (no n x 1,200 port_clk cycles with
  more than n + 1 frame bytes);
* beyond that rule, a record that meets the full ingress FIFO is dropped
  with the rest of its instant and counted in RX_DROPPED, and no later
  record is taken as another channel;
* a record whose data happen to be zero takes the prefilter's 16 cycles, as
  any other record.

The ingress queue adds 813 core_clk flops, so the scan chains hold 824 or
825 flops (Scan below), and utilization is 57.84% of the core.
Setup at slow is +0.016 ns and hold at fast +0.073 ns, worst of the four
modes, and the workload takes 51.96 mW (run 17).

Revision 1.2.4
--------------

Revision 1.2.4 sets the core ring's TopMetal2 sides (south and north) 5 um
apart for the kit's rule TM2.bR (Power grid below) and is laid out again
from the floorplan (run 16, ``runs/run16.rst``). The RTL, pins, pads,
outline, bonding table, macros, clocks and modes are those of 1.2.3; the
ring's outer (VDD) TopMetal2 sides lie 2 um further out, at y = 323.88 to
338.88 um and 1751.46 to 1766.46 um. The databases of releases 1.0, 1.1
and 1.2 and of revisions 1.2.1 to 1.2.3 have those sides 3 um apart and
break TM2.bR at the middle of both sides.

Setup at slow is +0.016 ns and hold at fast +0.101 ns, worst of the four
modes (run 16). ``make reports`` on run 16 gives spi_miso setup +50.2 ns and
hold +2.11 ns against the interface's window, and spi_mosi hold +0.161 ns.

Revision 1.2.3
--------------

Revision 1.2.3 repairs the SPI target of revision 1.2.2 and is laid out
again from synthesis (run 15, ``runs/run15.rst``). The pins, pads, outline,
bonding table, macros, clocks and modes are those of 1.2. A frame under way
when rst_n falls is now ignored until spi_csn rises (``interface.rst``, SPI
target). In 1.2.2 the bits after the release were taken as a new frame,
which could write any register, CTRL included, or drive spi_miso inside a
write frame.

The scan chains hold 722 or 723 flops (Scan below). Setup at slow is
+0.088 ns and hold at fast +0.100 ns, worst of the four modes.
``make reports`` on run 15 gives the SPI pins at 10 MHz as follows.
spi_miso changes between 2.16 ns (fast corner) and 6.79 ns (slow corner)
after the rising edge at the spi_sck pad, so the host samples it with
93.2 ns of setup. spi_csn meets the removal check at the SPI flops by
+0.215 ns (fast) and recovery by +55.1 ns (slow), and spi_mosi holds by
+0.165 ns (fast). The board-port windows given for revision 1.2 below were
not compared with run 15's.

Revision 1.2.2
--------------

Revision 1.2.2 repairs two defects of the board port in revision 1.2.1 and
is laid out again from synthesis (run 14, ``runs/run14.rst``). The pins,
pads, outline, bonding table, macros, clocks and modes are those of 1.2.
What a host sees changes as follows:

* a slot_sync rise while rst_n or CTRL[1] holds the port in reset is
  ignored, even when slot_sync is still high at the release, so the
  restart waits for the next real tag (``interface.rst``, Board port input);
* framing errors that meet in one port_clk cycle, such as a cut inside
  channel 0's record and the misaligned tag that it carries, are each
  counted in FRAME_ERRORS.

The scan chains hold 719 or 720 flops (Scan below). Setup at slow is
+0.077 ns and hold at fast +0.099 ns, worst of the four modes. The
board-port and SPI windows at the pads given for revision 1.2 below were
not measured again on run 14.

Revision 1.2.1
--------------

Revision 1.2.1 repairs the board port, the prefilter's schedule and the
BIST start rule of release 1.2, and is laid out again from synthesis (run
13, ``runs/run13.rst``). The pins, pads, outline, bonding table, macros,
clocks and modes are those of 1.2. What a host sees changes as follows:

* bytes may come at the full port rate, instants may meet inside their
  windows, and an instant cut inside channel 0's record is completed with
  its own tag (``interface.rst``, Board port input);
* a slot tag whose frame byte is refused in a reset or during BIST is lost
  with that instant;
* CTRL = 0x0005 written while CTRL[0] is clear is refused;
* the restart takes 512 core_clk cycles (4.4 us) and also clears the window
  macros.

The scan chains hold 721 to 723 flops, and spi_sck starts chain 2 (Scan
below). Setup at slow is +0.086 ns and hold at fast +0.101 ns, worst of the
four modes. The board-port and SPI windows at the pads given for revision
1.2 below were not measured again on run 13.

Revision 1.2
------------

Revision 1.2 balances the eight scan chains across the clock domains, with a
lockup latch at each of the two domain boundaries (``specification.rst``,
Scan). It is a test change: the RTL (freeze 1.1, 5f0111d), the synthesized
netlist, the outline, the pads and their order, the bonding table, the
macros, the clocks, the modes and the supplies are those of 1.1, so nothing
changes at the pins. The tester must drive core_clk, port_clk and spi_sck in
shift from one edge, at most 2 ns apart at the pads (Scan below). The figures
are run 11's (``runs/run11.rst``) against release 1.1's.

.. list-table::
   :header-rows: 1

   * - figure
     - release 1.1
     - revision 1.2 (run 11)
   * - longest scan chain, shift cycles per pattern load
     - 993 (chain 6), 39.7 us at 25 MHz
     - 708 (every chain), 28.3 us
   * - domains per chain
     - 1
     - 1, or 2 with a lockup latch (chains 1 and 7)
   * - setup slack, slow_1p08V_125C, worst of the four modes
     - +0.263 ns
     - +0.213 ns
   * - hold slack, fast_1p32V_m40C, worst of the four modes
     - +0.101 ns
     - +0.100 ns
   * - cells and macros over the core
     - 54.56%
     - 54.51%
   * - power, workload, typ_1p20V_25C
     - 44.23 mW
     - 43.42 mW
   * - static IR drop, VDD and VSS
     - 0.38% and 0.25%
     - 0.36% and 0.23%
   * - EM, worst of the limit at 1.25 x current
     - 0.829
     - 0.747
   * - insertion delay, core_clk, port_clk, spi_sck
     - 3.255, 2.521, 1.852 ns
     - 3.287, 2.556, 1.875 ns
   * - sb_data, sb_valid, sb_slot change at their pads after the port_clk
       edge at its pad (fast to slow corner)
     - 2.35 to 7.82 ns
     - 2.34 to 7.79 ns
   * - spi_miso changes after the spi_sck edge (fast to slow corner)
     - 2.15 to 6.79 ns
     - 2.17 to 6.85 ns
   * - clock to output of irq at 10 pF, slow_1p08V_125C (Liberty view)
     - 7.779 ns
     - 7.763 ns

Release 1.2 is this database rebuilt from a clean checkout
(``runs/release_1_2.rst``), so its figures are those above. The shift SDC
view is 1.2 MB, because the exceptions between clocks end at the capturing
flops' D pins in shift and are written out pin by pin.

Revision 1.1
------------

Revision 1.1 adds acquisition of the carrier phase at the start of every
H-CPM burst (``specification.rst``, Carrier phase acquisition).
For chip integration nothing changes at the pins: the outline, the pads and
their order, the bonding table, the port budgets, the clocks, the modes and
the supplies are those of 1.0, so 1.1 is pin- and package-compatible with it.
What changes is inside the core and in the figures below, all of release
1.1 against release 1.0: release 1.1's database is run 10's, rebuilt
exactly from a clean checkout (``runs/release_1_1.rst``; ``runs/run10.rst``).

.. list-table::
   :header-rows: 1

   * - figure
     - release 1.0
     - revision 1.1
   * - cells without buffers, at synthesis
     - 32,130
     - 36,367
   * - cells and macros over the core
     - 52.38%
     - 54.56%
   * - setup slack, slow_1p08V_125C, worst of the four modes
     - +0.206 ns
     - +0.263 ns
   * - hold slack, fast_1p32V_m40C, worst of the four modes
     - +0.094 ns
     - +0.101 ns
   * - power, workload, typ_1p20V_25C
     - 41.77 mW
     - 44.23 mW
   * - static IR drop, VDD and VSS
     - 0.31% and 0.22%
     - 0.38% and 0.25%
   * - registers, and the longest scan chain
     - 5,258, 993 (chain 6)
     - 5,664, 993 (chain 6)
   * - sb_data, sb_valid, sb_slot change at their pads after the port_clk
       edge at its pad (fast to slow corner)
     - 2.34 to 7.70 ns
     - 2.35 to 7.82 ns
   * - spi_miso changes at its pad after the spi_sck edge at its pad
     - 2.21 to 7.35 ns
     - 2.15 to 6.79 ns
   * - worst setup slack at the board port (sb_data, slow corner)
     - +3.382 ns
     - +3.256 ns
   * - slowest clock to output of the Liberty views at 10 pF
       (core_clk to irq, slow corner)
     - 7.100 ns
     - 7.779 ns
   * - instances of the LVS netlist of ``make views``
     - 156,091
     - 158,529
   * - bit errors of new subscribers, uniform carrier phases, 20 dB
       (``model.rst``, Acquisition study)
     - 0.1178
     - 0.0032
   * - bit errors of continuing subscribers, 80-symbol slots, 20 dB
     - 0.1099
     - 0.0041

The board-port windows come from the release runs' ``make reports``
(``build/reports/timing.txt``): the latest change is the period less the
output's maximum delay (22.6 ns for port_clk, 40 ns for spi_sck), the setup
uncertainty (1.042 ns, 3.0 ns) and the setup slack; the earliest is the hold
slack plus the 0.05 ns hold uncertainty.
A board that met 1.0's windows with 0.13 ns of setup and 0.06 ns of hold
to spare meets 1.1's (sb_data changes up to 0.13 ns later, spi_miso up to
0.06 ns earlier).
irq is asynchronous to the board and bounded by one core_clk period
(8.68 ns); its setup slack at the slow corner is +2.546 ns in 1.1.
The table under Board-level timing below gives release 1.0's figures; the
rest of that section holds for 1.1 with the figures above.

The bonding table regenerated from the 1.1 database by ``make
bonding-table`` equals 1.0's committed table, with no difference in the
run's checkout, and so does the one of release 1.1's ``make reports``.

Die and core
------------

The core is 2.50 mm wide and 1.368 mm tall, fixed at RTL freeze from 52%
utilization (``specification.rst``, Floorplan).
Each side adds 0.36 mm:

.. list-table::
   :header-rows: 1

   * - layer of the edge, from the die outline inwards
     - width
   * - seal ring offset
     - 70 um
   * - bond pads (bondpad_70x70)
     - 70 um
   * - I/O cells
     - 180 um
   * - core ring and its clearance
     - 40 um

The die is therefore 3.22 mm by 2.088 mm.
These four numbers are set once, as DIE_WIDTH, DIE_HEIGHT, CORE_WIDTH and
CORE_HEIGHT in ``flow/config.mk``, and DIE_AREA and CORE_AREA are derived
from them with the core centred.
When the outline is fixed from the measured area, only those four lines
change.
The rows snap to the 3.78 um row grid, so the core starts at y = 362.88 um
and is 1364.58 um tall (361 rows).
The core ring's outer edge lies 39 um outside the core on the south and
north sides (4 + 15 + 5 + 15 um) and 37 um on the east and west sides
(4 + 15 + 3 + 15 um), so it stays 3.88 um clear of the I/O cells on the
south side and 1.54 um on the north side.

Pad ring
--------

``flow/pad.tcl`` places the pads by name in the order of ``interface.rst``.
The platform's pad script passes each side as one argument, which cannot
hold that order, so the ring has its own script.
Each side is divided evenly between the corner cells and every pad is
placed on a whole micron:

.. list-table::
   :header-rows: 1

   * - side
     - pads
     - pitch
     - gap between pads
   * - south
     - 22
     - 117.3 um
     - 37 to 38 um
   * - north
     - 14
     - 184.3 um
     - 104 to 105 um
   * - east
     - 15
     - 99.3 um
     - 19 to 20 um
   * - west
     - 13
     - 114.6 um
     - 34 to 35 um

Every gap is filled with I/O filler cells, so no supply pad abuts another
pad, as the kit's rules require for some of its supply pads.
Bond pads are placed 70 um outside each I/O cell, and the corner cells and
abutment rings follow the platform.

Synthesis keeps every pad instance (``flow/synth_keep.tcl``), because the
scan_in pads drive nothing until the chains are stitched and would
otherwise be removed.
The I/O cells are excluded from mapping and repair (DONT_USE_CELLS), so that
ABC and the resizer never use an input pad as a buffer, and no port is
buffered (DONT_BUFFER_PORTS).

Bonding table
~~~~~~~~~~~~~

The bonding table is generated from the final database by
``scripts/bonding_table`` (``make bonding-table``), which writes
``doc/bonding_table.csv`` for the package and bonding drawings and
``doc/bonding_table.rst``, included below.
Pads are numbered counter-clockwise from the south-west corner of the die.
Positions are the centres of the 70 um bond pads, in um from the die's
south-west corner.
Every signal pad belongs to the I/O supply (IOVDD, IOVSS), and only the VDD
and VSS pads feed the core.

The script stops with exit status 1, and writes no table, if the ring
differs from ``interface.rst`` in its number of pads, on any side or of any
supply, or if an input or an output is on another pad cell.
On the final database (run 08 after two ECO rounds) it passes.
A copy of that database without u_pad_rx_data_3 and its bond pad was
refused with "63 pads, 64 expected" and "south side has 21 pads, 22
expected".
``make reports`` generates the table again and stops if it differs from the
committed one.
``tests/checks/run.sh``, which ``make ci`` runs, reads the committed CSV back
as a pad list (``--pads``) and expects the same rows in both files, and it
expects exit status 1 on copies with rx_data[3] removed, vdd_e1 moved to the
north side, vss_w1 turned into a VDD pad and sb_valid on a 4 mA pad.

.. include:: bonding_table.rst

Floorplan
---------

``flow/macro_place.tcl`` finds the eight macros by master and by the
wrapper instance names of ``horsefly_core.v`` and places them as the
specification's regions require:

.. list-table::
   :header-rows: 1

   * - strip (from the core's south edge)
     - macros, west to east
     - orientation
   * - 1.173 to 1.365 mm, flush with the north edge
     - u_survivor0, u_context, u_survivor1
     - R0, pins facing south
   * - 0.408 to 0.599 mm
     - u_window0, u_window1, u_window2
     - R0, pins facing south
   * - 0 to 0.19 mm, east end of the south band
     - u_softbit0, u_softbit1
     - MX, pins facing north

The two 512x64 strips are centred and share their columns, with 40 um
channels between macros, so that the channels line up.
Left edges are on the 0.48 um site grid and are rounded away from the
neighbour, so no channel falls below 40 um.
The soft-bit macros sit flush with the south and east core edges, below the
sb pads, with the egress logic between them and the window strip.

Each macro has a 40 um halo, which is also a hard placement blockage, so no
cell is placed in a channel.
The slivers between the north strip and the east and west core edges are
blocked as well.
The macros' own obstructions cover Metal1 to Metal4, and Metal5 carries the
macro grid east to west, so signals that cross a strip use TopMetal1.
Signals are routed on Metal2 to TopMetal1, and TopMetal2 carries supply only.
Routing tracks are put on the cells' grid (0.48 um across, 0.42 um up) on
Metal1 to Metal5.

Power grid
----------

The grid is in ``flow/pdn.tcl``.

.. list-table::
   :header-rows: 1

   * - part
     - layer
     - width
     - pitch
   * - core ring, VDD (outer) and VSS (inner), joined to the pads
     - TopMetal1 (east and west sides) and TopMetal2 (south and north
       sides)
     - 15 um, 4 um off the core; 3 um apart on TopMetal1, 5 um apart on
       TopMetal2 (rule TM2.bR)
     -
   * - vertical straps
     - TopMetal1
     - 10 um
     - 100 um per net
   * - horizontal straps
     - TopMetal2
     - 10 um
     - 100 um per net
   * - follow-pins
     - Metal1
     - 0.44 um
     - every row
   * - macro grid over VDD!, VDDARRAY! and VSS! (Metal4)
     - Metal5
     - 3 um
     - 20 um per net

VDD! and VDDARRAY! are both joined to VDD.

The kit's rule TM2.bR asks for 5.0 um beside a TopMetal2 line wider than
5.0 um along a parallel run of more than 50 um, so the ring's TopMetal2
sides stand 5 um apart; TopMetal1 has no such rule, and its sides keep
3 um. ``scripts/check_tm2_wide`` holds the sealed GDS to the rule in
``make signoff`` (``verification.rst``, Checks beside the testbench).

pdngen draws a strap from the supply rails of each I/O cell towards the
ring (``-connect_to_pads``).
On the east and west sides these straps run on TopMetal2 across the ring's
TopMetal1 sides and join them through TopVia2.
On the south side they run on TopMetal2, the layer of the ring's side
there, and pdngen stops them 2 um short of the ring, so they join nothing.
On the north side, where the ring's outer side ends 1.54 um from the I/O
cells, pdngen draws none.
The core ring therefore takes its supply from the pad ring's abutted rails
on the east and west sides alone: vdd_n0, vss_n0, vdd_n1 and vss_n1 feed it
through the pad ring's rails around the north corners.
The sign-off's ir check feeds each net at the pads' pins and includes those
rails.

Sizing.
The first estimate of the core's power is 60 to 120 mW at 1.2 V, so the
peak current is 100 mA on each net, and the grid is sized for 125 mA
(1.25 times the peak).
Every wire and via must stay under 60% of the DCCURRENTDENSITY of the
technology LEF:

.. list-table::
   :header-rows: 1

   * - layer
     - DC limit
     - 60%
     - worst load at 125 mA
   * - TopMetal2
     - 16 mA/um
     - 9.6 mA/um
     - below TopMetal1's
   * - TopMetal1
     - 15 mA/um
     - 9.0 mA/um
     - ring beside a pad: 21 mA in 15 um, 1.4 mA/um
   * - TopMetal1 straps
     - 15 mA/um
     - 9.0 mA/um
     - 5 mA in 10 um, 0.5 mA/um
   * - Metal5 macro straps
     - 2 mA/um
     - 1.2 mA/um
     - about 0.3 mA/um for a macro drawing 6 mA
   * - Metal1 follow-pins
     - 1 mA/um
     - 0.6 mA/um
     - 7 uA each way from a strap, 0.02 mA/um
   * - Via1 to Via4
     - 0.4 mA a cut
     - 0.24 mA
     - 13 uA at a rail and strap crossing
   * - TopVia1
     - 1.4 mA a cut
     - 0.84 mA
     - 5 mA over the crossing's 16 or more cuts
   * - TopVia2
     - 10 mA a cut
     - 6 mA
     - 5 mA over the crossing's 25 or more cuts

A pad supplies 125 / 6 = 21 mA.
A strap collects the current of a 100 um column of the core,
125 mA x 100 / 2500 = 5 mA.
A row and strap crossing feeds 3.78 um x 100 um of core at
125 mA / 3.52 mm2, which is 13 uA.

The static drop at the peak of 100 mA is estimated for the worst point, the
middle of the core, with the TopMetal2 straps left out:

* A TopMetal1 strap carries 4 mA over 1406 um, fed from the north ring
  alone, at 0.021 / 10 = 2.1 mohm/um: 4 mA x 1406 um x 2.1 mohm/um / 2 =
  5.9 mV.
* The north ring carries half the current from vdd_n0 and vdd_n1 at its
  two ends, 25 mA each over 1250 um, at 0.57 mohm/um for both layers in
  parallel: 25 mA x 1250 um x 0.57 mohm/um / 2 = 8.9 mV.
* A Metal1 rail carries 0.11 uA/um between straps 100 um apart at
  0.31 ohm/um: 0.04 mV.

The sum is 14.8 mV, 1.24% of 1.2 V, under the 1.6% limit.
At 1.25 times the peak it is 18.5 mV, 1.54%, under 2%.
This estimate was made before layout: the drawn ring's north side is
TopMetal2 alone, and the north pads reach it through the pad ring's rails
and the east and west sides (above); the sign-off's ir check reads the
drawn grid (Supply currents and margins below).

Supply currents and margins
~~~~~~~~~~~~~~~~~~~~~~~~~~~

The figures below come from the sign-off run of the final database (run 08
after two ECO rounds, ``report.json`` of ``signoff run``; the release 1.0 run
of the rebuilt database gave the same, ``runs/release_1_0.rst``) and from
``make reports`` on its outputs (``build/reports/ir.txt`` and ``em.txt``).
Power is computed at typ_1p20V_25C in the func mode, with the activity of
the bench run test=workload over four symbol periods (666.6 us, from 3.361 ms
to 4.027 ms of the run).
That activity comes from a run without cell delays, so glitch power is left
out.

.. list-table::
   :header-rows: 1

   * - part
     - power
   * - whole chip
     - 41.77 mW
   * - internal, switching, leakage
     - 31.25, 10.51, 0.013 mW
   * - clock network
     - 21.02 mW
   * - sequential cells
     - 16.69 mW
   * - combinational cells
     - 3.62 mW
   * - macros
     - 0.35 mW
   * - pad cells, core side
     - 0.09 mW

At 1.2 V the chip draws 34.8 mA on each core rail.
The sign-off's static ir check feeds each net at its six bond pads, and the
current that leaves each bond pad in its current files is:

.. list-table::
   :header-rows: 1

   * - pad
     - VDD
     - pad
     - VSS
   * - 23, vdd_e0 (east)
     - 6.21 mA
     - 24, vss_e0 (east)
     - 9.14 mA
   * - 36, vdd_e1 (east)
     - 8.55 mA
     - 37, vss_e1 (east)
     - 7.21 mA
   * - 39, vdd_n1 (north)
     - 1.22 mA
     - 38, vss_n1 (north)
     - 0.47 mA
   * - 51, vdd_n0 (north)
     - 2.59 mA
     - 50, vss_n0 (north)
     - 0.23 mA
   * - 53, vdd_w1 (west)
     - 8.71 mA
     - 52, vss_w1 (west)
     - 8.59 mA
   * - 64, vdd_w0 (west)
     - 7.45 mA
     - 63, vss_w0 (west)
     - 9.10 mA
   * - all six
     - 34.73 mA
     - all six
     - 34.73 mA

The pads' own current is left out of these files.
The east and west pads carry most of the current, and vss_e0 carries 26% of
its rail where the sizing above assumed one sixth.
At the sizing current of 125 mA it would carry 33 mA, and the TopMetal1
ring beside it 2.2 mA/um, still far under the 9.0 mA/um allowed.

The static drop is 3.665 mV on VDD (0.305%) at
clkbuf_7_23__f_core_clk_core_regs (1585.2, 1008.75 um) and 2.642 mV on VSS
(0.220%) at clkbuf_7_19__f_core_clk_core_regs (1545.4, 1005.9 um), against
the limit of 1.6% (19.2 mV).
Both lie in the middle of the core, where the estimate above puts the worst
point.
Scaled to 34.8 mA, the estimate's 14.8 mV becomes 5.2 mV, above the
measured figure because it leaves out the TopMetal2 straps.

``scripts/check_em`` holds every supply wire and via at 1.25 times the ir
currents against 60% of DCCURRENTDENSITY.
The worst of each layer, as a fraction of that allowance, is:

.. list-table::
   :header-rows: 1

   * - layer
     - worst wire or via
     - current
   * - Metal1
     - 0.450, 0.26 um wide at (1236.3, 1039.5)
     - 56.2 uA
   * - Via1, Via2, Via3
     - 0.025, 24 cuts at (1625.1, 1009.0)
     - 115 uA
   * - Metal2
     - 0.040
     - 11.2 uA
   * - Metal3
     - 0.087
     - 1.505 mA
   * - Metal4
     - 0.131
     - 0.35 mA
   * - Via4
     - 0.031, 36 cuts
     - 0.21 mA
   * - Metal5
     - 0.144
     - 0.42 mA
   * - TopVia1
     - 0.030, 6 cuts
     - 0.12 mA
   * - TopMetal1
     - 0.043
     - 5.61 mA
   * - TopVia2
     - 0.027, 42 cuts
     - 5.37 mA
   * - TopMetal2
     - 0.052
     - 5.37 mA

The current could therefore grow 2.2 times before the worst Metal1 piece
meets the rule.

IOVDD and IOVSS are not analysed by the sign-off, because they feed no logic
cell.
Their current is set by the board loads.
A rising edge into 10 pF at 3.3 V draws 33 pC, and each of the six
board-port outputs rises at most once per soft bit (1.152 million per
second), so together they draw 0.23 mA at most on average.

Modes and constraints
---------------------

Each mode has its own SDC, and the flow reads a fifth:

.. list-table::
   :header-rows: 1

   * - file
     - clocks
     - test_mode
     - scan_en
   * - ``constraints/func.sdc``
     - core_clk 8.68 ns, port_clk 34.72 ns, spi_sck 100 ns
     - 0
     - 0
   * - ``constraints/shift.sdc``
     - all three at 40 ns
     - 1
     - 1
   * - ``constraints/capture.sdc``
     - as func
     - 1
     - 0
   * - ``constraints/mbist.sdc``
     - as func
     - 0
     - 0
   * - ``constraints/flow.sdc``
     - as func
     - free
     - free

The mode files set the periods and budgets and source three common files:
``clocks.sdc`` (clocks on the clock pads' input ports, uncertainty, derates),
``ports.sdc`` (drivers, loads and port delays) and ``crossings.sdc``.
The flow's SDC leaves scan_en and test_mode free, so that shift paths get
hold repair, and sign-off holds them by case analysis in each mode.
ORFS reads a copy of the SDC from its results folder, so the common files
are found through the HORSEFLY_CONSTRAINTS environment variable, which
``flow/config.mk`` sets.

Every clock has a setup uncertainty of 3% of its period, rounded up to the
picosecond, and a hold uncertainty of 0.05 ns.
Cell and net delays are derated by 5% early and late.
Every input is driven by sg13g2_buf_4, clocks included, and every output
drives 10 pF.

Port delays count from the clock pin's edge, because the budgets are set at
the pads, and the registers' clock latency stays inside each path:

.. list-table::
   :header-rows: 1

   * - ports
     - clock
     - input min / max
     - output min / max
   * - rx_data, rx_valid, rx_frame, sb_ready
     - port_clk
     - 2.0 / 22.6 ns
     -
   * - sb_data, sb_valid, sb_slot
     - port_clk
     -
     - 0.0 / 22.6 ns
   * - spi_csn, spi_mosi, spi_miso
     - spi_sck
     - 0 / 40 ns
     - 0 / 40 ns
   * - scan_in[0], [2..5], scan_out[0..5], scan_out[7]
     - core_clk
     - 0 / 30% of the period
     - 0 / 30% of the period
   * - scan_in[1]
     - spi_sck
     - as above
     -
   * - scan_in[6], scan_in[7], scan_out[6]
     - port_clk
     - as above
     - as above
   * - scan_en, test_mode
     - core_clk
     - 0 / 30% of the period
     -

Each scan pin is timed against the clock of the flop at its end of the
chain. In the shift mode, 30% of 40 ns gives the tester's 12 ns, and every
other port is given the same 0 / 12 ns.

The three clocks are asynchronous.
Each crossing that exists (core_clk with port_clk, and core_clk with
spi_sck, both ways) is bounded by ``set_max_delay -ignore_clock_latency``
of one core_clk period, 8.68 ns, with ``set_false_path -hold``.
rst_n, slot_sync and irq are bounded in the same way.
No clock groups and no other false paths are used.

The output pads' Liberty limits (0.7 to 2.6 pF) lie below the 10 pF board
load, although their delay tables reach it.
Their pad pins are listed under ``[[timing.macro_pin]]`` in
``signoff/horsefly_rx.toml``.

Board-level timing
------------------

The board port and the SPI target are timed at the pads.
Delays count from the rising edge at the clock's own pad (port_clk or
spi_sck), so the chip's clock insertion delay lies inside every path.
An input delay is the board's clock-to-output time and flight time to the
pad, and an output delay is what the board needs before its next edge.
Each input is driven by sg13g2_buf_4 and each output drives 10 pF
(``constraints/ports.sdc``).
The table gives the delays of ``constraints/func.sdc``, which equal the
``[[timing.port]]`` budgets of the sign-off configuration for these ports,
and the worst slack over the three corners that ``make reports`` found on
run 08 after two ECO rounds (``build/reports/timing.txt``), equal on the
release 1.0 database (``runs/release_1_0.rst``, Reports).
The capture and mbist modes give the same figures, except that the spi_csn
hold slack is +0.529 ns in capture.

.. list-table::
   :header-rows: 1

   * - ports
     - clock
     - delay min / max
     - setup slack
     - hold slack
   * - rx_data, rx_valid, rx_frame
     - port_clk, 34.72 ns
     - 2.0 / 22.6 ns
     - +8.945 ns (rx_valid, slow)
     - +2.157 ns (rx_data[3], fast)
   * - sb_ready
     - port_clk
     - 2.0 / 22.6 ns
     - +7.280 ns (slow)
     - +2.171 ns (fast)
   * - sb_data, sb_valid, sb_slot
     - port_clk
     - 0.0 / 22.6 ns
     - +3.382 ns (sb_data[0], slow)
     - +2.293 ns (sb_valid, fast)
   * - spi_csn, spi_mosi
     - spi_sck, 100 ns
     - 0 / 40 ns
     - +53.579 ns (spi_mosi, slow)
     - +0.171 ns (spi_csn, fast)
   * - spi_miso
     - spi_sck
     - 0 / 40 ns
     - +49.645 ns (slow)
     - +2.158 ns (fast)

A board input may thus arrive up to 22.6 ns plus its setup slack after the
port_clk edge, and the inputs hold with a minimum delay of 0 ns as well (the
shift mode times them so and finds +0.157 ns at the fast corner).
sb_data, sb_valid and sb_slot change at their pads between 2.34 ns (fast
corner) and 7.70 ns (slow corner) after the rising edge at the port_clk pad.
The board therefore sees each value stable from 27.0 ns before its next
edge to 2.34 ns after it, less its own clock skew and flight time.
spi_miso changes between 2.21 ns and 7.35 ns after the rising edge at the
spi_sck pad, so at 10 MHz the host samples it with 92.6 ns of setup.
spi_csn resets the SPI shift logic asynchronously, and its hold slack is the
removal check at those flops.
Every setup slack is left after the clock's setup uncertainty (1.042 ns for
port_clk, 3.0 ns for spi_sck).
The port_clk tree reaches its latest sink after 2.578 ns
(``scripts/check_clocks`` on the sign-off parasitics), under the 3 ns that
the specification's budget allows.

In the shift mode every pin is applied and strobed against 40 ns clocks
with 0 / 12 ns delays.
The worst setup slack is +18.390 ns (scan_out[0], slow) and the worst hold
slack +0.157 ns (rx_data, fast).

Power-up and reset
------------------

rst_n resets every flop asynchronously, except the flag that holds a cut SPI
frame, and is released through two-flop synchronizers in the core_clk and
port_clk domains.
Every register is reset by rst_n alone.
In operation test_mode and scan_en are held at 0.
The chip is brought up as follows:

#. Ramp VDD (1.2 V) and IOVDD with rst_n low and spi_csn high.
#. Start core_clk (115.2 MHz) and port_clk (28.8 MHz) and release rst_n.
   Both clocks must run, because the release reaches each domain through
   two of its flops.
#. The datapath restarts.
   It writes the initial words of u_context, u_survivor0 and u_survivor1
   and clears u_window0 to u_window2, all side by side, in 512 core_clk
   cycles (4.4 us), with STATUS[2] set.
#. Configure the chip over SPI (mode 0, spi_sck at most 10 MHz, frames at
   least 300 ns apart).
   ID reads 0x4852.
   MODE0 to MODE5 select the monitor channels, and IRQ_ENABLE the interrupts.
#. Send the record stream, 576 bytes per instant with rx_frame on the first.
   Raise slot_sync at least four port_clk cycles before the frame byte of
   the first instant of a slot, and hold it high for three cycles or more.
   Records are dropped until an instant with the slot tag arrives after the
   restart, and STATUS[7] is set once a tag is accepted.
   Mode changes take effect at an accepted tag.
#. Take soft bits with sb_ready.
   Round t carries symbol t - 19 of every channel, so the first 19 rounds
   after a restart (3.17 ms) carry erasures.

The datapath soft reset (CTRL[0]) and the port soft reset (CTRL[1]) are each
followed by the same restart.
Their effects are listed in ``interface.rst``, Resets.
The bench holds rst_n low for about 300 ns at the start of every run, with
spi_csn high.

Memory BIST
-----------

A March C- test runs on all eight macros at core_clk.
It is started over SPI and runs only while the datapath soft reset is held,
because the macros forbid any access in the cycle before and after
A_BIST_EN changes:

#. Write CTRL = 0x0001 (datapath soft reset).
#. Write CTRL = 0x0005 (BIST start with the soft reset still set).
   A start is refused unless CTRL[0] is already set by an earlier write
   (step 1).
   STATUS[6] is then set and the test does not run, but the write still sets
   CTRL[0], which holds the datapath in reset as usual.
   An accepted start clears STATUS[4], STATUS[5], STATUS[6] and BIST_FAIL.
#. Wait for STATUS[4], or for irq with IRQ_ENABLE[3] set.
   The sign-off bench (run test=bist) sees the test done within 52.5 us.
#. Read STATUS[5] and BIST_FAIL, and write 1 to IRQ_STATUS[3] to clear it.
#. Write CTRL = 0x0000.
   The datapath stays in reset until the test has ended, whatever CTRL[0]
   says, and then restarts.

.. list-table::
   :header-rows: 1

   * - register
     - bits
     - meaning
   * - STATUS (0x02)
     - [3]
     - BIST busy
   * -
     - [4]
     - BIST done
   * -
     - [5]
     - BIST fail, one macro or more
   * -
     - [6]
     - BIST refused
   * - BIST_FAIL (0x0E)
     - [0], [1], [2]
     - u_window0, u_window1, u_window2 failed
   * -
     - [3]
     - u_context failed
   * -
     - [4], [5]
     - u_survivor0, u_survivor1 failed
   * -
     - [6], [7]
     - u_softbit0, u_softbit1 failed
   * - IRQ_STATUS (0x03)
     - [3]
     - BIST done, cleared by writing 1

The mbist mode times the test at speed with the clocks of func.

Scan
----

Scan is put in by the flow and stands as ``[[inserted]]`` in
``signoff/horsefly_rx.toml``.
After the floorplan, ``flow/scan_swap.tcl`` replaces every flop with its
scan twin (sg13g2_dfrbpq_1 by sg13g2_sdfrbpq_1, and so on) and joins each
SCE to scan_en.
This is done in the database before the grid is built, because the tool's
scan_replace crashes on this kit once the grid exists.
After global placement, ``flow/scan_stitch.tcl`` builds the eight chains
of revision 1.2, each of at most ceil(N / 8) flops (825 for N = 6,594):

.. list-table::
   :header-rows: 1

   * - chains
     - flops
     - order
   * - 6
     - the lowest 825 port_clk flops
     - serpentine over 40 um rows, from the side of the chain's pads
   * - 7
     - the other port_clk flops, then the lowest strip of core_clk flops
     - one serpentine for each segment, a lockup latch between them
   * - 0 to 5
     - the other core_clk flops, cut by height into six strips; the spi_sck
       flops start the chain of the strip that they sit in (chain 2)
     - as chain 7

Each flop's domain is traced from its clock pin back to a clock pad.
A synchronizer's first stage is stitched just ahead of its own second stage,
and the pair is never split, so the first stage feeds nothing but that stage
and never ends a chain or a segment.
At a boundary between two domains, an sg13g2_dllrq_1 (``scan_lockup_2`` and
``scan_lockup_7``, RESET_B tied high) takes the last flop's Q and the last
flop's clock net, and drives the next segment's first SCD.
It is transparent while that clock is low.
The stitching stops if the clocks of a chain's first and last flops differ
from those that ``constraints/ports.sdc`` times its scan pins against.
Each chain starts at its scan_in pad and ends at its scan_out pad through an
AND gate with scan_en, so scan_out rests low outside shift and needs no
timing in the other modes.
The tie cells that held scan_out low in the RTL are removed.

On the final netlist of revision 1.2.5 (run 17 after three ECO rounds)
``tests/scan/run.sh`` shifts through all eight chains, 6,594 flops in all,
in each of its five skews of the clock pads:

.. list-table::
   :header-rows: 1

   * - chain
     - pads
     - segments in shift order
     - flops
   * - 0, 1, 3
     - east
     - core_clk
     - 824 each
   * - 2
     - east
     - spi_sck 59, core_clk 765
     - 824
   * - 4, 5
     - west
     - core_clk
     - 824 each
   * - 6
     - west
     - port_clk
     - 825
   * - 7
     - west
     - port_clk 171, core_clk 654
     - 825

Revision 1.2.4 (run 16) had 5,781 flops, 722 or 723 in each chain, and the
ingress queue of 1.2.5 added the 813 others, all of them core_clk.
Release 1.2 (run 11) had 5,664 flops, 708 in every chain, with the spi_sck
flops at the start of chain 1.

Revisions 1.0 and 1.1 kept each chain in one domain: chains 0 to 5 held the
core_clk flops (701 or 702 in 1.0, 768 or 769 in 1.1), chain 6 the 993
port_clk flops and chain 7 the 58 spi_sck flops.

The tester drives the pins as follows:

.. list-table::
   :header-rows: 1

   * - step
     - test_mode
     - scan_en
     - clocks
   * - shift
     - 1
     - 1
     - core_clk, port_clk and spi_sck at 40 ns (25 MHz), 20 ns high, from
       one tester edge and at most 2 ns apart at the pads; inputs applied
       and outputs strobed 12 ns into the cycle
   * - capture
     - 1
     - 0
     - functional periods (8.68, 34.72 and 100 ns)
   * - operation, memory BIST
     - 0
     - 0
     - functional periods

test_mode bypasses every reset synchronizer with rst_n, masks the soft
resets and lets scan_en enable every clock gate.
rst_n therefore resets every flop directly in test mode and must be held
high while patterns shift and capture.
scan_out is low whenever scan_en is 0.

The longest chain sets the shift length, 825 cycles per pattern, with the
unload of each pattern overlapped with the load of the next.
At 25 MHz a pattern takes 33.0 us of shift, plus its capture cycle, against
993 cycles (39.7 us) in revisions 1.0 and 1.1 and 708 cycles (28.3 us) in
release 1.2.
The three clock pads must be driven from one tester edge. The lockup latches
hold the two boundaries for any skew between the clock trees well beyond
that, but the 2 ns at the pads is what the shift timing of the sign-off
assumes (``constraints/shift.sdc``).

Clock tree
----------

The tree is built with clusters of 8 at most (the Liberty fanout limit) and
a buffer distance of 100 um.
Timing repair after the tree runs in ``flow/post_cts.tcl``: it sets
``::clock_tree_built``, reads the flow's SDC again so that the port delays
follow the built tree, and then repairs and legalizes.
It then gives each clock's trunk, from the pad to the first branching
buffer, the rule ``clock_trunk`` at twice the minimum width and spacing
(Metal2 to Metal5 0.40 um, TopMetal1 3.28 um), which ``scripts/check_trunks``
checks on the routed DEF.
Run 05 (``runs/run05.rst``) built the trees; core_clk reaches 3.85 ns of
insertion delay, over the 3.5 ns limit.

Building
--------

The top-level ``Makefile`` drives ORFS with the work area in
``build/flow``, so results land in
``build/flow/results/ihp-sg13g2/horsefly_rx/base``:

.. list-table::
   :header-rows: 1

   * - target
     - result
   * - ``make synth``
     - ``1_synth.odb`` and ``1_2_yosys.v``
   * - ``make floorplan``
     - ``2_floorplan.odb``, with pads, macros, scan flops and grid
   * - ``make place``
     - ``3_place.odb`` and ``3_6_place_repair_timing.odb`` (setup and hold
       repair at the slow and fast corners), with
       ``reports/.../3_6_place_timing.rpt``
   * - ``make detail-place``
     - ``3_place.odb`` alone, the legalized placement that CI checks
   * - ``make cts``, ``grt``, ``route``
     - ``4_cts.odb``, ``5_1_grt.odb``, ``5_route.odb``
   * - ``make gds``, ``make eco``
     - ``6_final.odb`` and ``6_final.gds`` of the routed run, three ECO
       rounds (variants ``eco``, ``eco2`` and ``eco3``), then
       ``eco3/horsefly_rx.gds`` with
       the kit's seal ring and fill (``scripts/gds_fill.py``)
   * - ``make flow-ci``
     - the flow through global placement and ``scripts/flow_checks``
   * - ``make check-floorplan``
     - ``scripts/check_floorplan`` on the repaired placement
   * - ``make early``
     - ``signoff run signoff/horsefly_rx.toml --early`` on the repaired
       placement, into ``build/signoff/horsefly_rx.early``
   * - ``make reports``
     - ``build/reports`` from the final database and its sign-off outputs
   * - ``make bonding-table``
     - ``doc/bonding_table.csv`` and ``doc/bonding_table.rst`` from the final
       database
   * - ``make clean``
     - removes ``build/flow``

A stage is rebuilt when the content of its inputs changes (the RTL files of
``design.json``, the constraints, ``flow/config.mk`` or the stage's own Tcl),
which ``scripts/stamp`` tracks by hash, so a fresh checkout with new file
dates rebuilds nothing.
NUM_CORES is 4 so that runs repeat.
``RTL="..."`` on the command line replaces the file list, for example with a
snapshot of the RTL while units land.

``make flow-ci`` fails on an unconstrained endpoint (``check_setup``), on an
SDC query that matches nothing (the flow's SDC is read again with every
``get_*`` required to match), on a macro that is not fixed, leaves the core,
is off the manufacturing grid or overlaps another, and on an unconnected
supply pin or a supply net that fails ``check_power_grid``.

``scripts/check_floorplan DATABASE.odb`` holds a database and
``flow/config.mk`` to the floorplan: die and core size, routing layers, the
order and side of every pad, the macros' strips, orientations, grid, halos
and 40 um channels, the cells clear of the keep-outs, the utilization
against the placement density, and the eight chains through
``scripts/check_chains`` (each from its scan_in pad to its scan_out pad,
at most ceil(N / 8) flops plus 1%, at most two domains, a lockup latch on the
launching flop's clock net at each boundary and nowhere else, every scan
flop on one chain, none ending on a synchronizer's first stage).
It prints each miss and exits with 1 if there is any.
It was seen to fail on a spoiled copy of a placed database, with u_window1
turned to R0 and the pads rx_data_2 and rx_data_3 swapped (set each to
PLACED, change it, write the copy): it reported the south pad order, the
orientation and strip of u_window1 and the cells in its keep-out, and
exited with 1.
``scripts/flow_checks`` was seen to fail on a copy of ``flow.sdc`` with one
``get_ports`` of a port that does not exist.

Hand-off views
~~~~~~~~~~~~~~

``make views`` writes what chip integration receives into ``build/views``,
all from the final database (``$(FINAL)``, the ``eco3`` results) and the
outputs of the sign-off run on it (``$(SIGNOFF_OUT)``); none of them is
committed.
The target empties ``build/views`` first, each step keeps its log and time
in ``build/views/logs``, and ``make -j4 views`` runs the corners and modes
side by side.
Each view also has a target of its own, which depends on
``views-inputs`` and so empties the folder too.

.. list-table::
   :header-rows: 1

   * - view
     - target
     - file in ``build/views``
     - contents
   * - GDS
     - ``views-gds``
     - ``horsefly_rx.gds``
     - the sealed and filled GDS that the sign-off reads, copied
   * - LEF
     - ``views-lef``
     - ``horsefly_rx.lef``
     - abstract of the die (``scripts/views/abstract.tcl``): outline, 48
       pins (the 44 signal and clock ports and the four supplies, each
       supply with a shape on every one of its bond pads), and
       obstructions over the whole die on every routing layer, with only
       the bond pads left open on TopMetal2
   * - Liberty
     - ``views-liberty`` (``views-liberty-CORNER``)
     - ``horsefly_rx_slow_1p08V_125C.lib``, ``..._typ_1p20V_25C.lib``,
       ``..._fast_1p32V_m40C.lib``
     - a timing model of each corner, each written in its own OpenROAD
       session from the final database, that corner's sign-off SPEF and the
       functional constraints with ``set_driving_cell`` removed
       (``scripts/views/timing.tcl``)
   * - netlist
     - ``views-netlists``
     - ``horsefly_rx.v``, ``horsefly_rx_pg.v``
     - the final Verilog without and with supply pins, physical-only cells
       left out
   * - SPEF
     - ``views-spef``
     - ``horsefly_rx_CORNER.spef``
     - the sign-off extraction of each corner, copied
   * - SDC
     - ``views-sdc`` (``views-sdc-MODE``)
     - ``horsefly_rx_func.sdc``, ``_shift``, ``_capture``, ``_mbist``
     - each mode's constraints as the sign-off reads them, written by
       ``write_sdc`` after reading ``constraints/MODE.sdc``
   * - LVS netlist
     - ``views-netlists``
     - ``horsefly_rx.cdl``
     - a SPICE netlist of the top cell with every instance of the database,
       fillers, pads and bond pads included, referring to the kit's cells
       and macros by their subcircuit names; the kit's CDL files are read
       in place and none is copied; the platform's bond pad has no kit
       netlist and gets an empty subcircuit of its one pin
   * - summary
     - ``views``
     - ``logs/summary.log``
     - size of every file, pins and obstructions of the LEF, arcs of each
       Liberty with the clock-to-output delay of each corner, instances
       and ports of the CDL

``scripts/check_lvs_netlist CDL DATABASE`` compares the LVS netlist with the
database: every instance by name and master, the top cell's port list, and
that the file is complete.
It exits with 1 on a miss and was seen to fail on copies with one instance
removed, one port renamed and the file cut short, and with 2 on a missing
file (``tests/checks/run.sh``).
It is not a second LVS: the sign-off's lvs check stands.

Known gaps of the views: the Liberty models write the supply pins as plain
inputs, and the LVS netlist has not been read by an LVS tool here.

Reports
~~~~~~~

``make reports`` reads the final database (``$(FINAL)``, the ``eco3``
results) and the outputs of the sign-off run on it (``$(SIGNOFF_OUT)``,
``build/signoff/horsefly_rx``) and writes ``build/reports``.
Both can name another run on the command line, for example
``make reports FINAL=.../eco3 SIGNOFF_OUT=.../signoff/horsefly_rx``.
A missing input stops make before any step that needs it, and a failing
step stops it with the end of its log.

Each mode is timed at each corner in its own OpenROAD session with one
thread, four sessions at a time (``REPORT_JOBS``).
A session reads the corner's standard-cell, I/O and SRAM Liberty as the
sign-off does, the database, the mode's SDC and the corner's sign-off SPEF,
with propagated clocks and on-chip variation
(``scripts/report_timing.tcl``).
It stops if a routed net has no parasitics.
The 12 sessions give exactly the sign-off's slack figures, and their
``setup.rpt``, ``hold.rpt`` and ``effective.sdc`` are byte for byte those
of the sign-off.

.. list-table::
   :header-rows: 1

   * - file
     - contents
   * - ``summary.txt``
     - headline figures and the time of each step
   * - ``timing.txt``
     - WNS, TNS and failing endpoints per mode and corner against
       ``report.json``, the worst paths, and the worst slack of each port
       group against its budget
   * - ``timing/MODE.CORNER/``
     - ``setup.rpt`` and ``hold.rpt`` (five paths per path group),
       ``ports.rpt`` (worst path of each port group), ``ports.tsv`` (slack of
       every port), ``slack.tsv``, ``effective.sdc``
   * - ``ir.txt``
     - drop of each rail, its worst nodes 50 um or more apart and the
       current of each supply pad, from the sign-off's ir files
   * - ``em.txt``
     - ``scripts/check_em``, the worst wire or via of each layer
   * - ``bonding_table.csv``
     - the table of the final database, equal to the committed one
   * - ``steps/``
     - log and time of each step

On run 08 after two ECO rounds the whole target takes about 90 s on four
threads, with 22 to 32 s per timing session and 19 s for
``scripts/check_em``; on the release 1.0 database it took 67 s.

Runs
----

Every run of the flow that decided something is recorded in ``runs/``, with
its figures, pictures and report lines.

Fill
----

The GDS that is signed off, ``horsefly_rx.gds``, is written once by
``scripts/gds_fill.py``, a KLayout script that reads the flow's
``6_final.gds``, adds the kit's seal ring and the fill for every layer with a
density rule, and writes the result.
Seal ring and fill are placed in the design's own top cell.
The die is taken from the boundary shape that the flow streams (189/4), so a
new outline needs no edit:

.. code-block:: sh

   KLAYOUT_PATH=$PDK_ROOT/ihp-sg13g2/libs.tech/klayout PDK=ihp-sg13g2 \
       klayout -n sg13g2 -zz -r scripts/gds_fill.py \
       -rd input=6_final.gds -rd output=horsefly_rx.gds -rd threads=4

The seal ring is the ``sealring`` PCell of the kit's SG13_dev library.
Its parameter ``l`` runs along x and ``w`` along y, while the kit's
``sealring.py`` passes the width as ``w``, so on a die that is not square it
draws the ring turned by 90 degrees (run 05's GDS has a ring of 2130 um by
3220 um on the 3220 um by 2130 um die).
The fill script gives ``l`` the die's width and stops if the ring's boundary
is not the die.

Fill is drawn on the filler datatype of each layer (Activ 1/22, GatPoly 5/22,
Metal1 8/22 and so on) as plain boxes in the top cell.
It stays clear of the following:

.. list-table::
   :header-rows: 1

   * - layers
     - kept away from
     - by
   * - Activ, GatPoly
     - the outline of every cell, I/O cell and memory, and any device layer
       outside them
     - 1.1 um
   * - Activ, GatPoly
     - bond pads (dfpad), as Pad.d1R recommends
     - 11.2 um
   * - Metal1 to Metal5
     - drawn metal and pins, and the outline of each cell that draws the same
       layer
     - 0.5 um
   * - TopMetal1, TopMetal2
     - as Metal1 to Metal5
     - 3.5 um
   * - every metal
     - bond pads
     - 5 um
   * - all
     - the inner edge of the seal ring
     - 6 um

The outline rule keeps metal fill out of the memories on Metal1 to Metal4,
which their obstructions cover, out of the I/O cells on every metal, and out
of the standard cells on Metal1.
Metal2 to Metal5 are filled over the standard cells, between the wires.
The nofill layers (x/23) and NoMetFiller are honoured, and a nofill shape on
Activ or GatPoly keeps both out.

Tiles are squares and bars, the largest first, each pass filling what the
earlier ones left:

.. list-table::
   :header-rows: 1

   * - layers
     - tiles
     - gap
   * - Activ and GatPoly
     - 4.6 um squares, then 2.0 um and 1.2 um squares
     - 0.6 um, 0.8 um between passes
   * - Metal1 to Metal3
     - 4.6 um squares, then bars of 1.0 um by 2.0 um each way and 1.0 um
       squares
     - 1.2 um for the squares, 0.5 um for the rest
   * - Metal4, Metal5
     - as Metal1 to Metal3
     - 2.0 um for the squares, 0.5 um for the rest
   * - TopMetal1, TopMetal2
     - 8 um squares, then 5 um squares
     - 3.5 um, 3.0 um

Activ and GatPoly tiles alternate on a checkerboard fixed to the die's
corner, so no GatPoly tile lies over an Activ tile.
Metal tiles are placed per free polygon to fit the gaps between wires.
Two free polygons can touch at a corner, so their tiles can come closer than
the gap; both tiles of such a pair are dropped.
All fill lies on the 5 nm grid.
Metal4 and Metal5 get the sparser squares because the I/O cells and memories
already cover them densely: with 1.2 um gaps Metal5 reached 59.6%, against a
maximum of 60%.

After the fill, the script measures each layer as the kit's density deck
does, over the die and in windows of 800 um stepped by 400 um, with extra
windows along the top and right edges, from areas on 20 um pixels.
The limits are read from the kit's rule file.
If any is missed, it prints a MISS line for each, writes no GDS and exits
with 1.
The fill is floating and exists in the GDS alone, so the parasitics of the
sign-off, which are extracted from the database, do not include it.

On run 05 the kit's density deck (``density.drc``) reports, before fill (seal
ring only) and after:

.. list-table::
   :header-rows: 1

   * - layer
     - before
     - after
     - limits
     - windows after (script)
   * - Activ
     - 33.05%
     - 39.34%
     - 35 to 55%, windows 25 to 65%
     - 35.9 to 45.1%
   * - GatPoly
     - 12.70%
     - 18.98%
     - at least 15%
     -
   * - Metal1
     - 33.68%
     - 45.24%
     - 35 to 60%, windows 25 to 75%
     - 42.7 to 49.0%
   * - Metal2
     - 15.78%
     - 42.13%
     - as Metal1
     - 32.7 to 49.1%
   * - Metal3
     - 33.84%
     - 52.49%
     - as Metal1
     - 32.2 to 62.0%
   * - Metal4
     - 32.40%
     - 52.32%
     - as Metal1
     - 39.4 to 59.4%
   * - Metal5
     - 31.20%
     - 53.92%
     - as Metal1
     - 39.3 to 61.8%
   * - TopMetal1
     - 36.93%
     - 56.43%
     - 25 to 70%
     -
   * - TopMetal2
     - 31.89%
     - 51.01%
     - 25 to 70%
     -

Before fill the deck flagged AFil.g, GFil.g, M1.j to M5.j and 71 windows
(M2Fil.h 40, M3Fil.h 10, M4Fil.h 11, M5Fil.h 10); after fill it flags none.
The lowest windows lie over the routed cells between the memory strips,
where the wires leave only narrow gaps.
With this GDS, ``signoff run --only drc`` passes on run 05: the kit's main
rules and the density rules find nothing, in 43 minutes with four threads.
The fill step takes 3 minutes and the density check 3 more, with four
threads and 1.0 GB at most.

``tests/fill/check_fill.py GDS`` holds the fill of a layout to the kit's fill
rules of both the main and the extra decks (width, space, distance to drawn
layers and to TRANS), and to the placement above: the 5 nm grid, the seal
ring's boundary on the die, nothing over a bond pad, no Activ or GatPoly fill
over a cell and no metal fill over a cell that draws that metal.
It prints each miss and exits with 1 if there is any.
On run 05 it finds no miss in 1,245,085 fill shapes, in 3 minutes.
``tests/fill/run.sh`` builds a small chip from the kit's cells
(``make_case.py``), fills it and checks the result, and expects failures on
spoiled copies: the fill script refuses a layout that already has a seal ring
and fails the density of a layout under GatPoly:nofill, and the check finds a
Metal2 tile moved onto a wire and an Activ tile moved into a cell.

ECO stage
---------

The last timing and electrical misses of a routed run are mended by an ECO
on its routed database, and the final GDS is streamed from the ECO's
database.
``flow/eco.tcl`` makes the changes in one OpenROAD session.
``scripts/eco RESULTS PARASITICS WORK [VARIANT]`` runs it in the ORFS flow
variant ``eco`` (or VARIANT) of the work area WORK, followed by the flow's
own final report and GDS steps (``do-6_report do-gds``).
``make eco`` (and so ``make gds`` and ``make signoff``) runs three rounds on
the run in ``build/flow``.
The first takes the routed run (variant ``base``) and the parasitics of
``signoff run --only parasitics`` on it (``build/signoff/base``), and writes
variant ``eco``.
The second takes ``eco`` and its own sign-off parasitics
(``build/signoff/eco``), and writes variant ``eco2``, and the third does
the same from ``eco2`` into ``eco3``.
Each round sizes the buffers that it adds on estimated wires, so a net that
routes around a memory strip can miss by more than the round read, and
only the next round's sign-off parasitics show it.
``scripts/gds_fill.py`` writes the sealed and filled ``horsefly_rx.gds`` from
``eco3/6_final.gds``, and the sign-off configuration reads ``eco3`` unless
told otherwise.

.. list-table::
   :header-rows: 1

   * - file
     - source
   * - ``6_final.odb``, ``6_final.sdc`` (input)
     - the routed run's results folder
   * - ``slow_1p08V_125C.spef``, ``fast_1p32V_m40C.spef`` (input)
     - ``parasitics`` of a sign-off run on that database
   * - ``1_2_yosys.v``
     - copied from the run, for sign-off of the ECO's database
   * - ``6_1_fill.odb``, ``6_1_fill.sdc``
     - the ECO's database and the run's SDC
   * - ``6_final.*``, ``horsefly_rx.gds``
     - the flow's final steps and ``scripts/gds_fill.py``

A second round takes the first round's results folder, the parasitics of a
sign-off run on it and a new variant name.
The input must be a database written before any extraction, because an
extraction reorders the wires in a way that the router misreads (DRT-1010),
and the stage stops on any other.

The ECO times the design as sign-off does, with ``constraints/func.sdc``,
propagated clocks, and the slow and fast corners each annotated with its
sign-off parasitics.
The flow's SDC leaves scan_en and test_mode free and so times paths that no
mode has.
The board inputs' minimum delay is set to 0 ns, as the tester gives in the
shift mode.
The steps are:

#. Fillers are removed and incremental global routing is started.
#. Clock nets with more than eight loads are split into groups of
   neighbouring loads behind new buffers of the driver's size.
#. ``repair_design`` runs with 10% margins, and each net still over a slew
   or capacitance limit by the sign-off parasitics gets an sg13g2_buf_8
   beside its driver.
#. ``repair_timing`` repairs setup, then hold with a 0.1 ns margin.
#. ``detailed_placement`` moves only the new and resized cells.
#. Nets whose pins changed or moved, and the clock trunks, are routed again,
   and antennas are repaired until the check passes.
#. Fill cells without decap are placed and ``6_1_fill.odb`` is written.
#. The stage stops if the router reports a violation or if the extracted
   design has an open net.

Changed nets are estimated from placement with Metal4's resistance and
capacitance (0.63 ohm/um, 0.166 fF/um), near the 0.79 ohm/um and
0.165 fF/um that run 05's sign-off extraction gives on nets over 500 um.
The platform's 2.07 ohm/um made a long re-estimated net look slow enough to
hide a 0.33 ns hold miss.
``repair_design`` judges nets by their Steiner length and misses the detours
around the macro strips (net _20071_, 0.11 pF estimated, 0.27 pF extracted),
hence the buffers beside the drivers.
The router reroutes parts of the trunks' wide wires and left three of them
open in a first trial, without a violation, so the trunks are routed whole.
If it stops with DRT-1231 on nets that were not changed, their wires must be
removed as well.

``reports/.../eco/eco.rpt`` gives, per corner, the worst slack and failing
endpoints and the slew, capacitance and fanout violators before the ECO and
after repair, then the cells added and resized and each step's time.
The routed result is judged by
``signoff run signoff/horsefly_rx.toml --only timing -D odb=.../eco/6_final.odb -D results=.../eco``.
On run 05 two rounds gave, by sign-off (worst of the four modes):

.. list-table::
   :header-rows: 1

   * - figure
     - run 05
     - first round
     - second round
   * - setup, slow
     - -0.839 ns (10 endpoints)
     - -0.114 ns (2)
     - +0.011 ns
   * - hold, slow / typical / fast
     - -1.946 / -1.284 / -0.914 ns
     - +0.273 / +0.071 / -0.053 ns
     - +0.272 / +0.162 / +0.046 ns
   * - slew, capacitance, fanout misses
     - 40, 7, 1
     - 2, 0, 0
     - 0, 0, 0
   * - cells added, resized
     -
     - 282, 2
     - 9, 1
   * - run time
     -
     - 64 min
     - 19 min

Router violations and opens were 0 in both rounds, and the trunks pass
``scripts/check_trunks``.
Run 05's own SDC still had the older port delays, so a fresh ``flow.sdc``
served as its SDC.
The typical-corner clock slew on u_core.u_prefilter.sum_q[12] (223.5 ps) is
untouched, and the kit's DRC deck was not run on the ECO's GDS.
The open check was seen to stop the stage on the first trial's database,
naming the three open trunks, and the stage refused a database written after
an extraction.

On run 08, the frozen design, the two rounds of ``make signoff`` gave by
sign-off (worst of the four modes, ``runs/run08.rst``):

.. list-table::
   :header-rows: 1

   * - figure
     - run 08
     - after two rounds
   * - setup, slow
     - -0.390 ns (1 endpoint)
     - +0.206 ns
   * - hold
     - -1.159 ns (shift, slow, 19 endpoints)
     - +0.094 ns (fast)
   * - slew, capacitance, fanout misses
     - 12, 0, 0
     - 0, 0, 0
   * - cells added, resized
     -
     - 160, 3
   * - run time
     -
     - 73 and 20 min (the ECO script alone)

The kit's DRC deck and LVS pass on the sealed and filled GDS of the second
round, and the clock slew at the typical corner is 111.5 ps.

Known weaknesses
----------------

Revision 1.2.5 has the following known weaknesses, those of 1.1, 1.2,
1.2.1, 1.2.2, 1.2.3 and 1.2.4 included:

.. list-table::
   :header-rows: 1

   * - weakness
     - figures
     - source
   * - job count at the hold
     - Only frame bytes denser than the rule of ``interface.rst``, Board
       port input, can bring the scheduler's job count to 120, where the
       scheduler leaves records in the ingress queue. At that count the
       oldest window word of a phase-3 channel is overwritten 18 core_clk
       cycles after its job is taken. The tracker reads it in the job's
       first cycle, so the soft bits hold, with no margin
       (``tb/unit/front/run.sh``, hold run).
     - ``design_review.rst``, B1
   * - BIST start that clears CTRL[0]
     - CTRL = 0x0004 written while CTRL reads 0x0001 starts BIST as the
       rule asks, but releases the datapath reset for one core_clk cycle
       before BIST holds it. Write 0x0005 to start BIST, as Memory BIST
       above does.
     - ``design_review.rst``, B4
   * - carrier acquisition targets
     - New subscribers with uniform carrier phases lose 0.36% of their bits
       at 40 dB and 0.32% at 20 dB (target 0.1%), and 1.2% of their bursts
       lose more than 10% (target 0.5%), because 1.1% of the bursts are still
       more than 0.08 turn off at the hand-over symbol and then lock 1/6
       turn off. Even a stored coherent sum of the same cube terms would
       leave 0.26% of the bursts that far off within twelve symbols.
     - ``model.rst``, Acquisition study
   * - aligned and locked starts
     - A stored state within 0.04 turn of the carrier is not confirmed by
       one symbol's cube phasor, so such bursts are acquired again. With
       20-symbol slots, subscribers continuing after a locked burst lose
       0.69% of their bits against 1.0's 0.13%, and the aligned starts of
       case framing 1% against 0.05%. With 80-symbol slots 1.1 is far
       better (0.37% against 9.1%).
     - ``model.rst``, Performance
   * - cells
     - The acquisition added 4,237 cells without buffers, above the 1,500
       to 3,000 that the plan allowed.
     - ``specification.rst``, RTL freeze
   * - pad straps of the north and south sides
     - pdngen stops the TopMetal2 straps from the I/O cells of the south
       side 2 um short of the core ring's TopMetal2 side, so they join
       nothing, and draws none on the north side, and the core ring takes
       its supply from the pad ring on the east and west sides alone. vdd_n0, vss_n0, vdd_n1 and vss_n1
       feed it through the pad ring's rails around the north corners. The
       sign-off's ir check includes those rails. This holds for every
       release and revision so far; the straps are left as drawn.
     - Power grid above
   * - EM at the clock tree's centre
     - In 1.1 and 1.2 the worst EM row (0.829 and 0.747 of the limit) and
       the worst static drop lay on the follow-pin at y = 1009.26 um, where
       clusters of the core_clk tree's sg13g2_buf_16 and its dummy loads
       drain into one strap's via stack. In run 13 the worst EM row was
       0.463 of the limit near the east edge, and in run 15 it is 0.496 on
       that follow-pin again (0.643 in run 14), with the worst static drops
       at the core_clk tree's buffers near y = 1,010 um. The rows pass.
       A grid change for that row, or padding between those buffers, is
       left for later work.
     - ``runs/run11.rst``, Electromigration; ``runs/run13.rst``
   * - scan boundaries in the sign-off
     - The sign-off's crossings check does not search shift mode, and its
       equivalence and gate simulation hold scan_en at 0, so the two lockup
       latches rest on the project's own checks (chain structure in CI, the
       boundaries' shift timing, the shift simulation with pad skew and its
       bypass self-test). The simulation has no cell delays and sees only
       the pad skew, not the clock trees.
     - ``runs/run11.rst``
   * - SPI after power-up
     - The flag that holds a frame cut by rst_n is cleared only while
       spi_csn is high, so a host that holds spi_csn low from power-up may
       find its first frame ignored. The interface asks for spi_csn high
       before the first frame, and the bench raises it with rst_n low.
     - ``interface.rst``, SPI target
   * - bench time
     - The twelve bench runs took 48 s together in run 15's sign-off run,
       over the 40 s that the sign-off tool advises (40 s in run 14's, 49 s
       in run 13's), which slows its gate simulation and mutant checks.
     - ``runs/run15.rst``
   * - hand-off views
     - The Liberty models write the supply pins as plain inputs, and the
       LVS netlist of ``make views`` has not been read by an LVS tool here;
       the sign-off's lvs check of the GDS stands.
     - Hand-off views above
