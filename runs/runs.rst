Runs
====

Every run of the flow that decided something, in order.
Timing is at slow_1p08V_125C with 5% derates and the locked uncertainties,
from the flow's own report after the stage named (ideal clocks before the
clock tree); hold is at fast_1p32V_m40C.
Area is the flow's design area (cells and macros) and its share of the core.

.. list-table::
   :header-rows: 1

   * - run
     - commit (RTL)
     - LANES
     - stage reached
     - WNS core_clk (ns)
     - TNS (ns)
     - hold WNS (ns)
     - overflow
     - DRC
     - area (um2, utilization)
   * - 01
     - working tree before 30eeb1b
     - 3
     - placement with repair
     - -0.070
     - -0.168
     - not read
     - not routed
     - not routed
     - 1,688,341 (48%)
   * - 02
     - d4a8a96
     - 3
     - placement with repair
     - -0.004
     - -0.005
     - 0.00
     - not routed
     - not routed
     - 1,686,737 (48%)
   * - 03
     - 0d84995
     - 4
     - placement with repair
     - +0.038
     - 0.000
     - 0.01
     - not routed
     - not routed
     - 1,692,275 (48%)

   * - 05
     - 53441db
     - 4
     - clock trees with repair
     - +0.03
     - 0.000
     - +0.05
     - not routed
     - not routed
     - 1,745,081 (50%)

   * - 05, routed
     - 53441db
     - 4
     - GDS with seal ring
     - -0.839 (sign-off)
     - -3.788
     - -1.946 (scan_in)
     - 0
     - 0 router, deck not finished
     - 1,751,627 (49.8%)

   * - 06
     - 86bc4a6
     - 4
     - clock trees, first outline
     - +0.022
     - 0.000
     - +0.05
     - not routed
     - not routed
     - 1,773,485 (50.45%)

   * - 06, new outline
     - 86bc4a6
     - 4
     - detailed routing, stopped
     - -0.356 (global route)
     - -7.5
     - +0.05
     - 0
     - 2,068 after pass 6
     - not read

   * - 07
     - 86bc4a6
     - 4
     - detailed routing, stopped
     - -0.321 (global route)
     - -6.1
     - +0.05
     - 0
     - 62 after pass 7
     - 1,713,200 (50.2% placed)

   * - 08
     - 86bc4a6
     - 4
     - detailed routing from run 07's tree, Metal4 blocked over macros
     - -0.321 (global route)
     - -6.1
     - +0.05
     - 0
     - 0 after 17 passes and antenna repair
     - as run 07

   * - 08, signed off before ECO
     - 86bc4a6
     - 4
     - GDS with seal ring and fill, whole sign-off run
     - -0.390 (sign-off)
     - -0.390
     - -1.159 (shift, rx_data)
     - 0
     - 0 router, drc and lvs pass
     - 724,070 cells (52.30% with macros)

   * - 08, two ECO rounds
     - 86bc4a6
     - 4
     - sealed GDS of variant eco2, whole sign-off run with record
     - +0.206 (sign-off)
     - 0.000
     - +0.094
     - 0
     - 0 router, drc and lvs pass
     - 726,720 cells (52.38% with macros)

   * - 08, rebuilt (closure run)
     - d532a26 (RTL 86bc4a6)
     - 4
     - clean checkout to the sealed GDS of variant eco2, whole sign-off run with record: SIGNOFF PASS
     - +0.206 (sign-off)
     - 0.000
     - +0.094
     - 0
     - 0 router, drc and lvs pass
     - 726,720 cells (52.38% with macros)

   * - 08, release 1.0
     - f8ef1c9 (database of d532a26)
     - 4
     - the closure run's database, whole sign-off run with --release: SIGNOFF PASS
     - +0.206 (sign-off)
     - 0.000
     - +0.094
     - 0
     - 0 router, drc and lvs pass
     - 726,720 cells (52.38% with macros)

   * - 09 (revision 1.1)
     - 5f0111d
     - 4
     - global route
     - -0.07 (global route)
     - -0.15
     - +0.05
     - 0
     - not routed
     - 1,851,488 (54.1%)

   * - 09, two ECO rounds
     - 5f0111d
     - 4
     - sealed GDS of variant eco2, whole sign-off run: recovery from rst_n in the test modes and one clock pin's slew fail
     - +0.363 (sign-off, func); -0.231 recovery (shift, capture)
     - 0.000 (func)
     - +0.100
     - 0
     - 0 router, drc and lvs pass
     - 795,286 cells (54.39% with macros)

   * - 10 (revision 1.1)
     - b1c277d, then 38c816b for the ECO rounds (RTL 5f0111d)
     - 4
     - clean checkout to the sealed GDS of variant eco2, whole sign-off run with record: SIGNOFF PASS
     - +0.263 (sign-off)
     - 0.000
     - +0.101
     - 0
     - 0 router, drc and lvs pass
     - 801,081 cells (54.56% with macros)

   * - 10, release 1.1
     - e6f516f (RTL 5f0111d)
     - 4
     - clean checkout to the sealed GDS of variant eco2 (the same database as run 10), whole sign-off run with record, then with --release: SIGNOFF PASS
     - +0.263 (sign-off)
     - 0.000
     - +0.101
     - 0
     - 0 router, drc and lvs pass; extra rules pass (863 rules)
     - 801,081 cells (54.56% with macros)

   * - 11 (revision 1.2)
     - a90a1fd (RTL 5f0111d)
     - 4
     - placement to the sealed GDS of variant eco2 with the balanced chains, whole sign-off run with record: SIGNOFF PASS
     - +0.213 (sign-off)
     - 0.000
     - +0.100
     - 0
     - 0 router, drc and lvs pass
     - 799,240 cells (54.51% with macros)

   * - 11, release 1.2
     - 7069c1e (RTL 5f0111d)
     - 4
     - clean checkout to the sealed GDS of variant eco2 (the same database as run 11), whole sign-off run with record, then with --release: SIGNOFF PASS
     - +0.213 (sign-off)
     - 0.000
     - +0.100
     - 0
     - 0 router, drc and lvs pass; extra rules pass (863 rules, on run 11's GDS)
     - 799,240 cells (54.51% with macros)

   * - 12 (revision 1.2.1)
     - ad750ce
     - 4
     - synthesis to detailed routing, stopped at pass 14 (381 violations over u_window1's pins)
     - -0.23 (global route)
     - -0.86
     - not read
     - 0
     - 381 router
     - 1,855,464 with macros (54%, flow's figure)

   * - 13 (revision 1.2.1)
     - 875ca05, ECO step of 33000c8
     - 4
     - synthesis to the sealed GDS of variant eco2, whole sign-off run with record: SIGNOFF PASS
     - +0.086 (sign-off)
     - 0.000
     - +0.101
     - 0
     - 0 router, drc and lvs pass
     - 812,982 cells (54.91% with macros)

   * - 14 (revision 1.2.2)
     - 301c57e, crossing entry of a23e283
     - 4
     - synthesis to the sealed GDS of variant eco2, whole sign-off run with record: SIGNOFF PASS
     - +0.077 (sign-off)
     - 0.000
     - +0.099
     - 0
     - 0 router, drc and lvs pass
     - 815,177 cells (54.97% with macros)
   * - 15 (revision 1.2.3)
     - 5e33b3e, third ECO round of a40e521
     - 4
     - synthesis to the sealed GDS of variant eco2, sign-off with setup
       failed (-0.460 ns, one ECO round's estimated buffer); third ECO
       round to eco3, whole sign-off run with record: SIGNOFF PASS
     - +0.088 (sign-off)
     - 0.000
     - +0.100
     - 0
     - 0 router, drc and lvs pass
     - 815,422 cells (54.98% with macros)
   * - 16 (revision 1.2.4)
     - RTL of 5e33b3e, ring spacing of 2ab65cb
     - 4
     - floorplan (TopMetal2 ring sides 5 um apart) to the sealed GDS of
       variant eco3, whole sign-off run with record: SIGNOFF PASS
     - +0.016 (sign-off)
     - 0.000
     - +0.101
     - 0
     - 0 router, drc and lvs pass; TopMetal2 under the kit's Magic rules
       pass
     - 815,321 cells (54.98% with macros)
   * - 17 (revision 1.2.5)
     - 095ef6c, ECO stage of 33e6b5c
     - 4
     - synthesis to the sealed GDS of variant eco3 (the ECO stage run
       again from the routed database after an EST-0104 stop), sign-off
       with crossings failed on one stale name; whole sign-off run with
       record at 46626c9: SIGNOFF PASS
     - +0.016 (sign-off)
     - 0.000
     - +0.073
     - 0
     - 0 router, drc and lvs pass; extra DRC rules and TopMetal2 under the
       kit's Magic rules pass
     - 913,090 cells (57.84% with macros)

Records: ``run01.rst``, ``run02.rst``, ``run03.rst``, ``run05.rst``,
``run06.rst``, ``run07.rst``, ``run08.rst``, ``closure.rst``, ``release_1_0.rst``,
``run09.rst``, ``run10.rst``, ``release_1_1.rst``, ``run11.rst``, ``release_1_2.rst``,
``run12.rst``, ``run13.rst``, ``run14.rst``, ``run15.rst``, ``run16.rst``,
``run17.rst``.
Run 04 built clock trees on run 03 and is described in ``run05.rst``.
