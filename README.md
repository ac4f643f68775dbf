# Horsefly-RX

Horsefly-RX is a 96-channel P25 Phase 2 TDMA site receiver in IHP SG13G2.
It takes channelized samples of two diversity antennas over a byte-serial
board port, demodulates the inbound H-CPM bursts of every channel with a
16-state reduced-state Viterbi detector (four correlator lanes, a phase
index per state, two tracebacks), detects neighbour sites' H-DQPSK on
channels in monitor mode, and returns two 4-bit soft bits per channel and
symbol.
It runs at 115.2 MHz, with about 36,400 standard cells (not counting
buffers; 32,100 in release 1.0) and eight SRAM macros,
flat inside a 64-pad ring, built with OpenROAD-flow-scripts and the Tcl hooks
in `flow/`.

![The final database of revision 1.2.5 (run 17 after three ECO rounds)](runs/pictures/run17_eco3.png)

The head of this repository is **revision 1.2.5**, which repairs the
board port for cut instants in a row: records were lost at the full ingress
FIFO, later records were taken as the wrong channels, and the scheduler's
job count wrapped (Revision 1.2.5 below).
Revision 1.2.4 set the core ring's TopMetal2 sides 5 um apart for the kit's
rule TM2.bR, 3 um apart in every earlier database, and its run 16 stays in
`runs/run16.rst`; revision 1.2.3 repaired the SPI target of revision 1.2.2,
where a frame cut by rst_n was taken as a new one (Revision 1.2.3 below).
Revision 1.2.2 repaired two defects of revision 1.2.1 at the board port,
and its run 14 stays in `runs/run14.rst`; revision 1.2.1 repaired five
defects of release 1.2 (`runs/run13.rst`).
The database of 1.2.5 is run 17, laid out from synthesis with three ECO
rounds and signed off at commit 46626c9 with SIGNOFF PASS (29 checks) and
all eleven own checks passing; it is not a release. Runs 16 (revision 1.2.4, f3b0e1e) and 15 (revision 1.2.3,
a40e521) stay in `runs/run16.rst` and `runs/run15.rst`.
Three releases stand in this repository, all signed off and released.
**Release 1.2** is commit fd0b42c (Release 1.2 below): it balances the
eight scan chains across the three clock domains, 708 flops each with a
lockup latch at each of the two domain boundaries, so a pattern load takes
708 shift cycles against 993 (`doc/specification.rst`, Scan). It is a test
change: the RTL (freeze 1.1, 5f0111d), the synthesized netlist, the outline,
the pads and the bonding table are 1.1's. Its release run, from a fresh
clone of 7069c1e with an empty `build/`, ended in SIGNOFF PASS at
horsefly_rx with `--release` (30 checks, the record among them) and all ten
own checks passing, and rebuilt the database of run 11 exactly
(`runs/release_1_2.rst`).
**Release 1.0** is commit 0f7b770 (Release 1.0 below).
**Release 1.1** is commit 2cfa46f (Release 1.1 below): it adds
acquisition of the carrier phase at the start of every H-CPM burst, so that
a burst with arbitrary carrier phases on its two antennas is demodulated
(`doc/specification.rst`, Carrier phase acquisition), with the RTL frozen
at 5f0111d.
Its release run, from a fresh clone of e6f516f with an empty `build/`,
ended in SIGNOFF PASS at horsefly_rx with `--release` (30 checks, the
record among them) and all eight own checks passing, and rebuilt the
database of run 10 exactly (`runs/release_1_1.rst`).
Three of revision 1.1's performance targets are missed (Status below).
The outline of 1.0 stays: core 2.50 x 1.368 mm, die 3.22 x 2.088 mm
(die_area_um2 = 6,723,360), fixed from 52% at 1.0's RTL freeze, and 1.1
fills 54.56% of it.
Every figure below names its release or run; the release 1.1 figures come
from its release run and equal run 10's, the release 1.2 figures from its
release run, equal to run 11's, and the revision 1.2.5 figures from run
17's recorded sign-off (`runs/run17.rst`, `runs/signoff.csv`).

| target | specification | release 1.0 (closure run, d532a26) | release 1.1 (release run of e6f516f, the database of run 10) | release 1.2 (release run of 7069c1e, the database of run 11) | revision 1.2.5 (run 17, 46626c9) |
|---|---|---|---|---|---|
| core_clk | 115.2 MHz (8.68 ns) | setup +0.206 ns at slow_1p08V_125C, worst of the four modes | setup +0.263 ns at slow_1p08V_125C, worst of the four modes | setup +0.213 ns at slow_1p08V_125C, worst of the four modes | setup +0.016 ns at slow_1p08V_125C, worst of the four modes (func, capture and mbist) |
| hold | no negative slack | +0.094 ns at fast_1p32V_m40C | +0.101 ns at fast_1p32V_m40C | +0.100 ns at fast_1p32V_m40C; shift boundaries +18.0 ns | +0.073 ns at fast_1p32V_m40C; shift boundaries +15.1 ns setup, +18.1 ns hold |
| slew, capacitance, fanout | Liberty and SDC limits | no pin over | no pin over | no pin over | no pin over |
| clock slew | at most 150 ps | 111.5 ps at typ_1p20V_25C | 69.4 ps at typ_1p20V_25C | 55.8 ps at typ_1p20V_25C | 75.5 ps at typ_1p20V_25C |
| channel capacity | 96 channels or more | 126 (152 cycles per channel-symbol) | 126 (152 cycles per channel-symbol) | 126 (152 cycles per channel-symbol) | 126 (152 cycles per channel-symbol) |
| cells | about 32,000; 1.1 about 1,500 to 3,000 more | 32,130 without buffers (41,039 with) at RTL freeze | 36,367 without buffers (46,558 with) at RTL freeze 1.1, 4,237 more | 36,367 without buffers at RTL freeze 1.1, the same netlist | 50,819 at synthesis as the sign-off counts them (47,291 in run 16; the ingress queue adds 813 flops) |
| bench | every run passes | 12 of 12 runs, 33.0 s | 12 of 12 runs, 31.8 s in the release run (47 s in run 10's, 19 s alone) | 12 of 12 runs, 31.5 s in run 11 | 12 of 12 runs, 41.6 s together in the recorded sign-off run |
| coverage | 90% of lines and branches | 99.4% of lines, 98.0% of branches | 99.5% of lines, 98.2% of branches | 99.5% of lines, 98.2% of branches | 99.3% of lines, 97.8% of branches |
| mutants | 85% of 30, 70% of 20 control | 27 of 30, 20 of 20 control | 28 of 30, 20 of 20 control; the acquisition's 12 targeted mutants all caught | 28 of 30, 20 of 20 control | 29 of 30, 20 of 20 control |
| utilization | the outline of 52% at 1.0's RTL freeze, at most 60% | 52.38% routed, cells and macros over the core | 54.56%, +2.56 points from 52% | 54.51%, +2.51 points from 52% | 57.84%, +5.84 points from 52% |
| insertion delay | at most 3.5 ns per clock pad | core_clk 3.234, port_clk 2.578, spi_sck 1.878 ns | core_clk 3.255, port_clk 2.521, spi_sck 1.852 ns | core_clk 3.287, port_clk 2.556, spi_sck 1.875 ns | core_clk 3.377, port_clk 2.710, spi_sck 1.870 ns |
| power | workload over four symbol periods | 41.77 mW at typ_1p20V_25C | 44.23 mW at typ_1p20V_25C | 43.42 mW at typ_1p20V_25C | 51.96 mW at typ_1p20V_25C |
| static IR drop | at most 1.6% | VDD 0.31%, VSS 0.22% | VDD 0.38%, VSS 0.25% | VDD 0.36%, VSS 0.23% | VDD 0.37%, VSS 0.28% |
| EM at 1.25 x current | under 60% of the DC limit | worst 0.450 of the limit (Metal1) | worst 0.829 of the limit (Metal1) | worst 0.747 of the limit (Metal1) | worst 0.704 of the limit (Metal1) |
| DRC, main rules | clean | pass on the sealed and filled GDS | pass on the sealed and filled GDS | pass on the sealed and filled GDS | pass on the sealed and filled GDS |
| DRC, extra rules | clean | pass, 863 rules, 0 markers outside the kit's black boxes (`make drc-extra`) | pass, 863 rules, 0 markers outside the kit's black boxes (the configuration of `make drc-extra` on the release GDS) | pass, 863 rules, 0 markers outside the kit's black boxes (`make drc-extra` on run 11's GDS, equal to the release GDS but for dates) | pass, 863 rules, 0 markers outside the kit's black boxes (`make drc-extra` on run 17's GDS) |
| TopMetal2, rule TM2.bR | the kit's rules | broken: the core ring's TopMetal2 sides 3 um apart, as `flow/pdn.tcl` drew them up to revision 1.2.3; not checked at the release | broken, the same ring | broken, the same ring | pass (`scripts/check_tm2_wide`, the kit's Magic rules) |
| LVS | clean | pass | pass | pass | pass |
| gate simulation | every run on both netlists | 24 of 24 items | 24 of 24 items | 24 of 24 items | 24 of 24 items |
| equivalence, crossings | proved, listed | pass | pass | pass (crossings do not search shift mode) | pass (crossings do not search shift mode) |
| scan | eight chains shift | all eight, 5,258 flops | all eight, 5,664 flops (chain 6: 993) | all eight, 5,664 flops, 708 per chain, five pad skews; a netlist without its lockup latches fails | all eight, 6,594 flops, 824 or 825 per chain, five pad skews; a netlist without its lockup latches fails |
| layers | signal and clock nets on Metal1 to TopMetal1, TopMetal2 supply only | pass | pass, 49,482 routed signal and clock nets | pass | pass, 54,442 routed signal and clock nets |
| die area | at most 6,723,360 um2 | 6,723,360 um2 | 6,723,360 um2 | 6,723,360 um2 | 6,723,360 um2 |
| bit errors, new subscribers, uniform phases, 20 dB | at most 0.1% (1.1) | 11.8% | 0.32% (missed) | 0.32% (missed), the same RTL | as 1.2, the filter's function unchanged |
| bursts over 10% wrong, 20 dB | at most 1 in 200 (1.1) | 43.1% | 1.2% (missed) | 1.2% (missed), the same RTL | as 1.2 |
| bit errors at 7 dB against aligned starts | at most 1.25 times (1.1) | | 1.04 times (met) | 1.04 times (met), the same RTL | as 1.2 |
| continuing subscribers, 20 dB | no worse than 1.0 (1.1) | 11.0% | 0.41% (met) | 0.41% (met), the same RTL | as 1.2 |

The performance rows come from `python3 model/study.py` on 80-symbol slots,
2,304 bursts and 327,168 bits each, with 95% intervals in
`doc/model.rst` (Acquisition study) and `runs/study/`.

## Status

Revision 1.2.5 (cut instants in a row), closed: when the zero completions
of several cut instants fell due together, the ingress FIFO filled while
the next instant's records arrived at the full port rate, each record that
found it full was lost and every later record of that instant was taken as
another channel, and the scheduler's 6-bit job count could pass 63 and wrap,
at LANES 3, 4 and 6, although each instant kept to its own 1,200 port_clk
cycles (`doc/design_review.rst`, B1). An instant cut inside channel 0's
record wrote its zero record only when the next frame byte cut it, and the
scheduler completed a cut instant only when it met the next instant's first
record, so the completions of three instants could wait for the same frame
bytes. Every frame byte now writes a marker into the ingress FIFO, and the
scheduler completes the cut instant as soon as the marker reaches it; a
16-record queue in core_clk follows the 16-record crossing FIFO; the job
count has seven bits, and from 120 the scheduler leaves records in the
queue; a record that meets a full FIFO is dropped with the rest of its
instant, so none is taken as another channel (`doc/specification.rst`,
Prefilter). `doc/interface.rst` (Board port input) states the rule under
which no record is lost: no n x 1,200 port_clk cycles hold more than n + 1
frame bytes, which every instant kept inside its own window satisfies.
Case cutrow, four cuts in a row with frame bytes at port_clk cycles 0,
1,200, 3,599 and 3,600, runs in the framing run at LANES 4 and in `tests/lanes` at LANES 3
and 6; it checks every soft bit against the model, every round, and
FRAME_ERRORS and RX_DROPPED (+4 and +11, the partial records only). On
revision 1.2.4's RTL it stops on the job-count assertion at LANES 4 and 3
and loses six records at LANES 6; on 1.2.5 it passes
(`doc/verification.rst`, Cut instants in a row). `tests/bunching/run.sh`
plays 272 patterns bunched as far as the rule allows, cuts whose frame
bytes come 433, 3,159 and 30 cycles apart among them, at LANES 3, 4 and
6: every run passes, the ingress backlog peaks at 17 of 32 records and the
job count at 60, 57 and 51, against the hold at 120; on 1.2.4's RTL 748 of
792 runs fail. The stated figures hold: 152 cycles per channel-symbol and a
capacity of 126 at LANES 4 (bench), 195 and 110 cycles at LANES 3 and 6
(`tests/lanes`, capacities 98 and 174), bytes at the full port rate
(backtoback), 16 and 2 prefilter cycles a record and zero record and the
restart's 512 cycles (`tb/unit/front`). Run 17, laid out from synthesis, is
signed off with SIGNOFF PASS (29 checks) and all eleven own checks passing
(`runs/run17.rst`). Every step of `flow/eco.tcl` runs in each round, so no
ECO script or patch is left outside the build.

Revision 1.2.5 (documents), closed: `doc/interface.rst` (Resets) and
`doc/integration.rst` (Power-up and reset) said that rst_n resets every
flop; they now except the flag that holds a cut SPI frame, which only
spi_csn high clears outside test mode. `doc/interface.rst` (Board port
input) now says that a slot_sync rise whose frame byte comes after rst_n or
CTRL[1] has reset the port tags nothing, so the restart waits for the next
tag.

Revision 1.2.5, open (`doc/design_review.rst`, B4;
`doc/integration.rst`, Known weaknesses):
- CTRL = 0x0004 written over 0x0001 starts BIST but releases the datapath
  reset for one core_clk cycle first.
- Setup margin at slow is +0.016 ns and hold at fast +0.073 ns (run 17; +0.016
  and +0.101 ns in run 16). The ECO rounds repair with a margin of 0, so
  they leave a path that meets timing as it stands.
- Each ECO round sizes the buffers it adds on estimated wires, so a round
  can leave a miss that only the next sign-off shows.
- At the job count's hold (120), which only frame bytes beyond the port
  rule reach, the oldest window word of a phase-3 channel is overwritten 18
  core_clk cycles after its job is taken; the tracker reads it in the job's
  first cycle, so the soft bits hold with no margin (`tb/unit/front`, hold
  run).
- Power is 51.96 mW on the workload against 46.10 mW in run 16, and
  utilization 57.84% against 54.98%, under the ceiling of 60%. The ingress
  queue's 800 storage flops run on core_clk without a clock gate; their
  share of the power was not measured.
- Frame bytes denser than the port rule were tried at the top level by hand
  only (`tests/bunching/README.rst`); the spill at a full ingress FIFO and
  the hold are checked in the port and scheduler unit benches. The check of
  case cuts' counters relies on Verilator starting the player first in its
  fork (`doc/verification.rst`, Not covered).
- pdngen's pad straps on the south side stop 2 um short of the ring and it
  draws none on the north side, so the core ring takes its supply from the
  pad ring on the east and west sides alone; the sign-off's ir check
  includes the pad ring's rails.
- The worst EM row is 0.704 of the limit on Metal1 (it passes; 0.495 in
  run 16).
- The bench's twelve runs took 41.6 s together in the recorded sign-off,
  over the 40 s that the tool advises; case cutrow adds about 1.6 s.
- A release was not run on run 17's database (`make views` and
  `make reports` were: every view written, `scripts/check_lvs_netlist`
  passing on 158,699 instances and 48 ports, and 0 failing endpoints in the
  12 timing runs, each within 10 ps of the sign-off).

Revision 1.2.4 (TopMetal2 ring spacing), closed: the core ring's
horizontal sides, on TopMetal2, stood 3 um apart over the core's width,
which breaks the kit's rule TM2.bR (5.0 um beside a line wider than 5.0 um
along a parallel run of more than 50 um) at (1609.92, 342.38) and
(1609.92, 1747.96) um. `flow/pdn.tcl` now sets them 5 um apart; the
TopMetal1 sides, which have no such rule, keep 3 um (`doc/integration.rst`,
Power grid). The sign-off's drc does not report this rule, and neither does
the kit's KLayout deck run by itself, whose TM2.bR measures the space from
the layer's own wide part; the kit's Magic rules do. `scripts/check_tm2_wide`
runs them on the TopMetal2 shapes of the sealed GDS in `make signoff`; it
found 8 marker boxes on the grid before the change and none after, and its
self-test in CI fails two 15 um bars 3 um apart (`doc/verification.rst`,
Checks beside the testbench). Run 16, from the floorplan with run 15's
synthesis and RTL, is signed off with SIGNOFF PASS (29 checks) and all
eleven own checks (`runs/run16.rst`). Every earlier database of this
repository, the three releases included, was drawn by the same ring line
of `flow/pdn.tcl` on the same outline, so it has the 3 um sides and breaks
TM2.bR; their GDS files were not rebuilt and checked here.

Revision 1.2.4, open when it was signed off, and carried into 1.2.5's
list above but for the cut instants, closed in 1.2.5:
- rx_frame held high over three or more bytes cut an instant at each byte,
  and the zero completions filled the ingress FIFO and could wrap the
  scheduler's job count.
- CTRL = 0x0004 written over 0x0001 starts BIST but releases the datapath
  reset for one core_clk cycle first.
- Setup margin at slow is +0.016 ns (run 16; +0.088 ns in run 15, +0.213 ns
  in release 1.2), on the scheduler's state[2] to the prefilter's sample
  register; the limit is met. The ECO rounds repair setup with a margin of
  0, so they leave a path that meets timing as it stands.
- Each ECO round sizes the buffers it adds on estimated wires, so a round
  can leave a miss that only the next sign-off shows.
- pdngen's pad straps on the south side stop 2 um short of the ring and it
  draws none on the north side, so the core ring takes its supply from the
  pad ring on the east and west sides alone; the sign-off's ir check
  includes the pad ring's rails.
- The worst EM row is on the Metal1 follow-pin at y = 1,009 um (0.495 of
  the limit; it passes).
- The kit's extra DRC rules and `make views` were not run on run 16's
  database.

Revision 1.2.3 (SPI frame cut by rst_n), closed: when rst_n rose while
spi_csn was low, the SPI target took the rest of the host's frame as a new
frame, so a write cut after its fifth edge wrote 0x0002 to CTRL and one cut
over its eleventh edge read ID and drove spi_miso inside the write. A flop
that the first rising spi_sck edge of a frame sets and only spi_csn high
clears now holds the shift logic after such a release until spi_csn rises
(`rtl/spi_target.v`; `doc/interface.rst`, SPI target; `doc/specification.rst`,
Clocks and resets). In test mode rst_n resets it, as every other reset.
chip_reset pulses rst_n inside two write frames (1 MHz after edge 5, and
10 MHz over edge 11) and then expects every register at its reset value,
the restart done and spi_miso 0 throughout; it fails 4 checks on 1.2.2's
RTL and passes now, and the SPI unit bench does the same (`doc/verification.rst`,
Runs). The other logic that frames an outside transfer was read in the RTL:
the board port starts byte assembly only at an rx_frame after every reset,
and the slot_sync edge was repaired in 1.2.2. The figures stated before
still hold: 152 cycles per channel-symbol and a capacity of 126 at LANES 4
(195 and 110 cycles at LANES 3 and 6 in `tests/lanes`), 16 and 2 prefilter
cycles a record and zero record, and the restart's 512 cycles, all checked
by the bench and unit benches. Run 15 is signed off with SIGNOFF PASS and
all ten own checks (`runs/run15.rst`) after a third ECO round, which the
Makefile now runs: the second round's sign-off missed setup by 0.460 ns
behind a buffer that the round had sized on an estimated wire. `make
reports` on run 15 gives spi_csn's removal check +0.215 ns and spi_miso
changing 2.16 to 6.79 ns after the spi_sck edge (`doc/integration.rst`,
Revision 1.2.3). Every step of `flow/eco.tcl` runs in each round, so no ECO
script or patch is left outside the build.

Revision 1.2.2 (slot tag across a port reset, frame errors in one cycle),
closed: two defects of revision 1.2.1, each with bench checks that fail on
1.2.1's RTL and pass on the repair (`doc/verification.rst`, Runs). A
slot_sync level still high when rst_n or CTRL[1] released the port tagged
the first instant taken after the release, one instant off the slot
boundary (port_reset and chip_reset, with resets released under a held
slot_sync); now a rise counts only once slot_sync has been sampled low out
of reset (`doc/interface.rst`, Board port input). A misaligned tag on an
instant cut inside channel 0's record counted one framing error, not two
(framing, instant 86 of case cuts); the frame-error counter now keeps a
backlog as RX_DROPPED does (`doc/design_review.rst`, B2). The port unit
bench covers both too. The other synchronized signals that feed a change
detector (the SPI request toggle, the rx counters' parities) are cleared in
the same reset as their sources, as read in the RTL. The figures stated before still hold: 152
cycles per channel-symbol and a capacity of 126 at LANES 4 (195 and 110
cycles at LANES 3 and 6 in `tests/lanes`), 16 and 2 prefilter cycles a
record and zero record, and the restart's 512 cycles, all checked by the
bench and unit benches. Run 14 is signed off with SIGNOFF PASS and all ten
own checks (`runs/run14.rst`) after the crossing list took the name that
synthesis now keeps for the ingress FIFO's top pointer bit. Every ECO step
of `flow/eco.tcl` runs on this database, so no ECO script or patch is left
outside the build.

Revision 1.2.3, open when it was signed off, and carried into 1.2.4's
list above but for the bench time (38 s in run 16):
- rx_frame held high over three or more bytes cuts an instant at each byte,
  and the zero completions fill the ingress FIFO and can wrap the
  scheduler's job count, so the soft-bit stream runs behind until the next
  restart; the scheduler needs back-pressure on the ingress for this.
- CTRL = 0x0004 written over 0x0001 starts BIST but releases the datapath
  reset for one core_clk cycle first.
- Setup margin at slow is +0.088 ns, against +0.213 ns in release 1.2;
  the limit is met, and the worst paths are listed in `runs/run15.rst`.
- Each ECO round sizes the buffers it adds on estimated wires, so a round
  can leave a miss that only the next sign-off shows; run 15 needed a third
  round for this, and a future change may need another.
- The worst EM row is on the Metal1 follow-pin at y = 1,009 um (0.496 of
  the limit; it passes).
- The bench's twelve runs took 48 s together in run 15's sign-off, over the
  40 s that the tool advises.
- The kit's extra DRC rules and `make views` were not run on run 15's
  database.

Revision 1.2.1 (board-port repair), closed: five defects of release 1.2,
each with a bench check that fails on 1.2's RTL and passes on the repair
(`doc/verification.rst`, Runs): records lost at the ingress FIFO at the
full port rate (backtoback with odd instants 624 cycles late, and case
cuts), records lost after the restart's first tagged instant is cut early,
an instant cut inside channel 0's record vanishing with its tag, a slot tag
refused in a datapath soft reset or BIST tagging a later instant, and
CTRL = 0x0005 written from 0x0000 starting BIST. The prefilter takes 16
core_clk cycles a record (28 before) and 2 a zero record, the window macros
are cleared in the restart's 512 cycles, and the ingress FIFO stays 16
records deep (`doc/specification.rst`, Prefilter). The documents give the
restart's 512 init cycles (4.4 us), the full RX_DROPPED rule, the framing of
refused bytes, a BIST start while busy and STATUS[1]
(`doc/interface.rst`). Run 12 stopped in detailed routing on nets that
crossed u_window1 to its pins (`runs/run12.rst`); each SRAM wrapper now
keeps its own BIST registers and `flow/macro_pin_cells.tcl` places macro
pin drivers beside their pins. Run 13 is signed off with SIGNOFF PASS and
all ten own checks, after an ECO step that buffers a far lockup latch
clock pin (`runs/run13.rst`). Its open items are carried into revision
1.2.2's above, where the frame-error count is closed.

Revision 1.2 (balanced scan chains), closed: the specification's scan
section with the chain rule, the lockup latch and the 2 ns tester skew; the
design review's findings R16 to R19 and A1 to A7; the stitching of eight
chains of 708 flops (bound 715), chain 1 spi_sck then core_clk and chain 7
port_clk then core_clk, each boundary through a lockup latch; shift
constraints that time the two boundaries against one tester edge with the
skew while the functional crossings keep their exceptions; the chain check
in CI (`scripts/check_chains`, with nine self-test rows); the shift
simulation with the three clock pads driven apart in five skews, and its
self-test that fails a netlist with the latches bypassed; the own check of
the boundaries' shift timing (`scripts/check_boundaries`); run 11, SIGNOFF
PASS with all ten own checks passing, and its record (`runs/signoff.csv`,
`runs/run11.rst`), with the synthesized netlist and the bonding table equal
to 1.1's.
The sign-off's crossings check does not search shift mode, and its
equivalence and gate simulation hold scan_en at 0, so the latches and the
chains rest on those own checks; no check fails, so no pending row stands.

Release 1.2, closed: a clean-checkout record run and `--release` run with
SIGNOFF PASS and all ten own checks, `make views` and `make reports` on that
database (`runs/release_1_2.rst`).

Revision 1.2, open: a grid change at the clock tree's centre, where the
worst EM row and the worst static drop lie (`runs/run11.rst`,
Electromigration), is left for later work.

Revision 1.1, closed: the model study of six acquisition candidates on the
revision's count (`model/study.py`, `doc/model.rst`, `runs/study/`); the
specification's acquisition section, with the lock test, gears and every
rounding, and its RTL freeze at 5f0111d with the cell count; the design
review's findings R11 to R15; the cases with uniform carrier phases (framing
keeps 1.0's aligned starts), a new subscriber on each parity at every slot
(workload), continuing subscribers and monitor to H-CPM changes (slots); the
acquisition in the RTL (`rtl/acquisition.v`), its unit bench and twelve
targeted mutants (`tb/unit/detector/`); the bench on the RTL and both
netlists; the utilization check holding the outline and a 60% ceiling; the
scan stitching that keeps each synchronizer's first stage ahead of its
second; two ECO steps (distant clock pins, the reset tree's weak buffers);
run 10, SIGNOFF PASS with every own check passing, and its record
(`runs/signoff.csv`); the bonding table regenerated from run 10's database,
equal to 1.0's; release 1.1, a clean-checkout record run and `--release`
run with SIGNOFF PASS, `make views` and `make reports` on that database, and
the kit's extra DRC rules on its GDS, and release 1.0 rebuilt from its
commit with SIGNOFF PASS and its recorded figures (`runs/release_1_1.rst`).

Revision 1.1, open:
- Three targets of the revision are missed after the study's attempts
  (`doc/model.rst`, Acquisition study): new subscribers with uniform phases
  lose 0.36% of their bits at 40 dB and 0.32% at 20 dB (target 0.1%), and
  1.2% of their bursts lose more than 10% (target 0.5%). The self-noise of
  the cube terms within twelve symbols, with no stored sum, limits them.
- Aligned and locked starts in short slots lose more bits than in 1.0
  (`doc/model.rst`, Performance), and the acquisition took 4,237 cells,
  above the 1,500 to 3,000 planned.

Closed in release 1.0: the specification, interface and design review (`doc/`); the
bit-accurate reference model and its cases (`model/`, `tests/cases/`); the
whole RTL at full size, frozen at commit 86bc4a6 (`rtl/`); the
self-checking testbench with twelve runs (`tb/`), among them bist_fault,
which plants a stuck-at bit at the read data of one 512x64 and one 512x32
macro through the macro model (`tb/macro_models.sv`) and expects BIST_FAIL
to name exactly that macro, and unit benches (`tb/unit/`); constraints for
the four modes (`constraints/`); the outline from 52% utilization; the flow
from the RTL to detailed routing (`flow/`), with the scan chains, the clock
trees and their trunk rule, and Metal4 blocked over the macros; the two ECO
rounds on the routed database (`flow/eco.tcl`); the GDS step with the seal
ring and fill (`scripts/gds_fill.py`); the project's own checks (insertion
delay, trunks, EM, utilization, layers, scan shift, four-state reset), each
seen to fail on a bad input and each passing on the final database; the
clock-domain crossing list; coverage and mutants in CI; the hand-off views
(`make views`), reports (`make reports`) and the generated bonding table
(`doc/bonding_table.rst`); the layer check in `make signoff` and its
self-test in CI; the whole recorded sign-off of the final database, SIGNOFF
PASS with every own check passing (closure run, `runs/closure.rst`); the
kit's extra DRC rules on the final GDS, clean (`runs/closure.rst`); release
1.0, a `--release` run with SIGNOFF PASS and the views and reports of the
same database (`runs/release_1_0.rst`).

Open in the sign-off: nothing (there is no `signoff/pending`), for releases
1.0, 1.1 and 1.2 and for revisions 1.2.1 (run 13), 1.2.2 (run 14), 1.2.3
(run 15), 1.2.4 (run 16) and 1.2.5 (run 17). TM2.bR, which the sign-off
does not report, is held by the own check `scripts/check_tm2_wide`; the
databases before 1.2.4 break it (Known weaknesses).
The known weaknesses below stay.

The specification's layer rule (signal and clock nets on Metal1 to Metal5
and TopMetal1, TopMetal2 supply only) is judged by `scripts/check_layers`
on the final database, in `make signoff`: the sign-off's routing limit is
TopMetal2, since the kit's bond pad reaches TopMetal2 on each of the 44
signal pads.
The sign-off's drc check reads the kit's main rules and density (591
rules); its extra rules (`extra_rules = false` in
`signoff/horsefly_rx.toml`, and a `--release` of over 10,000 cells leaves
them out too) were run with the configuration of `make drc-extra` on the
closure run's GDS and on release 1.1's (863 rules, clean on both).
The DRC rows above say which rule set each figure comes from.

Known weaknesses (`doc/integration.rst`, Known weaknesses):
- Revision 1.2.5: the open items above.
- TM2.bR (horsefly_rx:drc:rule/TM2.bR): the databases of releases 1.0, 1.1
  and 1.2 and of revisions 1.2.1 to 1.2.3 have the core ring's TopMetal2
  sides 3 um apart over about 2,538 um, 2 markers at (1609.92, 342.38) and
  (1609.92, 1747.96) um; only the databases of revisions 1.2.4 and 1.2.5
  keep the rule.
- Carrier acquisition (revision 1.1): the missed targets and the cost for
  aligned and locked starts above.
- In releases 1.0 and 1.1 scan chain 6 (port_clk) holds 993 flops, so a
  pattern load takes 993 shift cycles (39.7 us at 25 MHz). Revision 1.2
  balances the chains at 708 flops (28.3 us), and its shift simulation has
  no cell delays, so it sees only the pad skew and not the clock trees.
- The worst EM row of 1.1 and 1.2 (0.829 and 0.747 of the limit) and the
  worst static drop lay where clusters of the core_clk tree's
  sg13g2_buf_16 and dummy loads sit on one follow-pin. In run 13 the worst
  EM row was 0.463 near the east edge; in run 17 it is 0.704 on the VSS
  follow-pin at (1,602, 1,021) um (0.495 in run 16, 0.496 in run 15, 0.643
  in run 14), and the worst drops lie at the core_clk tree's buffers near
  y = 1,010 to 1,021 um. The grid change stays later work.
- The bench's twelve runs took 41.6 s together in run 17's sign-off, 38 s
  in run 16's, 48 s in run 15's (40 s in run 14's, 49 s in run 13's),
  around the 40 s that the tool advises.
- The power-grid sizing current of the specification (100 mA) lies above the
  measured 34.7 mA per rail; the EM check uses the measured ir currents, as
  the requirement states.
- Mutant survivors 19 and 22 of 1.1's draw (18 and 21 of 1.0's) are listed
  with their reasons in `doc/verification.rst`. On revision 1.2.5's RTL the
  recorded sign-off caught 29 of 30: it set mutant 19 (the prefilter's
  done_q without a reset) aside by its rule and drew another, while CI's
  run of the same RTL kept it as a survivor (28 of 30); survivor 20 is the
  monitor channel's soft byte, as before.
- The twelve bench runs took 31.8 s in release 1.1's release run, 34.7 s
  in its record run and 47 s in run 10's sign-off run on a busy machine
  (19 s with the bench check alone), around the 40 s that the sign-off tool
  advises.
- The Liberty views write the supply pins as plain inputs, and the LVS
  netlist of `make views` has not been read by an LVS tool here (the
  sign-off's lvs stands).

## Revision 1.2.5

Revision 1.2.5 is the RTL of commit 095ef6c, laid out from synthesis as run
17 in the main checkout (09:55 to 13:05 UTC on 15 cores, four flow threads,
three ECO rounds with the ECO stage of commit 33e6b5c, which ran again from
the routed database at 12:12 after two stops of its own, `runs/run17.rst`).
`make signoff RECORD=1` at commit 46626c9, whose flow inputs equal
33e6b5c's but for the crossing list, signed it off (13:36 to 14:06); the
repository holds that `runs/signoff.csv`. `signoff lock` in the main
checkout gave LOCK PASS.

| target | run 17 |
|---|---|
| sign-off | SIGNOFF PASS at horsefly_rx, 29 checks, the record written |
| own checks | 11 of 11 pass: insertion delay, trunks, EM, utilization, layers, scan shift, scan latch bypass, scan boundaries, four-state reset, TopMetal2 under the kit's Magic rules, and the sign-off run itself |
| port | a marker per frame byte, a 16-record crossing FIFO and a 16-record core_clk queue, a 7-bit job count with a hold at 120; `tests/bunching`: backlog 17 of 32, job count 60, 57 and 51 at LANES 3, 4 and 6 |
| scan | eight chains of 824 or 825 flops (bound 833), 825 shift cycles per pattern load |
| setup / hold | +0.016 ns at slow_1p08V_125C / +0.073 ns at fast_1p32V_m40C, worst of the four modes; shift boundaries +15.1 ns / +18.1 ns |
| power, IR, EM | 51.96 mW; VDD 0.368%, VSS 0.282%; worst 0.704 of the EM limit |
| DRC, LVS, gate simulation | pass, pass, 24 of 24 items; the extra DRC rules pass too (863 rules, `make drc-extra`) |
| utilization | 57.84% of the core, ceiling 60% |

For chip integration the pins, pads, outline, bonding table and power grid
stay as 1.2.4's; the board port takes the rule on frame bytes of
`doc/interface.rst` (Board port input), and the scan chains are longer
(`doc/integration.rst`, Revision 1.2.5).

CI (`.ci/run` with an empty HOME, on a fresh clone of 465166c, whose inputs
of every CI check equal this database's) passed its 15 checks in 20 minutes
(14:08 to 14:28), beside no other run; CI's mutants run caught 28 of 30
(see Known weaknesses).

To rebuild run 17: clone the repository at commit 46626c9 or later, make
`build/` an empty folder (or a link to one), and run `make signoff
RECORD=1` (about 3 h 40 min on 15 cores from synthesis through three ECO
rounds to the sealed GDS and the sign-off, by run 17's stage times).

## Revision 1.2.4

Revision 1.2.4 is the RTL of revision 1.2.3 (commit 5e33b3e) with the ring
spacing of commit 2ab65cb, laid out from the floorplan as run 16 in the main
checkout (06:07 to 07:53 UTC on 15 cores, four flow threads, three ECO
rounds, without a stop), on the synthesis of the same RTL from 05:58. `make
signoff RECORD=1` at commit f3b0e1e, whose flow inputs equal 2ab65cb's,
signed it off (07:59 to 08:28); the repository holds that
`runs/signoff.csv`.

| target | run 16 |
|---|---|
| sign-off | SIGNOFF PASS at horsefly_rx, 29 checks, the record written, the lock compared (LOCK PASS) |
| own checks | 11 of 11 pass: insertion delay, trunks, EM, utilization, layers, scan shift, scan latch bypass, scan boundaries, four-state reset, TopMetal2 under the kit's Magic rules, and the sign-off run itself |
| TopMetal2 | the core ring's TopMetal2 sides 5 um apart; `scripts/check_tm2_wide` passes on the sealed GDS (3,098 drawn, 1,887 pin and 22,294 fill shapes) |
| scan | eight chains of 722 or 723 flops (bound 730), 723 shift cycles per pattern load, as run 15 |
| setup / hold | +0.016 ns at slow_1p08V_125C / +0.101 ns at fast_1p32V_m40C, worst of the four modes; shift boundaries +15.5 ns / +17.8 ns |
| SPI pins (`make reports`) | spi_miso setup +50.2 ns, hold +2.11 ns; spi_mosi hold +0.161 ns |
| power, IR, EM | 46.10 mW; VDD 0.338%, VSS 0.237%; worst 0.495 of the EM limit |
| DRC, LVS, gate simulation | pass, pass, 24 of 24 items |

For chip integration the RTL, pins, pads, outline, bonding table and scan
chains stay as 1.2.3's; the ring's outer TopMetal2 sides lie 2 um further
out (`doc/integration.rst`, Revision 1.2.4). Not run on this database:
`make views`, the extra DRC rules and a release run.

CI (`.ci/run` with an empty HOME, on a fresh clone of 569643d, whose inputs
of every CI check equal this database's) passed its 14 checks in 17 minutes
(08:33 to 08:50), beside no other run; on fd4d925, before the fix of
`scripts/check_tm2_wide` at f3b0e1e, it had passed too (06:25 to 06:42,
beside run 16's detailed routing).

To rebuild run 16: clone the repository at commit f3b0e1e, make
`build/` an empty folder (or a link to one), and run `make signoff
RECORD=1` (about 2 h 20 min on 15 cores from synthesis through three ECO
rounds to the sealed GDS and the sign-off, by run 16's stage times).

## Revision 1.2.3

Revision 1.2.3 is the RTL of commit 5e33b3e, laid out once from synthesis
as run 15 (03:49 to 05:38 UTC on 15 cores, four flow threads, two ECO
rounds, without a stop). The sign-off of that database, at commit 2fdd755,
failed setup alone (`runs/run15.rst`). The third ECO round of commit
a40e521 ran on it (05:59 to 06:21), and `make signoff RECORD=1` in a
checkout of a40e521 (06:27 to 06:57) signed it off; the repository holds
that `runs/signoff.csv`.
The sign-off's lock check ran in the main checkout (`signoff lock`: LOCK
PASS), since the run's own checkout had no lock to compare.

| target | run 15 |
|---|---|
| sign-off | SIGNOFF PASS at horsefly_rx, 28 checks, the record written |
| own checks | 10 of 10 pass |
| scan | eight chains of 722 or 723 flops (bound 730), 723 shift cycles per pattern load (28.9 us at 25 MHz), lockup latches in chains 2 (spi_sck to core_clk) and 7 (port_clk to core_clk) |
| setup / hold | +0.088 ns at slow_1p08V_125C / +0.100 ns at fast_1p32V_m40C, worst of the four modes; shift boundaries +15.5 ns / +17.8 ns |
| SPI pins (`make reports`) | spi_miso changes 2.16 to 6.79 ns after the spi_sck edge; spi_csn removal +0.215 ns, recovery +55.1 ns; spi_mosi hold +0.165 ns |
| power, IR, EM | 46.10 mW; VDD 0.338%, VSS 0.237%; worst 0.496 of the EM limit |
| DRC, LVS, gate simulation | pass, pass, 24 of 24 items |

For chip integration the pins, pads, outline and bonding table stay as
1.2's (the table regenerated from eco3 differs only in its header). A host
sees one change (`doc/integration.rst`, Revision 1.2.3): a frame under way
when rst_n falls is ignored until spi_csn rises. The scan chains hold 722
or 723 flops, and a pattern load takes 723 shift cycles. Not run on this
database: `make views`, the extra DRC rules and a release run.

CI (`.ci/run` with an empty HOME, on a fresh clone of 5b7264a, whose inputs
of every CI check equal this database's) passed its 14 checks in 15
minutes (06:59 to 07:14), beside no other run.

To rebuild run 15: clone the repository at commit a40e521, make
`build/` an empty folder (or a link to one), and run `make signoff
RECORD=1` (about 2 h 40 min on 15 cores from synthesis through three ECO
rounds to the sealed GDS and the sign-off, by run 15's stage times).

## Revision 1.2.2

Revision 1.2.2 is the RTL of commit 301c57e, laid out once from synthesis
as run 14 (00:05 to 01:47 UTC on 15 cores, four flow threads, without a
stop) and signed off with `make signoff RECORD=1` in a checkout of commit
a23e283 (02:20 to 02:46), whose `runs/signoff.csv` the repository holds.
The first recorded sign-off of the same database, at commit 94d359a, failed
crossings alone on a name in the crossing list (`runs/run14.rst`).
The sign-off's lock check ran in the main checkout (`signoff lock`: LOCK
PASS), since the run's own checkout had no lock to compare.

| target | run 14 |
|---|---|
| sign-off | SIGNOFF PASS at horsefly_rx, 28 checks, the record written |
| own checks | 10 of 10 pass |
| scan | eight chains of 719 or 720 flops (bound 727), 720 shift cycles per pattern load (28.8 us at 25 MHz), lockup latches in chains 2 (spi_sck to core_clk) and 7 (port_clk to core_clk) |
| setup / hold | +0.077 ns at slow_1p08V_125C / +0.099 ns at fast_1p32V_m40C, worst of the four modes; shift boundaries +14.9 ns / +17.9 ns |
| power, IR, EM | 44.77 mW; VDD 0.324%, VSS 0.221%; worst 0.643 of the EM limit |
| DRC, LVS, gate simulation | pass, pass, 24 of 24 items |

For chip integration the pins, pads, outline and bonding table stay as
1.2's. A host sees two changes (`doc/integration.rst`, Revision 1.2.2): a
slot_sync rise while the port is held in reset is ignored, and framing
errors that meet in one port_clk cycle are all counted. The scan chains
hold 719 or 720 flops, and a pattern load takes 720 shift cycles. Not run
on this database: `make views`, `make reports`, the extra DRC rules and a
release run.

CI (`.ci/run` with an empty HOME, on a fresh clone of a23e283, whose inputs
of every CI check equal this database's) passed its 14 checks in 16
minutes (02:47 to 03:03), beside no other run.

To rebuild run 14: clone the repository at commit a23e283, make
`build/` an empty folder (or a link to one), and run `make signoff
RECORD=1` (about 2 h 10 min on 15 cores from synthesis to the sealed GDS
and the sign-off, by run 14's stage times).

## Revision 1.2.1

Revision 1.2.1 is the RTL of commit ad750ce with the wrappers' kept BIST
registers of commit 875ca05, laid out once from synthesis as run 13 (18:47
to 21:40 on 15 cores, four flow threads) and signed off with `make signoff
RECORD=1` in a checkout of commit 33000c8 (21:40 to 22:05), whose
`runs/signoff.csv` the repository holds.
The sign-off's lock check ran in the main checkout (`signoff lock`: LOCK
PASS), since the run's own checkout had no lock to compare.

| target | run 13 |
|---|---|
| sign-off | SIGNOFF PASS at horsefly_rx, 28 checks, the record written |
| own checks | 10 of 10 pass |
| scan | eight chains of 721 to 723 flops (bound 730), 723 shift cycles per pattern load (28.9 us at 25 MHz), lockup latches in chains 2 (spi_sck to core_clk) and 7 (port_clk to core_clk) |
| setup / hold | +0.086 ns at slow_1p08V_125C / +0.101 ns at fast_1p32V_m40C, worst of the four modes; shift boundaries +14.8 ns / +17.9 ns |
| power, IR, EM | 46.00 mW; VDD 0.353%, VSS 0.237%; worst 0.463 of the EM limit |
| DRC, LVS, gate simulation | pass, pass, 24 of 24 items |

For chip integration the pins, pads, outline and bonding table stay as
1.2's; the scan chains change (spi_sck starts chain 2, chains of 721 to 723
flops) and the tester's pattern length with them (`doc/integration.rst`,
Scan). Not run on this database: `make views`, `make reports`, the extra
DRC rules and a release run.

CI (`.ci/run` with an empty HOME, on a fresh clone of edec4eb, whose inputs
of every CI check equal this database's) passed its 14 checks in 22
minutes on a machine shared with run 13's sign-off.

To rebuild run 13: clone the repository at commit 33000c8 (the RTL and
flow inputs stay the same up to 574f436), make
`build/` an empty folder (or a link to one), and run `make signoff
RECORD=1` (about 2 h 30 min on 15 cores from synthesis to the sealed GDS
and the sign-off, by run 13's stage times without its two stops).

## Release 1.2

Release 1.2 is commit fd0b42c, the commit that adds its record,
`runs/release_1_2.rst`; as for 1.0 and 1.1 there is no tag.
Its database was built by `make signoff RECORD=1` from a fresh clone of
commit 7069c1e with an empty `build/` (21:15 to 23:14, 1 h 37 min to the
sealed and filled GDS), and signed off with `make signoff RELEASE=1` in the
same checkout (23:15 to 23:37). The record run wrote a `runs/signoff.csv`
equal to run 11's, which commit ec0af32 holds. The final DEF and netlist
are equal to run 11's and the GDS differs only in dates, so the figures of
run 11 and of the release are the same.
From 7069c1e to release 1.2 only `README.md`, `runs/` and `doc/` change.
None of them is an input of a flow stage, and the one that the sign-off
reads, the record `runs/signoff.csv`, holds the figures that the release
checkout's own record run wrote.

| target | release run |
|---|---|
| sign-off | SIGNOFF PASS at horsefly_rx with `--release`: 30 checks pass, the record among them; frozen, rebuilt, levels and faults have nothing to judge |
| own checks | 10 of 10 pass: insertion delay, trunks, EM, utilization, layers, scan shift, scan latch bypass, scan boundaries, four-state reset |
| scan | eight chains of 708 flops (bound 715), 708 shift cycles per pattern load (28.3 us at 25 MHz) against 993 (39.7 us), two lockup latches |
| setup / hold | +0.213 ns at slow_1p08V_125C / +0.100 ns at fast_1p32V_m40C, worst of the four modes; shift boundaries +15.3 ns / +18.0 ns with 2 ns of tester skew |
| power, IR, EM | 43.42 mW; VDD 0.361%, VSS 0.231%; worst 0.747 of the EM limit |
| DRC, LVS, gate simulation | pass, pass, 24 of 24 items |
| DRC, extra rules | pass, 863 rules, 0 markers outside the kit's black boxes (`make drc-extra` on run 11's GDS, equal to the release GDS but for dates) |
| coverage, mutants | 99.5% / 98.2%; 28 of 30, 20 of 20 control |
| die area | 6,723,360 um2 |
| views | `make views`: GDS, die LEF (as 1.1's: 48 pins, 165 obstruction rectangles), three Liberty models, two netlists, three SPEF, four SDC, the LVS netlist; `scripts/check_lvs_netlist` passes (158,576 instances, 48 ports) |
| reports | `make reports`: 12 timing runs, 0 failing endpoints, worst setup and hold 0.0 ps from the sign-off's; IR; EM; the bonding table equal to `doc/bonding_table.csv` |

`runs/release_1_2.rst` has the stage times, the report lines and a table of
release 1.1 against release 1.2, and `runs/run11.rst` the chain log, the
checks' failing inputs and the EM rows of both releases.
For chip integration nothing changes at the pins; the tester must drive the
three clock pads in shift from one edge, at most 2 ns apart
(`doc/integration.rst`, Revision 1.2 and Scan).
The sign-off's crossings check does not search shift mode, and its
equivalence and gate simulation hold scan_en at 0, so the lockup latches
rest on the own checks (`scripts/check_chains` in CI,
`scripts/check_boundaries`, `tests/scan/run.sh` and
`tests/scan/self_test.sh` in `make signoff`); no check fails, so no pending
row stands.
Not run: an LVS tool on the LVS netlist of `make views` (the sign-off's lvs
stands); the flow's own `make lvs`, which fails as installed; a shift
simulation with the clock trees' delays (the bench sees only the pad skew);
faults and levels had nothing to judge.
The README gave release 1.1's scan flops as 5,665 until this release; its
final netlist holds 5,664, as its chains (768, 769 five times, 993, 58) add
up to.

CI (`.ci/run` with an empty HOME, on a fresh clone of fd0b42c) passed its
14 checks in 15 minutes, the chain check on the placed database and its
nine self-test rows among them.

To rebuild release 1.2: clone the repository at commit fd0b42c, make
`build/` an empty folder (or a link to one), and run `make signoff
RECORD=1`, then `make signoff RELEASE=1`, `make views` and `make reports`
(about 2 h and 22 minutes for the two sign-off runs, 2 minutes for views and
reports, on 15 cores shared with run 11 and the extra-rules DRC).

## Release 1.1

Release 1.1 is commit 2cfa46f, the commit that adds its record,
`runs/release_1_1.rst`.
The repository holds no tag `v1.1`, as it holds no `v1.0`: tags are not
part of the landed history, and the commits named here stand for them.
Its database was built by `make signoff RECORD=1` from a fresh clone of
commit e6f516f with an empty `build/` (05:00 to 06:53, 1 h 30 min to the
sealed and filled GDS), and signed off with `make signoff RELEASE=1` in the
same checkout (06:56 to 07:18); the record run wrote a `runs/signoff.csv`
equal to the committed one, so there was no record to commit in between.
The synthesized netlist, the final DEF and netlist are equal to run 10's,
the GDS differs only in the date fields of its library and structure
headers, and the layout picture is byte-equal, so the figures of run 10 and
of the release are the same.
From e6f516f to release 1.1 only `README.md`, `runs/`, `doc/` and the GDS
comparison with its self-test (`scripts/compare_gds`, `tests/checks/`)
change, none of them an input of a flow stage or of the sign-off run.

| target | release run |
|---|---|
| sign-off | SIGNOFF PASS at horsefly_rx with `--release`: 30 checks pass, the record among them (17 figures equal to `runs/signoff.csv`); frozen, rebuilt, levels and faults have nothing to judge |
| own checks | 8 of 8 pass: insertion delay, trunks, EM, utilization, layers, scan shift, four-state reset |
| setup / hold | +0.263 ns at slow_1p08V_125C / +0.101 ns at fast_1p32V_m40C, worst of the four modes |
| power, IR, EM | 44.23 mW; VDD 0.379%, VSS 0.253%; worst 0.829 of the EM limit |
| DRC, LVS, gate simulation | pass, pass, 24 of 24 items |
| DRC, extra rules | pass, 863 rules, 0 markers outside the kit's black boxes (the configuration of `make drc-extra` on the release GDS) |
| coverage, mutants | 99.5% / 98.2%; 28 of 30, 20 of 20 control |
| die area | 6,723,360 um2 |
| views | `make views`: GDS, die LEF (as 1.0's: 48 pins, 165 obstruction rectangles), three Liberty models, two netlists, three SPEF, four SDC, the LVS netlist; `scripts/check_lvs_netlist` passes (158,529 instances, 48 ports) |
| reports | `make reports`: 12 timing runs (4 modes x 3 corners), 0 failing endpoints, worst setup and hold 0.0 ps from the sign-off's and every run within 10 ps; IR; EM; the bonding table equal to `doc/bonding_table.csv` |

`runs/release_1_1.rst` has the stage times, the report lines and a table of
release 1.0 against release 1.1.
For chip integration nothing changes at the pins; `doc/integration.rst`,
Revision 1.1, gives the changed figures (the board ports' windows move
against the board by at most 0.13 ns, irq's clock to output by 0.68 ns)
and the known weaknesses.
Not run: the extra DRC rules in the release run itself (run beside it on
the same GDS, clean); an LVS tool on the LVS netlist of `make views` (the
sign-off's lvs stands); the flow's own `make lvs`, which fails as
installed; faults and levels had nothing to judge.

CI (`.ci/run` with an empty HOME, on a fresh clone of 2cfa46f) passed its
14 checks in 14 minutes, the GDS comparison's self-test among the own
checks'.

To rebuild release 1.1: clone the repository at commit 2cfa46f, make
`build/` an empty folder (or a link to one), and run `make signoff
RECORD=1`, then `make signoff RELEASE=1`, `make views` and `make reports`
(about 1 h 55 min and 22 minutes for the two sign-off runs, 2 minutes for
views and reports, on 15 cores shared with two other jobs).

## Release 1.0

Release 1.0 is commit 0f7b770, the commit that completes its record in
`runs/release_1_0.rst` (first added in ce7c2f1).
The repository holds no tag `v1.0`: the tag was set on 0f7b770 in the
checkout of the release run, but tags are not part of the landed history,
and a fresh clone of main shows none.
Its database was built by `make signoff RECORD=1` from a fresh clone of
commit d532a26 with an empty `build/` (the closure run), and signed off with
`make signoff RELEASE=1` in the same checkout at commit f8ef1c9; from
d532a26 to 0f7b770 only `README.md`, `runs/` and `doc/` changed.
The sign-off refuses `--record` with `--release` in one run ("CI and releases
compare figures with the record; write it in a run of your own"), so the
release is those two runs of one checkout, the record first.

| target | release run |
|---|---|
| sign-off | SIGNOFF PASS at horsefly_rx with `--release`: 30 checks pass, the record among them (17 figures equal to `runs/signoff.csv`); frozen, rebuilt, levels and faults have nothing to judge |
| own checks | 8 of 8 pass: insertion delay, trunks, EM, utilization, layers, scan shift, four-state reset |
| setup / hold | +0.206 ns at slow_1p08V_125C / +0.094 ns at fast_1p32V_m40C, worst of the four modes |
| power, IR, EM | 41.77 mW; VDD 0.305%, VSS 0.220%; worst 0.450 of the EM limit |
| DRC, LVS, gate simulation | pass, pass, 24 of 24 items |
| coverage, mutants | 99.4% / 98.0%; 27 of 30, 20 of 20 control |
| die area | 6,723,360 um2 |
| views | `make views`: GDS, die LEF, three Liberty models, two netlists, three SPEF, four SDC, the LVS netlist; `scripts/check_lvs_netlist` passes (156,091 instances, 48 ports) |
| reports | `make reports`: 12 timing runs (4 modes x 3 corners), 0 failing endpoints, worst setup and hold 0.0 ps from the sign-off's and every run within 10 ps; IR; EM; the bonding table equal to `doc/bonding_table.csv` |

Every figure equals the README's figure from the closure run; the bench time
alone differs (34.3 s against 33.0 s).
CI (`.ci/run` with an empty HOME, on a fresh clone of ce7c2f1) passed its 14
checks.
Not run: the extra DRC rules in the release run itself (run once on the same
GDS, clean); an LVS tool on the LVS netlist of `make views` (the sign-off's
lvs stands); the flow's own `make lvs`, which fails as installed; faults and
levels had nothing to judge. The known weaknesses are those listed in
Status above.

Release 1.0 stays buildable from its commit: a fresh clone of 0f7b770 with
an empty `build/` and `make signoff`, run with the sign-off of this machine
(signoff 1.6d) beside the release 1.1 build, ended in SIGNOFF PASS at
horsefly_rx (30 checks; the record check found all 17 recorded figures of
its `runs/signoff.csv` equal) with all eight own checks passing
(`runs/release_1_1.rst`, Release 1.0 rebuilt).

To rebuild release 1.0: clone the repository at commit 0f7b770, make `build/` an
empty folder (or a link to one), and run `make signoff RECORD=1`, then
`make signoff RELEASE=1` (about 2 h 10 min for the build and 25 minutes for
each sign-off run on 15 cores).
Then `make views` and `make reports` write the hand-off views into
`build/views/` and the reports into `build/reports/` (about 1 minute each).
Stage times and report lines are in `runs/release_1_0.rst`.

## Use

The tools are those of the machine: OpenROAD-flow-scripts (`$FLOW_HOME`),
the IHP SG13G2 kit (`$PDK_ROOT`), Yosys, Verilator, Icarus Verilog, KLayout,
Magic, Python 3 with NumPy, and the sign-off command `signoff`, which judges every
check of this project (its configuration is `signoff/horsefly_rx.toml`).

| command | what it does |
|---|---|
| `.ci/run` | the test command: installs what is missing and runs `make ci` |
| `make ci` | model checks, case agreement, unit benches, LANES cycle counts and case cutrow at LANES 3 and 6, 46 patterns of the bunching stress test, four-state reset check, the own checks' and the fill script's self-tests, `signoff run --only lock,design,bench,coverage,mutants`, the flow through global and detailed placement with its checks, the floorplan check and `signoff run --early` |
| `make synth`, `floorplan`, `place`, `cts`, `grt`, `route`, `gds` | the flow to that stage in `build/flow/`, `gds` through the three ECO rounds; a stage reruns when the content of its inputs changes |
| `make check-floorplan`, `make early` | the floorplan check and the early sign-off on the placed database |
| `scripts/check_clocks DB SDC [SLOW.spef FAST.spef]` | insertion delay per clock pad |
| `scripts/check_trunks ROUTED.def TECH.lef` | clock trunks at twice the minimum width |
| `scripts/check_em IR DATABASE TECH.lef` | EM of every supply wire and via from the sign-off ir current files |
| `scripts/check_utilization DATABASE` | the outline (die 3,220 x 2,088 um, core 2,500 x 1,368 um) and cells and macros over the core at most 60%, with the difference from the 52% that fixed the outline |
| `scripts/check_layers DATABASE` | no signal or clock wire or via on TopVia2 or TopMetal2, port pins there only on their bond pads |
| `scripts/check_tm2_wide GDS [FOLDER]` | the TopMetal2 shapes of a GDS under the kit's Magic rules (style drc(full)), among them TM2.bR, 5.0 um beside a line wider than 5.0 um along a run of more than 50 um, which the kit's KLayout deck does not find |
| `make drc-extra` | the kit's DRC deck with its extra rules on the sealed GDS, which the sign-off leaves out |
| `make views` | the hand-off views from the final database into `build/views`: GDS, die LEF, Liberty per corner, netlists with and without supply pins, SPEF per corner, the four mode SDCs and the LVS netlist (`doc/integration.rst`, Hand-off views) |
| `make reports` | timing per mode and corner, IR and EM of the final database into `build/reports` |
| `make bonding-table` | `doc/bonding_table.csv` and `.rst` from the final database, stopping on a pad count that differs from the specification |
| `scripts/check_lvs_netlist CDL DATABASE` | the LVS netlist's instances and ports against the database |
| `scripts/compare_gds A.gds B.gds` | two GDS files record by record: equal but for the dates of library and structure headers, or the first other difference |
| `make eco` | three rounds of the ECO stage (`flow/eco.tcl`) on the routed database, each against the sign-off parasitics of its input, into the flow variants `eco`, `eco2` and `eco3`, then the sealed and filled GDS |
| `make signoff [RECORD=1 \| RELEASE=1]` | the flow and the ECO rounds to the sealed and filled GDS, the whole `signoff run` (`--record` renews runs/signoff.csv; `--release` applies the release bars against that record, so it is a separate, later run) and the project's own checks, on `eco3` |
| `tests/checks/run.sh`, `tests/fill/run.sh` | the own checks and the fill script, each shown failing on bad inputs |
| `openroad -python -exit tests/checks/spoil_layers.py DB OUT` | a copy of a routed database with one signal segment moved to TopMetal2, on which `scripts/check_layers` must fail |
| `tests/bunching/run.sh` | the whole chip at LANES 3, 4 and 6 under frame bytes bunched as far as the port rule allows (272 patterns, about 6 minutes on eight cores), with every soft bit against the model and the ingress backlog and job count probed; `tests/bunching/README.rst` gives its variables |
| `tests/scan/run.sh [NETLIST]` | shift simulation through the eight scan chains of the final netlist, with the three clock pads driven from one tester edge in five skews (2 ns apart either way) |
| `tests/scan/self_test.sh [NETLIST]` | the shift simulation on a copy of the netlist with its lockup latches bypassed, which must fail and name each such chain |
| `scripts/check_chains DATABASE` | the chain rule on a placed database: length bound, at most two domains, a lockup latch on the launching flop's clock net at each boundary (part of the floorplan check) |
| `scripts/check_boundaries DB SLOW.spef FAST.spef [SHIFT.sdc]` | each lockup latch's path into the next domain's scan input, timed in shift against the capturing edge, setup at slow and hold at fast |
| `python3 model/make_cases.py [--report]` | regenerates `tests/cases/` from the model; `--report` adds the bit error figures, `--without-acquisition` gives 1.0's on the same stimulus |
| `python3 model/study.py` | the acquisition study: candidates, figures with intervals on 80-symbol slots; `--prior`, `--held`, `--coherent`, `--locked-start` for its probes (`runs/study/`) |
| `tb/unit/detector/mutants.sh [NAME...]` | twelve targeted mutants of the acquisition, each run on the acquisition bench and a top-level run, all of which must fail (about 6 minutes) |

`build/` holds every result and is not committed.

## Layout of the repository

| folder | contents |
|---|---|
| `doc/` | specification, interface, design review, model, verification plan, integration notes |
| `rtl/` | Verilog, one module per file; `horsefly_rx.v` is the pad ring, `horsefly_core.v` the core |
| `tb/` | top-level testbench, unit benches, pending test items |
| `model/` | reference model, stimulus generator, case writer |
| `tests/` | generated cases, LANES bench, bunching stress test, four-state reset check, scan shift simulation |
| `constraints/` | SDC by mode, arranged by clock and interface |
| `flow/` | ORFS configuration and Tcl hooks |
| `scripts/` | flow checks, floorplan, clock and trunk checks, stamps, layout picture, CI checks |
| `signoff/` | sign-off configuration, locked limits |
| `runs/` | run table and records with pictures and report lines |
