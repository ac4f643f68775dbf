Release 1.0
===========

Release 1.0 of horsefly_rx is the final database of run 08 after its two ECO
rounds (flow variant ``eco2``), rebuilt from a clean checkout and signed off
with the sign-off's release bars.

Commits
-------

- Built from a fresh clone of commit d532a26 with ``build/`` a link to an
  empty folder: ``make signoff RECORD=1``, 17:05 to 19:41 (the closure run,
  ``runs/closure.rst``).
- Signed off with ``make signoff RELEASE=1`` in the same checkout, moved to
  commit f8ef1c9 (the closure record), 20:00 to 20:25.
  Every stage of the flow kept its stamp, since no input of it changed
  between the two commits, so the release run went straight to the sign-off
  step on the same database.
- Tagged v1.0 on the commit that completes this record (it was first added
  in ce7c2f1).
- CI, ``.ci/run`` with an empty HOME on a fresh clone of ce7c2f1, passed its
  14 checks in 20 minutes (signoff_function 282 s: lock, design, bench,
  coverage, mutants).
  Between d532a26 and v1.0 only ``README.md``, ``runs/`` and ``doc/``
  changed (``git diff --stat d532a26 v1.0``).

``make signoff`` cannot give ``--record`` and ``--release`` in one run: the
sign-off stops with "SIGNOFF ERROR: CI and releases compare figures with the
record; write it in a run of your own", and the Makefile refuses RECORD=1
with RELEASE=1 since d532a26.
The release is therefore two runs of one checkout, the record first.

Stage times
-----------

.. list-table::
   :header-rows: 1

   * - stage
     - ended
     - took
   * - start (``make signoff RECORD=1``)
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
   * - detailed routing with antenna repair, final report, GDS
     - 18:22
     - 60 min
   * - sign-off parasitics, first ECO round with its routing
     - 18:52
     - 30 min
   * - sign-off parasitics, second ECO round
     - 19:06
     - 14 min
   * - seal ring and fill
     - 19:13
     - 7 min
   * - ``signoff run --record`` and the eight own checks
     - 19:41
     - 27 min
   * - the record committed (f8ef1c9), the checkout moved to it
     - 20:00
     - 
   * - ``signoff run --release`` and the eight own checks
     - 20:25
     - 25 min
   * - ``make views``, ``make reports`` on the release outputs
     - 20:34
     - 2 min (views 75 s, reports 67 s)

The extra-rules DRC ran beside the two sign-off runs (``runs/closure.rst``,
Extra DRC rules).

Release run
-----------

``make signoff RELEASE=1`` (``scripts/signoff_checks`` with ``-j 8
--release``) from 20:00:45; the ``signoff run`` ended at 20:24 and the own
checks at 20:25::

   PASS  lock         2 of 2 items passed, 0 s
   PASS  design       14 of 14 items passed, 2 s
   PASS  size         2 of 2 items passed, 10 s
   PASS  structure    6 of 6 items passed, 26 s
   PASS  bench        17 of 17 items passed, 35 s
   PASS  placement    3 of 3 items passed, 57 s
   PASS  antenna      1 of 1 items passed, 105 s
   PASS  grid         11 of 11 items passed, 117 s
   PASS  crossings    18 of 18 items passed, 130 s
   PASS  equiv        6 of 6 items passed, 188 s
   PASS  parasitics   3 of 3 items passed, 202 s
   PASS  electrical   37 of 37 items passed, 203 s
   PASS  corners      18 of 18 items passed, 205 s
   PASS  slack        78 of 78 items passed, 205 s
   PASS  coverage     3 of 3 items passed, 206 s
   PASS  macros       11 of 11 items passed, 263 s
   PASS  constrained  33 of 33 items passed, 568 s
   PASS  clocks       44 of 44 items passed, 568 s
   PASS  exceptions   3 of 3 items passed, 570 s
   PASS  sdc          44 of 44 items passed, 571 s
   PASS  routing      6 of 6 items passed, 669 s
   PASS  power        5 of 5 items passed, 677 s
   PASS  gatesim      24 of 24 items passed, 688 s
   PASS  ir           2 of 2 items passed, 784 s
   PASS  lvs          25 of 25 items passed, 1293 s
   PASS  rtl          6 of 6 items passed, 1311 s
   PASS  mutants      2 of 2 items passed, 1340 s
   PASS  drc          3 of 3 items passed, 1421 s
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

The report says ``"release": true`` and verdict PASS; ``signoff/pending``
does not exist, so nothing is open.
The record check compared all 17 recorded figures with ``runs/signoff.csv``
and found each equal to its recorded value (setup_slack_ns 0.20574,
hold_slack_ns 0.093555, power_mw 41.768, die_area_um2 6.7234e+06,
synth_cells 41011, wire_length_um 2.784e+06 among them).

Figures against the README
--------------------------

Every figure of the README's table that the release run measures came out
as the README gives it from the closure run; none moved:

.. list-table::
   :header-rows: 1

   * - figure
     - README (closure run)
     - release run
   * - setup, slow_1p08V_125C
     - +0.206 ns
     - +0.206 ns (0.205743)
   * - hold, fast_1p32V_m40C
     - +0.094 ns
     - +0.094 ns (0.093555)
   * - clock slew
     - 111.5 ps
     - 111.5 ps
   * - power on the workload
     - 41.77 mW
     - 41.77 mW
   * - IR drop VDD / VSS
     - 0.31% / 0.22%
     - 0.305% / 0.220%
   * - insertion delay core_clk, port_clk, spi_sck
     - 3.234, 2.578, 1.878 ns
     - 3.234, 2.578, 1.878 ns
   * - EM, worst of the limit
     - 0.450 (Metal1)
     - 0.450 (Metal1)
   * - utilization
     - 52.38%
     - 52.38%
   * - coverage, lines / branches
     - 99.4% / 98.0%
     - 99.415% / 98.025%
   * - mutants, all / control
     - 27 of 30 / 20 of 20
     - 27 of 30 / 20 of 20
   * - gate simulation
     - 24 of 24 items
     - 24 of 24 items
   * - bench, twelve runs
     - 33.0 s
     - 34.3 s (the extra-rules DRC and a trial of the views and reports ran
       beside it)
   * - die area
     - 6,723,360 um2
     - 6,723,360 um2

Views
-----

``make views`` on the release run's outputs (``build/views``, none
committed)::

   file                                            bytes
   horsefly_rx.cdl                               8384588
   horsefly_rx.gds                             171304588
   horsefly_rx.lef                                 16113
   horsefly_rx.v                                 5844674
   horsefly_rx_capture.sdc                         14901
   horsefly_rx_fast_1p32V_m40C.lib                 25272
   horsefly_rx_fast_1p32V_m40C.spef             41655020
   horsefly_rx_func.sdc                            14901
   horsefly_rx_mbist.sdc                           14901
   horsefly_rx_pg.v                              7181020
   horsefly_rx_shift.sdc                           14915
   horsefly_rx_slow_1p08V_125C.lib                 25270
   horsefly_rx_slow_1p08V_125C.spef             41655020
   horsefly_rx_typ_1p20V_25C.lib                   25267
   horsefly_rx_typ_1p20V_25C.spef               41655017

   horsefly_rx.lef: horsefly_rx, 3220 x 2088 um, 48 pins (4 supplies) on 64 bond pads, 165 obstruction rectangles

   corner                 arcs c-to-out checks  clock tree  other   slowest clock to output at 10 pF
   slow_1p08V_125C          60        8     46           6      0   7.100 ns, core_clk to irq
   typ_1p20V_25C            60        8     46           6      0   4.398 ns, core_clk to irq
   fast_1p32V_m40C          60        8     46           6      0   3.049 ns, core_clk to irq
   summary: passed

   views: check_lvs_netlist done in 3 s
   views: all done in 75 s
   check_lvs_netlist: passed, 156091 instances and 48 ports of horsefly_rx as in the database

Reports
-------

``make reports`` on the same database and the release run's outputs
(``build/reports/summary.txt``, first part)::

   Timing (timing.txt, timing/MODE.CORNER/)
     setup / hold WNS (ns)  slow_1p08V_125C  typ_1p20V_25C    fast_1p32V_m40C
     func                   +0.206 / +0.211  +3.448 / +0.153  +4.662 / +0.094
     shift                  +2.599 / +0.211  +5.100 / +0.153  +6.365 / +0.094
     capture                +0.206 / +0.211  +3.448 / +0.153  +4.662 / +0.094
     mbist                  +0.206 / +0.211  +3.448 / +0.153  +4.662 / +0.094
     0 failing endpoints and 0.000 ns TNS over all 12 runs
     setup WNS at slow_1p08V_125C +0.2057 ns (func, capture, mbist), sign-off +0.2057 ns, 0.0 ps apart
     hold WNS at fast_1p32V_m40C +0.0936 ns (func, shift, capture, mbist), sign-off +0.0936 ns, 0.0 ps apart
     every run within 10 ps of the sign-off figure
     36 of 36 reports and effective SDCs equal the sign-off's own

   Port budgets, worst slack of each group over the corners (ns)
     mode     group   dir     budget    delay (SDC)                                        setup    hold
     func     rx_*    input   2 / 22.6  2/22.6 port_clk                                    +8.945   +2.157
     func     sb_*    input   2 / 22.6  2/22.6 port_clk                                    +7.280   +2.171
     func     sb_*    output  0 / 22.6  0/22.6 port_clk                                    +3.382   +2.293
     func     spi_*   input   0 / 40    0/40 spi_sck                                       +53.579  +0.171
     func     spi_*   output  0 / 40    0/40 spi_sck                                       +49.645  +2.158
     func     scan_*  input   0 / 2.6   0/10.416 port_clk, 0/2.604 core_clk, 0/30 spi_sck  +2.682   +0.213
     func     scan_*  output  0 / 2.6   0/10.416 port_clk, 0/2.604 core_clk, 0/30 spi_sck  untimed  untimed
     shift    rx_*    input   0 / 12    0/12 port_clk                                      +24.667  +0.157
     shift    sb_*    input   0 / 12    0/12 port_clk                                      +23.002  +0.171
     shift    sb_*    output  0 / 12    0/12 port_clk                                      +19.104  +2.293
     shift    spi_*   input   0 / 12    0/12 spi_sck                                       +23.379  +0.529
     shift    spi_*   output  0 / 12    0/12 spi_sck                                       +19.446  +2.158
     shift    scan_*  input   0 / 12    0/12 core_clk, 0/12 port_clk, 0/12 spi_sck         +23.667  +0.213
     shift    scan_*  output  0 / 12    0/12 core_clk, 0/12 port_clk, 0/12 spi_sck         +18.390  +2.463
     capture  rx_*    input   2 / 22.6  2/22.6 port_clk                                    +8.945   +2.157
     capture  sb_*    input   2 / 22.6  2/22.6 port_clk                                    +7.280   +2.171
     capture  sb_*    output  0 / 22.6  0/22.6 port_clk                                    +3.382   +2.293
     capture  spi_*   input   0 / 40    0/40 spi_sck                                       +53.579  +0.529
     capture  spi_*   output  0 / 40    0/40 spi_sck                                       +49.645  +2.158
     capture  scan_*  input   0 / 2.6   0/10.416 port_clk, 0/2.604 core_clk, 0/30 spi_sck  +2.682   +0.213
     capture  scan_*  output  0 / 2.6   0/10.416 port_clk, 0/2.604 core_clk, 0/30 spi_sck  untimed  untimed
     mbist    rx_*    input   2 / 22.6  2/22.6 port_clk                                    +8.945   +2.157
     mbist    sb_*    input   2 / 22.6  2/22.6 port_clk                                    +7.280   +2.171
     mbist    sb_*    output  0 / 22.6  0/22.6 port_clk                                    +3.382   +2.293
     mbist    spi_*   input   0 / 40    0/40 spi_sck                                       +53.579  +0.171
     mbist    spi_*   output  0 / 40    0/40 spi_sck                                       +49.645  +2.158
     mbist    scan_*  input   0 / 2.6   0/10.416 port_clk, 0/2.604 core_clk, 0/30 spi_sck  +2.682   +0.213
     mbist    scan_*  output  0 / 2.6   0/10.416 port_clk, 0/2.604 core_clk, 0/30 spi_sck  untimed  untimed

   IR drop, static, at typ_1p20V_25C on the workload (ir.txt)
     VDD 3.665 mV, 0.305% (limit 1.6%), at clkbuf_7_23__f_core_clk_core_regs/VDD (1585.20, 1008.75); pads 6.2, 8.5, 1.2, 2.6, 8.7, 7.4 mA, 34.73 mA in all
     VSS 2.642 mV, 0.220% (limit 1.6%), at clkbuf_7_19__f_core_clk_core_regs/VSS (1545.36, 1005.87); pads 9.1, 7.2, 0.5, 0.2, 8.6, 9.1 mA, 34.73 mA in all

   EM at 1.25 x the ir currents against 60% of DCCURRENTDENSITY, worst of each layer (em.txt)
     layer      kind  DC limit    ratio  net  at (um)                                  current (A)  width, cuts
     Metal1     wire  1 mA/um     0.450  VDD  (1236.260 1039.500)-(1236.320 1040.170)  5.618e-05    0.260 um
     Via1       via   0.4 mA/cut  0.025  VDD  (1625.140 1009.040)-(1634.860 1009.480)  1.149e-04    24 cuts
     Metal2     wire  2 mA/um     0.040  VDD  (2884.625 1009.260)-(2887.085 1009.260)  1.117e-05    0.290 um
     Via2       via   0.4 mA/cut  0.025  VDD  (1625.140 1009.115)-(1634.860 1009.405)  1.149e-04    24 cuts
     Metal3     wire  2 mA/um     0.087  VDD  (309.000 1490.000)-(309.000 1540.000)    1.505e-03    18.000 um
     Via3       via   0.4 mA/cut  0.025  VDD  (1625.140 1009.115)-(1634.860 1009.405)  1.149e-04    24 cuts
     Metal4     wire  2 mA/um     0.131  VDD  (2821.215 1651.120)-(2821.215 1654.522)  3.534e-04    2.810 um
     Via4       via   0.4 mA/cut  0.031  VDD  (2819.810 1649.620)-(2822.620 1652.620)  2.117e-04    36 cuts
     Metal5     wire  2 mA/um     0.144  VDD  (2821.215 1651.120)-(2825.800 1651.120)  4.150e-04    3.000 um
     TopVia1    via   1.4 mA/cut  0.030  VSS  (1175.000 874.380)-(1177.520 877.380)    1.220e-04    6 cuts
     TopMetal1  wire  15 mA/um    0.043  VDD  (289.000 446.500)-(289.000 462.095)      5.610e-03    18.000 um
     TopVia2    via   10 mA/cut   0.027  VDD  (323.000 1685.330)-(338.000 1698.660)    5.373e-03    42 cuts
     TopMetal2  wire  16 mA/um    0.052  VDD  (295.000 1691.995)-(305.000 1691.995)    5.373e-03    13.330 um
     check_em: passed, 813427 rows of VDD VSS as 605733 wire segments and 38942 via arrays, 1.25 x current against 60% of DCCURRENTDENSITY, worst 0.450 on Metal1, 0 over the limit

   Bonding table (bonding_table.csv): 64 pads, south 22, east 15, north 14, west 13, equal to doc/bonding_table.csv

Not run, and known weaknesses
-----------------------------

- The kit's extra DRC rules are not part of the sign-off's drc check, nor of
  ``--release`` at this size; they ran once with ``make drc-extra``
  (``runs/closure.rst``, Extra DRC rules).
- The sign-off's lvs check compares the GDS with the netlist; the LVS
  netlist of ``make views`` has been checked only by
  ``scripts/check_lvs_netlist`` (instances and ports), not read by an LVS
  tool. The flow's own ``make lvs`` does not run as installed.
- The Liberty views write the supply pins as plain inputs.
- faults and levels had nothing to judge: no ``[[fault]]`` is listed, and no
  macro is a hardened block without a netlist.
- No silicon exists; every figure is from the tools named.
- The known weaknesses of this revision are those of the README and of
  ``doc/integration.rst``, Known weaknesses: the carrier loop's pull-in
  range, scan chain 6 at 993 flops, the power-grid sizing current, mutant
  survivors 18, 21 and 30, and the bench time.
