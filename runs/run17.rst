Run 17: markers at the ingress, a core_clk queue and a 7-bit job count (revision 1.2.5)
=======================================================================================

Run 17 is the flow of revision 1.2.5 from synthesis, four threads, in the
main checkout.
The RTL is that of commit 095ef6c (the mend of cut instants in a row,
``doc/design_review.rst``, B1), with the constraints and flow hooks of
revision 1.2.4; the ECO stage is that of commit 33e6b5c, and the recorded sign-off ran at
commit 46626c9.
Times are UTC on the day of the run.

Cause
-----

A cut instant was completed only when the scheduler met the next
instant's first record, and an instant cut inside channel 0's record wrote
its zero record only when the next frame byte cut it in turn.
In the case of four instants cut in a row (frame bytes at port_clk cycles
0, 1,200, 3,599 and 3,600), the completions of the first three all waited
for the last two frame bytes: 253 zero records at two core_clk cycles each,
while the fourth instant's records arrived at the full rate.
The 16-record ingress FIFO filled, each record that found it full was
dropped, and the scheduler, which numbers an instant's records by their
order, took every later record as the channel six before its own.
The completions also brought some 64 channel-symbols due at once, and the
6-bit job count wrapped with nothing to hold them back.

Fix
---

* Every frame byte writes a marker {tag, 1, 0} into the ingress FIFO, and
  the scheduler completes the open instant with zero records when the
  marker reaches it, so a completion never waits for a later instant.
* The 16-record crossing FIFO is followed by a 16-record queue in core_clk
  (``rtl/ingress_queue.v``). A 32-record crossing FIFO, tried first at
  commit 3727554, put about 1,800 flops in port_clk, which no longer fit
  the two scan chains that ``flow/scan_stitch.tcl`` and
  ``constraints/ports.sdc`` give that domain: global placement stopped in
  the stitching.
* The job count has seven bits, and from 120 the scheduler leaves records
  in the queue.
* A marker or record that meets the full FIFO spills the rest of its
  instant, so no later record is taken as another channel.
* The prefilter takes the zero record from the scheduler's pf_zero instead
  of a 48-bit compare of the FIFO word.

With the rule on frame bytes of ``doc/interface.rst`` (no n x 1,200 port_clk
cycles hold more than n + 1 frame bytes), ``tests/bunching/run.sh`` peaks at
17 of the 32 records and a job count of 60, 57 and 51 at LANES 3, 4 and 6.

Stages
------

.. list-table::
   :header-rows: 1

   * - stage
     - ended
     - figures
   * - synthesis
     - 09:56
     - 50,819 cells at synthesis as the sign-off counts them,
       6,594 flops (5,781 in run 16)
   * - floorplan, global placement with stitching, placement
     - 10:05
     - 1,236 cells beside the macro pins they alone drive; eight chains of
       824 and 825 flops (bound 833), 182,606 um of chain wire
   * - clock trees
     - 10:07
     - WNS -0.26 ns, TNS -1.15 ns (estimated)
   * - global route
     - 10:16
     - no overflow, 4,277,275 um (run 16: 3,972,751), WNS -0.29 ns, TNS
       -1.00 ns
   * - detailed route, final report and GDS
     - 11:01
     - 0 violations
   * - first ECO round
     - 12:31
     - 382 cells added, 189 resized, the dummy load clkload4 removed, 564
       nets routed again, 103 far clock pins given a buffer
   * - second ECO round
     - 12:46
     - 14 cells added, 1 resized, 72 nets routed again
   * - third ECO round, seal ring and fill
     - 13:05
     - no cell changed, 54 nets routed again
   * - sign-off with record at d365905
     - 13:35
     - SIGNOFF FAIL on crossings alone (28 checks passed); 10 of 11 own
       checks passed, the sign-off run itself failing
   * - recorded sign-off and own checks at 46626c9
     - 14:06
     - SIGNOFF PASS, 29 checks; 11 of 11 own checks

Detailed routing went through 15,370, 5,090, 4,774, 318, 45, 28, 26, 26, 14,
14, 9, 9 and 0 violations, then 272, 34, 23, 2, 2 and 0, and 60, 5, 5, 1, 1
and 0 in the two rounds of antenna repair.

ECO rounds
----------

The ECO stage ran twice before it completed.
The first attempt (commit ebe8883) removed clkload4 inside the clock fanout
step, after the resizer's estimate, and the next insert_buffer stopped with
EST-0104 (inconsistent parasitics state); commit 33e6b5c moves the removal
ahead of the estimate.
Before that, the three rounds of revision 1.2.4's ECO stage had run to the
third round, which stopped when ``flow/eco.tcl`` was edited while it ran:
OpenROAD reads its script as it goes, so the process continued in the
edited text (``Error: eco.tcl, 439 wrong # args``).
Their first two rounds left clkbuf_leaf_4_core_clk_core at a fanout of 9
(two flops, two pins of u_window2's macro, the dummy load clkload4 and four
antenna diodes), because the clock fanout step did not count the diodes that
the sign-off's STA counts::

   Pin                                   Limit Fanout  Slack
   clkbuf_leaf_4_core_clk_core/X             8      9        (VIOLATED)

The completed rounds, each against the sign-off parasitics of its input::

   eco: before   slow  setup  -0.537 ns (10 endpoints)  hold  -1.309 ns (18 endpoints)  slew 28  cap 4  fanout 8
   eco: before   fast  setup   4.597 ns (0 endpoints)  hold  -0.619 ns (30 endpoints)  slew 0  cap 0  fanout 8
   eco: clkload4 removed from clknet_leaf_4_core_clk_core
   eco: repaired slow  setup   0.036 ns (0 endpoints)  hold   0.254 ns (0 endpoints)  slew 0  cap 0  fanout 0
   eco: 382 cells added, 189 resized, 1 removed, 564 nets to route again
   eco: before   slow  setup  -0.176 ns (1 endpoints)  hold   0.262 ns (0 endpoints)  slew 2  cap 0  fanout 1
   eco: repaired slow  setup   0.155 ns (0 endpoints)  hold   0.262 ns (0 endpoints)  slew 0  cap 0  fanout 0
   eco: 14 cells added, 1 resized, 0 removed, 72 nets to route again
   eco: before   slow  setup   0.016 ns (0 endpoints)  hold   0.261 ns (0 endpoints)  slew 0  cap 0  fanout 0
   eco: before   fast  setup   4.594 ns (0 endpoints)  hold   0.073 ns (0 endpoints)  slew 0  cap 0  fanout 0
   eco: 0 cells added, 0 resized, 0 removed, 54 nets to route again

The worst setup endpoint before the first two rounds was the tracker's
window word u_core.u_detector.u_tracker.word_a[31] (-0.584 and -0.176 ns
in the resizer's view).
The third round found no miss, so it changed no cell; the rounds repair
setup with a margin of 0, and hold at fast is +0.073 ns, where run 16's
third round had +0.101 ns.

Sign-off
--------

The first record run failed the crossings check alone:
``u_core.u_ingress_fifo.rd_bin[4]: matches no crossing that an earlier
entry has not taken``.
Synthesis had merged that bit with the read pointer's Gray top bit since
revision 1.2.2 (run 14), and the crossing list named it; on this RTL it
keeps rd_gray[4] instead, which the rd_gray entry covers.
Commit 46626c9 drops the name, and ``signoff run --only crossings`` passed
before the record run was repeated on the same database.

The record run passed every check on the same database::

   SIGNOFF PASS horsefly_rx: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
   setup/func/slow_1p08V_125C 0.015889 ns (at least 0), u_core.u_detector.cycle[6]$_DFF_PN0_/Q to u_core.u_detector.u_tracker.word_a[31]$_DFFE_PP_/D
   drop/VDD 0.36817 % (at most 1.6), 4.42 mV at clkbuf_7_20__f_core_clk_core_regs (1591.44, 1008.75)
   drop/VSS 0.28175 % (at most 1.6), 3.38 mV at clkbuf_7_22__f_core_clk_core_regs (1610.16, 1020.99)
   signoff: 11 passed, 0 failed

.. list-table::
   :header-rows: 1

   * - figure
     - run 16 (revision 1.2.4)
     - run 17
   * - setup, slow_1p08V_125C, worst mode
     - +0.016 ns
     - +0.016 ns (func, capture and mbist)
   * - hold, fast_1p32V_m40C, worst mode
     - +0.101 ns
     - +0.073 ns
   * - shift boundaries, setup and hold
     - +15.5 ns, +17.8 ns
     - +15.1 ns, +18.1 ns
   * - clock slew, typ_1p20V_25C
     - 63.1 ps
     - 75.5 ps
   * - insertion delay, core_clk, port_clk, spi_sck
     - 3.411, 2.582, 1.868 ns
     - 3.377, 2.710, 1.870 ns
   * - power, workload
     - 46.10 mW
     - 51.96 mW
   * - static IR drop, VDD and VSS
     - 0.338%, 0.237%
     - 0.368%, 0.282%
   * - EM, worst of the limit
     - 0.495 (Metal1)
     - 0.704 (Metal1, VSS at (1,602, 1,021) um)
   * - utilization
     - 54.98%
     - 57.84%
   * - cells at synthesis, sign-off count
     - 47,291
     - 50,819
   * - flops, scan chains
     - 5,781; 722 or 723 a chain
     - 6,594; 824 or 825 a chain
   * - coverage, mutants
     - 99.4%, 97.8%; 28 of 30, 20 of 20
     - 99.3%, 97.8%; 29 of 30, 20 of 20
   * - bench, twelve runs together
     - 38 s
     - 41.6 s
   * - routed signal and clock nets
     - 49,947 of 49,991
     - 54,442 of 54,486
   * - DRC (591 rules and density), LVS
     - pass, pass
     - pass, pass
   * - DRC, extra rules (863)
     - not run
     - pass, 0 markers outside the kit's black boxes (``make drc-extra``,
       13:06 to 14:06)
   * - TopMetal2 under the kit's Magic rules
     - pass
     - pass

Power rises by 5.86 mW to 51.96 mW, of which 21.1 mW is sequential and
26.5 mW clock power. The ingress queue's 800 storage flops run on core_clk
without a clock gate; run 16's split of power was not read, so their share
of the rise is not measured.
The mutant draw caught 29 of 30 here: the tool set mutant 19 (the
prefilter's done_q without a reset) aside by its rule and drew another,
where CI's run of the same RTL kept it as a survivor (28 of 30).
``make reports`` on this database: 0 failing endpoints over the 12 mode and
corner runs, every run within 10 ps of the sign-off; the spi_* inputs hold
by +0.110 ns at worst and spi_miso meets the interface's window with
+49.9 ns of setup and +2.16 ns of hold. ``make views`` wrote every view, and
``scripts/check_lvs_netlist`` passes on its LVS netlist (158,699 instances,
48 ports). Not run on this database: a release run.

.. image:: pictures/run17_eco3.png

The picture is the final database (``scripts/layout_picture.tcl``, scaled
to 33%).
