Closure: the final database rebuilt and signed off
==================================================

The final database is run 08 after its two ECO rounds (flow variant
``eco2``), streamed with seal ring and fill.
The machine that held it was replaced twice, so it was built again from
committed files each time.
The first rebuild (commit 903bafa) reached its sign-off step, whose recorded
run was cut by the second replacement before its verdict (below, First
rebuild).
The second, which this record is about, is a fresh clone of commit d532a26
(RTL frozen at 86bc4a6) with ``build/`` a link to an empty folder, and
``make signoff RECORD=1``, started at 17:05.

Rebuild of d532a26
------------------

Times on this machine (15 cores, NUM_CORES = 4; a CI run of a8bf1a2 beside it
for the first 26 minutes), from the results' file times:

.. list-table::
   :header-rows: 1

   * - stage
     - ended
     - took
   * - start
     - 17:05
     -
   * - synthesis, floorplan
     - 17:06
     - 1.5 min
   * - placement with repair, clock trees
     - 17:15
     - 8 min
   * - global routing
     - 17:22
     - 7 min
   * - detailed routing (3,289 s) with antenna repair, final report, GDS
     - 18:22
     - 60 min
   * - sign-off parasitics, first ECO round with its routing
     - 18:52
     - 30 min
   * - sign-off parasitics, second ECO round
     - 19:06
     - 14 min
   * - seal ring and fill (``scripts/gds_fill.py``, 202 s)
     - 19:13
     - 7 min

The whole build took 2 h 8 min, against 3 h 48 min for the first rebuild,
which shared the machine with CI and gate simulation for much of its time.
Both ECO rounds repeated run 08's exactly (``runs/run08.rst``)::

   eco: before   slow  setup  -0.390 ns (1 endpoints)  hold  -1.159 ns (19 endpoints)  slew 12  cap 0  fanout 4
   eco: before   fast  setup   4.674 ns (0 endpoints)  hold  -0.541 ns (35 endpoints)  slew 0  cap 0  fanout 4
   eco: repaired slow  setup   0.211 ns (0 endpoints)  hold   0.204 ns (0 endpoints)  slew 0  cap 0  fanout 0
   eco: repaired fast  setup   4.674 ns (0 endpoints)  hold   0.100 ns (0 endpoints)  slew 0  cap 0  fanout 0
   eco: 156 cells added, 3 resized, 0 removed, 196 nets to route again

   eco: before   slow  setup   0.206 ns (0 endpoints)  hold   0.210 ns (0 endpoints)  slew 0  cap 0  fanout 1
   eco: before   fast  setup   4.668 ns (0 endpoints)  hold   0.057 ns (0 endpoints)  slew 0  cap 0  fanout 1
   eco: repaired slow  setup   0.206 ns (0 endpoints)  hold   0.210 ns (0 endpoints)  slew 0  cap 0  fanout 0
   eco: repaired fast  setup   4.668 ns (0 endpoints)  hold   0.101 ns (0 endpoints)  slew 0  cap 0  fanout 0
   eco: 4 cells added, 0 resized, 0 removed, 54 nets to route again

.. image:: pictures/closure_d532a26.png

The layout picture of ``eco2/6_final.odb`` (``scripts/layout_picture.tcl``,
scaled to 33%) has the same pixels as the first rebuild's.

Sign-off
--------

The sign-off step of ``make signoff RECORD=1`` (``scripts/signoff_checks``
with ``-j 8 --record``) started at 19:14, with the extra-rules DRC beside it;
the ``signoff run`` ended at 19:39 and the own checks at 19:41.
Its whole ``signoff run`` gave SIGNOFF PASS, and all eight own checks
passed::

   PASS  bench        17 of 17 items passed, 64 s
   PASS  equiv        6 of 6 items passed, 115 s
   PASS  crossings    18 of 18 items passed, 126 s
   PASS  coverage     3 of 3 items passed, 197 s
   PASS  electrical   37 of 37 items passed, 241 s
   PASS  slack        78 of 78 items passed, 243 s
   PASS  clocks       44 of 44 items passed, 498 s
   PASS  routing      6 of 6 items passed, 723 s
   PASS  gatesim      24 of 24 items passed, 745 s
   PASS  power        5 of 5 items passed, 758 s
   PASS  ir           2 of 2 items passed, 929 s
   PASS  lvs          25 of 25 items passed, 1373 s
   PASS  mutants      2 of 2 items passed, 1482 s
   PASS  drc          3 of 3 items passed, 1545 s
   N/A   levels       no macro is a hardened block with a gds and no netlist
   PASS  goals        2 of 2 items passed, 0 s
   N/A   faults       no [[fault]] is listed for this run
   N/A   record       17 figures were written to runs/signoff.csv, not compared
   SIGNOFF PASS horsefly_rx: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
   signoff: signoff passed
   signoff: insertion_delay passed
   signoff: trunks passed
   signoff: electromigration passed
   signoff: utilization passed
   signoff: layers passed
   signoff: scan_shift passed
   signoff: reset_four_state passed
   signoff: 8 passed, 0 failed

(The lines of lock, design, size, structure, placement, antenna, grid,
parasitics, corners, macros, constrained, exceptions, sdc and rtl, all PASS,
are left out here.)
The figures it wrote to ``runs/signoff.csv`` equal the committed ones.
The margins are those of run 08 after ECO: setup +0.206 ns (0.205743) at
slow_1p08V_125C, in func, capture and mbist alike, and hold +0.094 ns
(0.093555) at fast_1p32V_m40C, in shift.
The other figures of the run:

.. list-table::
   :header-rows: 1

   * - figure
     - closure run
   * - power on the workload, typ_1p20V_25C
     - 41.77 mW
   * - IR drop VDD / VSS
     - 0.305% / 0.220%
   * - clock slew, worst
     - 111.5 ps
   * - core_clk, port_clk, spi_sck insertion (``scripts/check_clocks``)
     - 3.234, 2.578, 1.878 ns
   * - EM, worst of the limit (``scripts/check_em``)
     - 0.450 (Metal1)
   * - utilization (``scripts/check_utilization``)
     - 52.38%
   * - bench, twelve runs
     - 33.0 s
   * - coverage, lines / branches
     - 99.415% / 98.025%
   * - mutants, all / control
     - 27 of 30 / 20 of 20 (survivors 18, 21, 30; control 107 set aside by rule)
   * - gate simulation
     - 24 of 24 items, twelve runs on the synthesized and the final netlist
   * - scan chains (``tests/scan/run.sh``)
     - 701 x 5, 702, 993, 58 flops, all shift
   * - layers (``scripts/check_layers``)
     - 44,602 signal and clock nets, 44,558 routed, none on TopVia2 or
       TopMetal2; 2 supply nets there

The drc check ran the kit's main rules and density (591 rules) with the extra
rules off, as the configuration sets them, and did not count 810 markers
inside the kit's black boxes, where a bond pad meets its I/O cell
(Pad.fR_M2 to Pad.fR_TM2).

Layer rule
----------

``scripts/check_layers`` passed in the closure run's own checks, as it did on
the first rebuild's ``eco2/6_final.odb`` (26 s)::

   check_layers: 44602 signal and clock nets, 44558 of them routed; 2 supply nets reach TopVia2 or TopMetal2
   check_layers: passed, TopVia2 and TopMetal2 carry supply nets alone

A copy with one routed segment of net _00017_ moved from TopMetal1 to
TopMetal2 (``tests/checks/spoil_layers.py``: DEF line 202404 then reads
``NEW TopMetal2 ( 1788980 1217160 ) ( * 1231440 )``) fails with exit 1::

   MISS signal net _00017_ has a wire on TopMetal2 at (1788.980, 1217.160)
   check_layers: FAILED, 1 signal or clock shapes on TopVia2 or TopMetal2

Extra DRC rules
---------------

``make drc-extra`` runs the sign-off's drc check alone with
``extra_rules = true``, the only key in which its configuration differs
from ``signoff/horsefly_rx.toml``, with its own ``--out``.
It ran once on the closure run's sealed and filled GDS
(``eco2/horsefly_rx.gds``), from 19:14 to 20:22 beside the two sign-off
runs, as the same commands (``signoff run build/drc_extra/horsefly_rx.toml
--only drc -j 4 --out build/signoff/horsefly_rx.drc_extra``), and passed::

   PASS  drc          3 of 3 items passed, 4067 s
           note: not counted: 810 markers inside black boxes, where a bond pad meets its I/O cell (Pad.fR_M2, Pad.fR_M3, Pad.fR_M4, Pad.fR_M5, Pad.fR_TM1, Pad.fR_TM2)
   deck: ran 863 KLayout rules, density; drc_violations 0

The deck ran 863 rules against the main run's 591, in six extra pieces
(``extra0`` to ``extra5``, 365 to 3,663 s each, side by side) beside the
main, density, front, back and wells pieces; every piece reports 0 errors,
the latch-up rules LU.a, LU.c and LU.c1 among them.
The 810 markers inside the kit's black boxes are those that the main-rule
run leaves out too.
A first look on the unfilled, unsealed ``base/6_final.gds`` of the first
rebuild (before ECO, 4,650 s) had failed only on density rules: AFil.g,
GFil.g and M1.j to M5.j (global density, one marker each), M2Fil.h (40),
M3Fil.h, M4Fil.h and M5Fil.h (10 each, 800 x 800 um windows). The fill of
``scripts/gds_fill.py`` serves them, and none is left on the final GDS.

Memory BIST with a faulty macro
-------------------------------

The bench run bist_fault (``doc/verification.rst``, Memory faults) passes on
the RTL in the sign-off bench check, and its negative case (the fault on
u_survivor1 while u_survivor0 is expected) failed with "BIST_FAIL ... reads
0020, expected 0010".
In the closure run the gatesim check passed all 24 items: the twelve runs,
bist_fault among them, on the synthesized and on the final netlist.
Before it, the gate simulation check alone on the first rebuild's
synthesized netlist and on the netlist of its floorplan database passed all
24 items in 633 s.
The CI runs of commits 903bafa and a8bf1a2 (``.ci/run`` with an empty HOME)
passed their 14 checks; their mutant checks, like the closure run's, caught
27 of 30 mutants and all 20 control mutants, with mutant 24 and control
mutant 108 caught by bist_fault.

First rebuild (903bafa)
-----------------------

A fresh clone of commit 903bafa was built with ``make signoff RECORD=1
RELEASE=1``.
The flow and both ECO rounds ran through with the same ECO lines as above;
the sign-off step then stopped with "SIGNOFF ERROR: CI and releases compare
figures with the record; write it in a run of your own", since ``--record``
and ``--release`` cannot be given together (``make signoff`` refuses the pair
since d532a26).
Its stage times were 2, 13, 11, 94, 72, 25 and 11 minutes for the stages of
the table above.

The recorded sign-off run started at 16:07 by hand on that database passed
every check that had ended (lock, design, size, structure, bench 17 of 17,
crossings, placement, equiv, parasitics, electrical 37 of 37, slack 78 of 78,
corners, antenna, coverage, grid, constrained, clocks 44 of 44, exceptions,
sdc, routing 6 of 6, macros, gatesim 24 of 24 in 1,161 s, power, ir, lvs 25 of
25 in 2,052 s, rtl, mutants) when the machine was replaced at 16:57, with
drc, levels, goals, faults and record still running. It gave no verdict, and
its database was lost with the machine.

