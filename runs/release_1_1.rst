Release 1.1
===========

Release 1.1 of horsefly_rx is revision 1.1 (carrier phase acquisition at
the start of every H-CPM burst, RTL freeze 1.1 at 5f0111d) built from a
clean checkout and signed off with the sign-off's release bars.
Its database is the same as run 10's (``runs/run10.rst``): the flow repeats
exactly at its pinned thread count.

Commits
-------

- Built from a fresh clone of commit e6f516f with ``build/`` a link to an
  empty folder: ``make signoff RECORD=1``, 05:00 to 06:53.
  The record it wrote equals the committed ``runs/signoff.csv`` (run 10's
  record) in every figure, so ``git status`` showed no change and there was
  no record to commit.
- Signed off with ``make signoff RELEASE=1`` in the same checkout, still at
  e6f516f, 06:56 to 07:18.
  Every stage of the flow kept its stamp, so the release run went straight
  to the sign-off step on the same database.
- ``make views`` and ``make reports`` on the release run's outputs,
  07:18 to 07:20.
- Release 1.1 is commit 2cfa46f, the commit that adds this record;
  the README names it, and CI (``.ci/run`` with an empty HOME on a fresh
  clone of 2cfa46f) passed its 14 checks in 14 minutes.
  Between e6f516f and 2cfa46f only ``README.md``, ``runs/``, ``doc/``
  and the GDS comparison with its self-test (``scripts/compare_gds``,
  ``tests/checks/``) change, none of them an input of a flow stage or of
  the sign-off run.

``make signoff`` cannot give ``--record`` and ``--release`` in one run (the
sign-off stops with "SIGNOFF ERROR: CI and releases compare figures with the
record; write it in a run of your own", and the Makefile refuses RECORD=1
with RELEASE=1), so the release is two runs of one checkout, the record
first, as for release 1.0 (``runs/release_1_0.rst``).

Stage times
-----------

From the result files' times and the logs of the build.

.. list-table::
   :header-rows: 1

   * - stage
     - ended
     - took
   * - start (``make signoff RECORD=1``)
     - 05:00
     -
   * - synthesis, floorplan
     - 05:01:06
     - 1 min
   * - placement with repair, clock trees
     - 05:07:40
     - 6.5 min
   * - global routing with repair
     - 05:13:07
     - 5.5 min
   * - detailed routing with antenna repair, final report, GDS
     - 05:45:30
     - 32 min
   * - sign-off parasitics, first ECO round with its routing and GDS
     - 06:13:30
     - 28 min
   * - sign-off parasitics, second ECO round with its routing and GDS
     - 06:26:58
     - 13.5 min
   * - seal ring and fill
     - 06:29:37
     - 2.5 min
   * - ``signoff run --record`` and the eight own checks
     - 06:53
     - 23.5 min
   * - ``signoff run --release`` and the eight own checks
     - 07:17:51
     - 21.5 min
   * - ``make views``, ``make reports`` on the release outputs
     - 07:19:56
     - 2 min (views 60 s, reports 61 s)

The build took 1 h 30 min to the sealed and filled GDS, against 2 h 08 min
for release 1.0's (``runs/release_1_0.rst``) and 2 h for run 10, whose
first ECO round was stopped and run again; detailed routing went through the same counts of violations as
run 10 (14,169, 4,426, 4,359, 248 and on to 0, then 138 to 0 after the
antenna repair).
Two other jobs ran beside the build and the sign-off runs: the extra-rules
DRC (below) and a rebuild of release 1.0 from its commit (README, Release
1.0), so the times are those of a shared machine.

Same database as run 10
-----------------------

The synthesized netlist, the global route (3,857,313 um, no overflow), the
ECO rounds' lines and the final DEF and netlist of ``eco2`` are equal to
run 10's, once the checkout's own path is taken out of the netlist's source
attributes (md5 of ``6_final.def`` and ``6_final.v`` with ``/work/<checkout>/``
removed).
The two sealed and filled GDS files differ only in dates:
``scripts/compare_gds`` (added with this record, and seen in
``tests/checks/run.sh`` to fail on a moved edge and on a file cut short)
walked both and found::

   compare_gds: passed, 15161557 records equal but for 1590 bytes of dates in 265 BGNLIB and BGNSTR records

The extra-rules DRC was still run on this release's own GDS (below).
The two ECO rounds gave, as in run 10::

   eco: before   slow  setup   0.307 ns (0 endpoints)  hold  -1.196 ns (17 endpoints)  slew 13  cap 3  fanout 4
   eco: before   fast  setup   4.581 ns (0 endpoints)  hold  -0.557 ns (38 endpoints)  slew 0  cap 1  fanout 4
   eco: 43 clock pins given a buffer beside them
   eco: 160 buffers in the reset tree, 159 made sg13g2_buf_8
   eco: 290 cells added, 161 resized, 0 removed, 475 nets to route again
   eco: 0 routing violations

   eco: before   slow  setup   0.264 ns (0 endpoints)  hold   0.233 ns (0 endpoints)  slew 0  cap 0  fanout 1
   eco: before   fast  setup   4.631 ns (0 endpoints)  hold   0.069 ns (0 endpoints)  slew 0  cap 0  fanout 1
   eco: 0 clock pins given a buffer beside them
   eco: 160 buffers in the reset tree, 0 made sg13g2_buf_8
   eco: repaired slow  setup   0.264 ns (0 endpoints)  hold   0.233 ns (0 endpoints)  slew 0  cap 0  fanout 0
   eco: repaired fast  setup   4.631 ns (0 endpoints)  hold   0.101 ns (0 endpoints)  slew 0  cap 0  fanout 0
   eco: 11 cells added, 0 resized, 0 removed, 64 nets to route again
   eco: 0 routing violations

The layout picture is run 10's, ``runs/pictures/run10_eco2.png``, since
the release database is the same: the full-size picture of the release
database, drawn by ``scripts/layout_picture.tcl``, is byte-equal to run
10's, and the reduced one differs from the committed file in no pixel
(ImageMagick ``compare -metric AE``: 0).

Record run
----------

``make signoff RECORD=1`` ended with the whole ``signoff run --record``
(``-j 8``) from 06:29:40 to about 06:52 and the eight own checks::

   PASS  bench        17 of 17 items passed, 32 s
   PASS  slack        78 of 78 items passed, 131 s
   PASS  clocks       44 of 44 items passed, 301 s
   PASS  power        5 of 5 items passed, 876 s
   PASS  gatesim      24 of 24 items passed, 877 s
   PASS  ir           2 of 2 items passed, 969 s
   PASS  mutants      2 of 2 items passed, 1209 s
   PASS  lvs          25 of 25 items passed, 1318 s
   PASS  drc          3 of 3 items passed, 1355 s
   N/A   record       17 figures were written to runs/signoff.csv, not compared
   SIGNOFF PASS horsefly_rx: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
   signoff: 8 passed, 0 failed

Release run
-----------

``make signoff RELEASE=1`` (``scripts/signoff_checks`` with ``-j 8
--release``) from 06:56:20; the ``signoff run`` ended at 07:16:41 and the own
checks at 07:17:51::

   PASS  lock         2 of 2 items passed, 0 s
   PASS  design       14 of 14 items passed, 1 s
   PASS  size         2 of 2 items passed, 10 s
   PASS  structure    6 of 6 items passed, 25 s
   PASS  placement    3 of 3 items passed, 44 s
   PASS  bench        17 of 17 items passed, 44 s
   PASS  antenna      1 of 1 items passed, 72 s
   PASS  grid         11 of 11 items passed, 89 s
   PASS  equiv        6 of 6 items passed, 114 s
   PASS  crossings    18 of 18 items passed, 122 s
   PASS  parasitics   3 of 3 items passed, 175 s
   PASS  macros       11 of 11 items passed, 186 s
   PASS  electrical   37 of 37 items passed, 186 s
   PASS  corners      18 of 18 items passed, 188 s
   PASS  slack        78 of 78 items passed, 189 s
   PASS  coverage     3 of 3 items passed, 191 s
   PASS  exceptions   3 of 3 items passed, 331 s
   PASS  constrained  33 of 33 items passed, 331 s
   PASS  clocks       44 of 44 items passed, 338 s
   PASS  sdc          44 of 44 items passed, 362 s
   PASS  routing      6 of 6 items passed, 596 s
   PASS  power        5 of 5 items passed, 799 s
   PASS  gatesim      24 of 24 items passed, 828 s
   PASS  ir           2 of 2 items passed, 890 s
   PASS  mutants      2 of 2 items passed, 1111 s
   PASS  lvs          25 of 25 items passed, 1132 s
   PASS  rtl          6 of 6 items passed, 1215 s
   PASS  drc          3 of 3 items passed, 1216 s
   N/A   levels       no macro is a hardened block with a gds and no netlist
   PASS  goals        2 of 2 items passed, 0 s
   N/A   faults       no [[fault]] is listed for this run
   PASS  record       19 of 19 items passed, 0 s
   SIGNOFF PASS horsefly_rx: 30 passed; not applicable: frozen, rebuilt, levels, faults
   signoff: signoff passed
   signoff: insertion_delay passed
   signoff: trunks passed
   signoff: electromigration passed
   signoff: utilization passed
   signoff: layers passed
   signoff: scan_shift passed
   signoff: reset_four_state passed
   signoff: 8 passed, 0 failed

The report says ``"release": true``, verdict PASS and nothing in
``not_run``; ``signoff/pending`` does not exist, so nothing is open.
The record check compared all 17 recorded figures with ``runs/signoff.csv``
and found each equal to its recorded value (setup_slack_ns 0.26301,
hold_slack_ns 0.10078, power_mw 44.229, die_area_um2 6.7234e+06,
synth_cells 46530, cell_area_um2 8.0108e+05, wire_length_um 2.9662e+06,
timed_endpoints 54582 among them).
The own checks gave the figures of run 10: insertion delay 3.255, 2.521 and
1.852 ns (core_clk, port_clk, spi_sck), 5 trunk nets with 0 misses, EM
worst 0.829 of the limit on Metal1 over 855,318 rows, utilization 54.56%
(+2.56 points from 52%, ceiling 60%), 49,482 routed signal and clock nets
under TopVia2, the eight chains shifting 768, 769 (five), 993 and 58
flops, and the four-state reset check.

Release 1.1 against release 1.0
-------------------------------

Release 1.0's figures are from ``runs/release_1_0.rst`` and the record
that its release run compared (``runs/signoff.csv`` at 0f7b770); release
1.1's from the release run above, its views and reports.

.. list-table::
   :header-rows: 1

   * - figure
     - release 1.0
     - release 1.1
   * - sign-off with ``--release``
     - SIGNOFF PASS, 30 checks, record 19 of 19
     - SIGNOFF PASS, 30 checks, record 19 of 19
   * - own checks
     - 8 of 8
     - 8 of 8
   * - setup slack, slow_1p08V_125C, worst of the four modes
     - +0.206 ns
     - +0.263 ns
   * - hold slack, fast_1p32V_m40C, worst of the four modes
     - +0.094 ns
     - +0.101 ns
   * - clock slew, typ_1p20V_25C
     - 111.5 ps
     - 69.4 ps
   * - insertion delay core_clk, port_clk, spi_sck
     - 3.234, 2.578, 1.878 ns
     - 3.255, 2.521, 1.852 ns
   * - power, workload, typ_1p20V_25C
     - 41.77 mW
     - 44.23 mW
   * - static IR drop VDD, VSS
     - 0.305%, 0.220%
     - 0.379%, 0.253%
   * - current from the six core supply pads, per rail
     - 34.73 mA
     - 36.78 mA
   * - EM, worst of the limit at 1.25 x current
     - 0.450 (Metal1)
     - 0.829 (Metal1)
   * - cells at synthesis, as the sign-off counts them (synth_cells)
     - 41,011
     - 46,530
   * - cell area (cell_area_um2)
     - 726,720 um2
     - 801,081 um2
   * - cells and macros over the core
     - 52.38%
     - 54.56% (+2.56 points from 52%)
   * - wire length
     - 2,784,000 um
     - 2,966,190 um
   * - timed endpoints
     - 51,244
     - 54,582
   * - scan flops, longest chain
     - 5,258, 993 (chain 6)
     - 5,665, 993 (chain 6)
   * - bench, twelve runs, in the release run
     - 34.3 s
     - 31.8 s
   * - coverage, lines and branches
     - 99.4%, 98.0%
     - 99.5%, 98.2%
   * - mutants, all and control
     - 27 of 30, 20 of 20
     - 28 of 30, 20 of 20
   * - gate simulation
     - 24 of 24 items
     - 24 of 24 items
   * - DRC, main rules and density (591 rules)
     - pass
     - pass
   * - DRC, extra rules (863 rules)
     - pass (closure run's GDS, the same database)
     - pass on the release GDS, 863 rules, 0 markers outside the kit's black boxes
   * - LVS
     - pass
     - pass
   * - die area
     - 6,723,360 um2
     - 6,723,360 um2
   * - worst setup slack at a board port (sb_data, slow)
     - +3.382 ns
     - +3.256 ns
   * - slowest clock to output of the Liberty view at 10 pF, slow_1p08V_125C
     - 7.100 ns, core_clk to irq
     - 7.779 ns, core_clk to irq
   * - instances of the LVS netlist
     - 156,091
     - 158,529
   * - bonding table
     - equal to ``doc/bonding_table.csv``
     - equal to ``doc/bonding_table.csv``
   * - bit errors of new subscribers, uniform carrier phases, 20 dB (``doc/model.rst``)
     - 11.8%
     - 0.32% (target 0.1%, missed)
   * - bursts over 10% wrong, new subscribers, 20 dB
     - 43.1%
     - 1.2% (target 0.5%, missed)
   * - bit errors of continuing subscribers, 20 dB
     - 11.0%
     - 0.41%

The performance rows are the model's (``python3 model/study.py``, 80-symbol
slots, 2,304 bursts and 327,168 bits each, 95% intervals in
``doc/model.rst``); the RTL is bit-exact with the model on every case, on
the RTL and both netlists (gatesim, 24 of 24 items).
The timing figures of the acquisition's own paths are not among the worst:
the slowest setup path is 1.0's, from ``u_detector.job3[16]`` to the
traceback's ``sbw_byte[1]`` (``runs/run10.rst``).
EM rises to 0.829 of the limit at a 0.44 um Metal1 follow-pin segment at
(1339.9, 1009.3) in the middle band, where the acquisition sits.
The clock-to-output of irq, an asynchronous output bounded by one core_clk
period (8.68 ns), grew by 0.68 ns at the slow corner and keeps +2.546 ns.

Extra DRC rules
---------------

The kit's extra rules are not part of the sign-off's drc check (591 rules,
``extra_rules = false``) nor of ``--release`` at this size.
They ran on this release's sealed and filled GDS with the configuration that
``make drc-extra`` writes (``signoff run ... --only drc -j 3``, beside the
sign-off runs, called directly with its own ``--out`` so as not to share
``make``'s stamps with the running build):

``signoff run`` with ``extra_rules = true``, 06:40 to 07:38, on the GDS of
the release's ``eco2`` results::

   PASS  drc          3 of 3 items passed, 3451 s
           note: not counted: 810 markers inside black boxes, where a bond pad meets its I/O cell (Pad.fR_M2, Pad.fR_M3, Pad.fR_M4, Pad.fR_M5, Pad.fR_TM1, Pad.fR_TM2)
   SIGNOFF PARTIAL horsefly_rx (not signed off): 1 passed; not run: lock, design, ... record

Its items: 0 shapes of the database missing from the GDS, 0 cells that
differ between the GDS and the database, and the deck ran 863 KLayout
rules and density with 0 markers outside the kit's black boxes (the SRAM
macros, bond pads, pad cells, corners and pad fillers, as in release 1.0).
The PARTIAL verdict is that of any ``--only`` run; this run signs nothing
off by itself.

The same configuration on run 10's GDS (``e7ba5c17...``), run earlier in
the same session, passed too: 863 rules, 0 markers, 810 markers inside
the kit's black boxes not counted, 52 minutes.

Views
-----

``make views`` on the release run's outputs (``build/views``, none
committed)::

   file                                            bytes
   horsefly_rx.cdl                               8729126
   horsefly_rx.gds                             175814648
   horsefly_rx.lef                                 16113
   horsefly_rx.v                                 6478089
   horsefly_rx_capture.sdc                         14901
   horsefly_rx_fast_1p32V_m40C.lib                 25272
   horsefly_rx_fast_1p32V_m40C.spef             45811532
   horsefly_rx_func.sdc                            14901
   horsefly_rx_mbist.sdc                           14901
   horsefly_rx_pg.v                              7963595
   horsefly_rx_shift.sdc                           14915
   horsefly_rx_slow_1p08V_125C.lib                 25271
   horsefly_rx_slow_1p08V_125C.spef             45811532
   horsefly_rx_typ_1p20V_25C.lib                   25269
   horsefly_rx_typ_1p20V_25C.spef               45811529

   horsefly_rx.lef: horsefly_rx, 3220 x 2088 um, 48 pins (4 supplies) on 64 bond pads, 165 obstruction rectangles

   corner                 arcs c-to-out checks  clock tree  other   slowest clock to output at 10 pF
   slow_1p08V_125C          60        8     46           6      0   7.779 ns, core_clk to irq
   typ_1p20V_25C            60        8     46           6      0   4.788 ns, core_clk to irq
   fast_1p32V_m40C          60        8     46           6      0   3.266 ns, core_clk to irq
   summary: passed

   check_lvs_netlist: passed, 158529 instances and 48 ports of horsefly_rx as in the database
   views: all done in 60 s

The die LEF is 1.0's in size, pins and obstructions (16,113 bytes, 48 pins,
165 rectangles), as the outline and pads are kept.

Reports
-------

``make reports`` on the same database and the release run's outputs
(``build/reports/summary.txt``, all but the step times)::

   Timing (timing.txt, timing/MODE.CORNER/)
     setup / hold WNS (ns)  slow_1p08V_125C  typ_1p20V_25C    fast_1p32V_m40C
     func                   +0.263 / +0.232  +3.451 / +0.176  +4.633 / +0.101
     shift                  +0.374 / +0.232  +3.719 / +0.176  +5.602 / +0.101
     capture                +0.263 / +0.232  +3.451 / +0.176  +4.633 / +0.101
     mbist                  +0.263 / +0.232  +3.451 / +0.176  +4.633 / +0.101
     0 failing endpoints and 0.000 ns TNS over all 12 runs
     setup WNS at slow_1p08V_125C +0.2630 ns (func, capture, mbist), sign-off +0.2630 ns, 0.0 ps apart
     hold WNS at fast_1p32V_m40C +0.1008 ns (func, shift, capture, mbist), sign-off +0.1008 ns, 0.0 ps apart
     every run within 10 ps of the sign-off figure
     36 of 36 reports and effective SDCs equal the sign-off's own

   Port budgets, worst slack of each group over the corners (ns)
     mode     group   dir     budget    delay (SDC)                                        setup    hold
     func     rx_*    input   2 / 22.6  2/22.6 port_clk                                    +9.063   +2.140
     func     sb_*    input   2 / 22.6  2/22.6 port_clk                                    +7.371   +2.318
     func     sb_*    output  0 / 22.6  0/22.6 port_clk                                    +3.256   +2.302
     func     spi_*   input   0 / 40    0/40 spi_sck                                       +55.020  +0.185
     func     spi_*   output  0 / 40    0/40 spi_sck                                       +50.213  +2.099
     func     scan_*  input   0 / 2.6   0/10.416 port_clk, 0/2.604 core_clk, 0/30 spi_sck  +2.565   +0.242
     func     scan_*  output  0 / 2.6   0/10.416 port_clk, 0/2.604 core_clk, 0/30 spi_sck  untimed  untimed
     shift    rx_*    input   0 / 12    0/12 port_clk                                      +24.785  +0.140
     shift    sb_*    input   0 / 12    0/12 port_clk                                      +23.093  +0.318
     shift    sb_*    output  0 / 12    0/12 port_clk                                      +18.978  +2.302
     shift    spi_*   input   0 / 12    0/12 spi_sck                                       +24.820  +0.185
     shift    spi_*   output  0 / 12    0/12 spi_sck                                       +20.013  +2.099
     shift    scan_*  input   0 / 12    0/12 core_clk, 0/12 port_clk, 0/12 spi_sck         +23.550  +0.242
     shift    scan_*  output  0 / 12    0/12 core_clk, 0/12 port_clk, 0/12 spi_sck         +17.755  +2.212
     capture  rx_*    input   2 / 22.6  2/22.6 port_clk                                    +9.063   +2.140
     capture  sb_*    input   2 / 22.6  2/22.6 port_clk                                    +7.371   +2.318
     capture  sb_*    output  0 / 22.6  0/22.6 port_clk                                    +3.256   +2.302
     capture  spi_*   input   0 / 40    0/40 spi_sck                                       +55.020  +0.185
     capture  spi_*   output  0 / 40    0/40 spi_sck                                       +50.213  +2.099
     capture  scan_*  input   0 / 2.6   0/10.416 port_clk, 0/2.604 core_clk, 0/30 spi_sck  +2.565   +0.242
     capture  scan_*  output  0 / 2.6   0/10.416 port_clk, 0/2.604 core_clk, 0/30 spi_sck  untimed  untimed
     mbist    rx_*    input   2 / 22.6  2/22.6 port_clk                                    +9.063   +2.140
     mbist    sb_*    input   2 / 22.6  2/22.6 port_clk                                    +7.371   +2.318
     mbist    sb_*    output  0 / 22.6  0/22.6 port_clk                                    +3.256   +2.302
     mbist    spi_*   input   0 / 40    0/40 spi_sck                                       +55.020  +0.185
     mbist    spi_*   output  0 / 40    0/40 spi_sck                                       +50.213  +2.099
     mbist    scan_*  input   0 / 2.6   0/10.416 port_clk, 0/2.604 core_clk, 0/30 spi_sck  +2.565   +0.242
     mbist    scan_*  output  0 / 2.6   0/10.416 port_clk, 0/2.604 core_clk, 0/30 spi_sck  untimed  untimed

   IR drop, static, at typ_1p20V_25C on the workload (ir.txt)
     VDD 4.546 mV, 0.379% (limit 1.6%), at clkbuf_7_67_0_core_clk_core_regs/VDD (1798.80, 1009.77); pads 6.5, 8.9, 1.3, 2.8, 9.4, 8.0 mA, 36.78 mA in all
     VSS 3.037 mV, 0.253% (limit 1.6%), at clkbuf_7_68_0_core_clk_core_regs/VSS (1727.76, 1005.87); pads 9.5, 7.5, 0.5, 0.2, 9.3, 9.8 mA, 36.78 mA in all

   EM at 1.25 x the ir currents against 60% of DCCURRENTDENSITY, worst of each layer (em.txt)
     layer      kind  DC limit    ratio  net  at (um)                                  current (A)  width, cuts
     Metal1     wire  1 mA/um     0.829  VDD  (1339.875 1009.260)-(1340.420 1009.260)  1.750e-04    0.440 um
     Via1       via   0.4 mA/cut  0.055  VDD  (1825.140 1009.040)-(1834.860 1009.480)  2.512e-04    24 cuts
     Metal2     wire  2 mA/um     0.067  VDD  (1330.205 1009.260)-(1332.665 1009.260)  1.879e-05    0.290 um
     Via2       via   0.4 mA/cut  0.055  VDD  (1825.140 1009.115)-(1834.860 1009.405)  2.512e-04    24 cuts
     Metal3     wire  2 mA/um     0.094  VDD  (309.000 1490.000)-(309.000 1540.000)    1.626e-03    18.000 um
     Via3       via   0.4 mA/cut  0.055  VDD  (1825.140 1009.115)-(1834.860 1009.405)  2.512e-04    24 cuts
     Metal4     wire  2 mA/um     0.136  VDD  (2821.215 1651.120)-(2821.215 1654.522)  3.670e-04    2.810 um
     Via4       via   0.4 mA/cut  0.055  VDD  (1825.140 1009.115)-(1834.860 1009.405)  2.512e-04    24 cuts
     Metal5     wire  2 mA/um     0.150  VDD  (2821.215 1651.120)-(2825.800 1651.120)  4.308e-04    3.000 um
     TopVia1    via   1.4 mA/cut  0.034  VDD  (1825.000 1008.630)-(1835.000 1009.890)  2.512e-04    11 cuts
     TopMetal1  wire  15 mA/um    0.046  VDD  (289.000 446.500)-(289.000 462.095)      6.001e-03    18.000 um
     TopVia2    via   10 mA/cut   0.029  VDD  (323.000 1685.330)-(338.000 1698.660)    5.765e-03    42 cuts
     TopMetal2  wire  16 mA/um    0.056  VDD  (295.000 1691.995)-(305.000 1691.995)    5.765e-03    13.330 um
     check_em: passed, 855318 rows of VDD VSS as 645377 wire segments and 38942 via arrays, 1.25 x current against 60% of DCCURRENTDENSITY, worst 0.829 on Metal1, 0 over the limit

   Bonding table (bonding_table.csv): 64 pads, south 22, east 15, north 14, west 13, equal to doc/bonding_table.csv

The board-port figures that chip integration reads moved against the board
by at most 0.13 ns from 1.0's: sb_data, sb_valid and sb_slot now change at their pads
between 2.35 ns (fast) and 7.82 ns (slow) after the rising edge at the
port_clk pad (1.0: 2.34 and 7.70 ns), and spi_miso between 2.15 and 6.79 ns
after the spi_sck edge (1.0: 2.21 and 7.35 ns), from the hold and setup
slacks above with the 0.05 ns hold and the 1.042 and 3.0 ns setup
uncertainties of port_clk and spi_sck (``doc/integration.rst``, Revision
1.1).

Release 1.0 rebuilt
-------------------

To see that release 1.0 stays buildable from its commit, a fresh clone of
0f7b770 with an empty ``build/`` ran ``make signoff`` (no record, no release
bars) beside the release 1.1 build, 05:01 to 07:08: the sealed and filled
GDS at 06:46, the ``signoff run`` (signoff 1.6d, ``-j 8``) to 07:06:47 and
the eight own checks to 07:08::

   PASS  bench        17 of 17 items passed, 88 s
   PASS  slack        78 of 78 items passed, 160 s
   PASS  gatesim      24 of 24 items passed, 572 s
   PASS  lvs          25 of 25 items passed, 1126 s
   PASS  drc          3 of 3 items passed, 1236 s
   PASS  record       19 of 19 items passed, 0 s
   figures: ... synth_cells=41011 ... cell_area_um2=7.2672e+05 wire_length_um=2.784e+06 power_mw=41.768 period_ns=8.68 setup_slack_ns=0.20574 hold_slack_ns=0.093555 timed_endpoints=51244 exceptions=22 excepted_endpoints=7804 max_delays_ns=8.68
   SIGNOFF PASS horsefly_rx: 30 passed; not applicable: frozen, rebuilt, levels, faults
   signoff: 8 passed, 0 failed

The record check compared the 17 figures with the ``runs/signoff.csv`` of
0f7b770, and every figure printed above is the recorded one.
Its sealed GDS has the size of release 1.0's GDS view (171,304,588 bytes,
``runs/release_1_0.rst``, Views).

Not run, and known weaknesses
-----------------------------

- The extra DRC rules are not part of the sign-off's drc check, nor of
  ``--release`` at this size; they ran beside it (above).
- The sign-off's lvs check compares the GDS with the netlist; the LVS
  netlist of ``make views`` has been checked only by
  ``scripts/check_lvs_netlist`` (instances and ports), not read by an LVS
  tool. The flow's own ``make lvs`` does not run as installed.
- The Liberty views write the supply pins as plain inputs.
- faults and levels had nothing to judge: no ``[[fault]]`` is listed, and no
  macro is a hardened block without a netlist.
- No silicon exists; every figure is from the tools named.
- Missed targets of revision 1.1 (``doc/model.rst``, Acquisition study, by
  ``model/study.py``, 2,304 bursts and 327,168 bits each): new subscribers
  with uniform carrier phases lose 0.36% of their bits at 40 dB and 0.32%
  at 20 dB (target 0.1%), and 1.2% of their bursts lose more than 10% of
  their bits at 20 dB (target 0.5%). The cube terms' self-noise within
  twelve symbols, with no stored sum, limits both.
- Aligned and locked starts in short slots lose more than in 1.0 (20-symbol
  slots 0.69% against 0.13%, the framing case 1% against 0.05%), because
  one symbol's estimate cannot confirm a stored state.
- The acquisition took 4,237 cells, above the 1,500 to 3,000 planned.
- Scan chain 6 (port_clk) holds 993 flops against 768 or 769 on chains 0
  to 5; it stays for the next revision.
- The power-grid sizing current of the specification (100 mA) lies above the
  measured current per rail; the EM check uses the measured currents.
- Mutant survivors 19 and 22 of 1.1's draw are listed with their reasons in
  ``doc/verification.rst``.
- The bench's twelve runs took 31.8 s in the release run and 34.7 s in
  the record run, on a machine shared with the jobs above, around the 40 s
  that the sign-off tool advises.
