# Horsefly-RX

Horsefly-RX is a 96-channel P25 Phase 2 TDMA site receiver in IHP SG13G2.
It takes channelized samples of two diversity antennas over a byte-serial
board port, demodulates the inbound H-CPM bursts of every channel with a
16-state reduced-state Viterbi detector (four correlator lanes, a phase
index per state, two tracebacks), detects neighbour sites' H-DQPSK on
channels in monitor mode, and returns two 4-bit soft bits per channel and
symbol.
It runs at 115.2 MHz, with about 32,100 standard cells (not counting
buffers) and eight SRAM macros,
flat inside a 64-pad ring, built with OpenROAD-flow-scripts and the Tcl hooks
in `flow/`.

![The final database (run 08 after two ECO rounds, rebuilt at d532a26): the window strip in the middle, its crossings on TopMetal1](runs/pictures/closure_d532a26.png)

The design is **signed off and released as 1.0** (below, Release 1.0): a
whole recorded `signoff run` of the final database ends in SIGNOFF PASS at
horsefly_rx (29 checks pass; frozen, rebuilt, levels, faults and record have
nothing to judge), a `--release` run of the same database ends in SIGNOFF
PASS with its record check passing, and all eight own checks of
`make signoff` pass in both.
The recorded run, the closure run, is `make signoff RECORD=1` from a fresh clone of
commit d532a26 with an empty `build/`: it rebuilt the final database from
the RTL in 2 h 8 min, repeating run 08's routing and both ECO rounds exactly,
and signed it off in 27 minutes, with a record equal to `runs/signoff.csv`
(`runs/closure.rst`).
The RTL is frozen at commit 86bc4a6, and the outline is fixed from 52%
utilization: core 2.50 x 1.368 mm, die 3.22 x 2.088 mm
(die_area_um2 = 6,723,360).
The final database is run 08 after the two ECO rounds of `make signoff`
(flow variant `eco2`, `runs/run08.rst`), streamed with seal ring and fill.
Figures below name their run.

| target | specification | measured | source |
|---|---|---|---|
| core_clk | 115.2 MHz (8.68 ns) | setup +0.206 ns at slow_1p08V_125C, worst of the four modes | sign-off slack, closure run |
| hold | no negative slack | +0.094 ns at fast_1p32V_m40C, worst of the four modes | sign-off slack, closure run |
| slew, capacitance, fanout | Liberty and SDC limits | no pin over | sign-off electrical, closure run |
| clock slew | at most 150 ps | 111.5 ps at typ_1p20V_25C | sign-off clocks, closure run |
| channel capacity | 96 channels or more | 126 (152 cycles per channel-symbol) | bench, workload run; sign-off goals, closure run |
| cells | about 32,000 | 32,130 without buffers (41,039 with) at RTL freeze | doc/specification.rst, RTL freeze |
| bench | every run passes | 12 of 12 runs pass, bist_fault included, in 33.0 s | sign-off bench, closure run |
| coverage | 90% of lines and branches | 99.4% of lines, 98.0% of branches | sign-off coverage, closure run |
| mutants | 85% of 30, 70% of 20 control | 27 of 30, 20 of 20 control | sign-off mutants, closure run; doc/verification.rst |
| utilization | 52% at RTL freeze | 52.38% routed, cells and macros over the core | `scripts/check_utilization`, closure run |
| insertion delay | at most 3.5 ns per clock pad | core_clk 3.234 ns, port_clk 2.578 ns, spi_sck 1.878 ns | `scripts/check_clocks` on the sign-off parasitics, closure run |
| power | workload over four symbol periods | 41.77 mW at typ_1p20V_25C | sign-off power, closure run |
| static IR drop | at most 1.6% | VDD 0.31%, VSS 0.22% | sign-off ir, closure run |
| EM at 1.25 x current | under 60% of the DC limit | worst 0.450 of the limit (Metal1) | `scripts/check_em`, closure run |
| DRC, main rules | clean | pass on the sealed and filled GDS: the kit's main rules and density, extra rules off | sign-off drc, closure run |
| DRC, extra rules | clean | pass on the sealed and filled GDS: 863 rules with the extra ones, 0 markers outside the kit's black boxes, 4,067 s | `make drc-extra` on the closure run's GDS, runs/closure.rst |
| LVS | clean | pass | sign-off lvs, closure run |
| gate simulation | every run on both netlists | 12 runs pass on the synthesized and the final netlist, BIST and bist_fault included (24 of 24 items) | sign-off gatesim, closure run |
| equivalence, crossings | proved, listed | pass | sign-off equiv, rtl and crossings, closure run |
| scan | eight chains shift | all eight shift, 5,258 flops | `tests/scan/run.sh` on the final netlist, closure run |
| layers | signal and clock nets on Metal1 to TopMetal1, TopMetal2 supply only | pass, 44,558 routed signal and clock nets, 2 supply nets on TopVia2 and TopMetal2 | `scripts/check_layers`, closure run |
| die area | at most 6,723,360 um2 | 6,723,360 um2 (3,220 x 2,088 um) | sign-off goals, closure run |

## Status

Closed: the specification, interface and design review (`doc/`); the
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

Open: nothing of the sign-off (there is no `signoff/pending`).
The known weaknesses below stay in this revision.

The specification's layer rule (signal and clock nets on Metal1 to Metal5
and TopMetal1, TopMetal2 supply only) is judged by `scripts/check_layers`
on the final database, in `make signoff`: the sign-off's routing limit is
TopMetal2, since the kit's bond pad reaches TopMetal2 on each of the 44
signal pads.
The sign-off's drc check reads the kit's main rules and density (591
rules); its extra rules (`extra_rules = false` in
`signoff/horsefly_rx.toml`, and a `--release` of over 10,000 cells leaves
them out too) were run once with `make drc-extra` on the closure run's GDS
(863 rules, clean). The DRC rows above say which rule set each figure comes
from.

Known weaknesses (`doc/integration.rst`, Known weaknesses):
- The carrier loop pulls in only from within about 0.08 turn of a multiple
  of 1/3 turn, with both antennas near the same multiple.
  With carrier phases drawn uniformly for each antenna, about 20% of bits
  are wrong even at 40 dB (`doc/model.rst`, Performance), and every case
  therefore starts each subscriber's carrier near a multiple of 1/3 turn.
  Carrier phase acquisition at the start of a burst is not part of the
  algorithm.
- Scan chain 6 (port_clk) holds 993 flops against 701 on chains 0 to 5 and
  58 on chain 7, so a pattern load takes 993 shift cycles (39.7 us at
  25 MHz), 51% over the 658 of eight balanced chains.
- The power-grid sizing current of the specification (100 mA) lies above the
  measured 34.7 mA per rail; the EM check uses the measured ir currents, as
  the requirement states.
- Mutant survivors 18, 21 and 30 are listed with their reasons in
  `doc/verification.rst`.
- The twelve bench runs take 33 to 48 s together (33.0 s in the closure
  run, 35.9 s in CI of a8bf1a2, 48 s on a shared machine in the first
  rebuild's sign-off run), around the 40 s that the sign-off tool advises.
- The Liberty views write the supply pins as plain inputs, and the LVS
  netlist of `make views` has not been read by an LVS tool here (the
  sign-off's lvs stands).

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
Python 3 with NumPy, and the sign-off command `signoff`, which judges every
check of this project (its configuration is `signoff/horsefly_rx.toml`).

| command | what it does |
|---|---|
| `.ci/run` | the test command: installs what is missing and runs `make ci` |
| `make ci` | model checks, case agreement, unit benches, LANES cycle counts, four-state reset check, the own checks' and the fill script's self-tests, `signoff run --only lock,design,bench,coverage,mutants`, the flow through global and detailed placement with its checks, the floorplan check and `signoff run --early` |
| `make synth`, `floorplan`, `place`, `cts`, `grt`, `route`, `gds` | the flow to that stage in `build/flow/`, `gds` through the two ECO rounds; a stage reruns when the content of its inputs changes |
| `make check-floorplan`, `make early` | the floorplan check and the early sign-off on the placed database |
| `scripts/check_clocks DB SDC [SLOW.spef FAST.spef]` | insertion delay per clock pad |
| `scripts/check_trunks ROUTED.def TECH.lef` | clock trunks at twice the minimum width |
| `scripts/check_em IR DATABASE TECH.lef` | EM of every supply wire and via from the sign-off ir current files |
| `scripts/check_utilization DATABASE` | cells and macros over the core, 51 to 53% |
| `scripts/check_layers DATABASE` | no signal or clock wire or via on TopVia2 or TopMetal2, port pins there only on their bond pads |
| `make drc-extra` | the kit's DRC deck with its extra rules on the sealed GDS, which the sign-off leaves out |
| `make views` | the hand-off views from the final database into `build/views`: GDS, die LEF, Liberty per corner, netlists with and without supply pins, SPEF per corner, the four mode SDCs and the LVS netlist (`doc/integration.rst`, Hand-off views) |
| `make reports` | timing per mode and corner, IR and EM of the final database into `build/reports` |
| `make bonding-table` | `doc/bonding_table.csv` and `.rst` from the final database, stopping on a pad count that differs from the specification |
| `scripts/check_lvs_netlist CDL DATABASE` | the LVS netlist's instances and ports against the database |
| `make eco` | two rounds of the ECO stage (`flow/eco.tcl`) on the routed database, each against the sign-off parasitics of its input, into the flow variants `eco` and `eco2`, then the sealed and filled GDS |
| `make signoff [RECORD=1 \| RELEASE=1]` | the flow and the ECO rounds to the sealed and filled GDS, the whole `signoff run` (`--record` renews runs/signoff.csv; `--release` applies the release bars against that record, so it is a separate, later run) and the project's own checks, on `eco2` |
| `tests/checks/run.sh`, `tests/fill/run.sh` | the own checks and the fill script, each shown failing on bad inputs |
| `openroad -python -exit tests/checks/spoil_layers.py DB OUT` | a copy of a routed database with one signal segment moved to TopMetal2, on which `scripts/check_layers` must fail |
| `tests/scan/run.sh [NETLIST]` | shift simulation through the eight scan chains of the final netlist |
| `python3 model/make_cases.py` | regenerates `tests/cases/` from the model |

`build/` holds every result and is not committed.

## Layout of the repository

| folder | contents |
|---|---|
| `doc/` | specification, interface, design review, model, verification plan, integration notes |
| `rtl/` | Verilog, one module per file; `horsefly_rx.v` is the pad ring, `horsefly_core.v` the core |
| `tb/` | top-level testbench, unit benches, pending test items |
| `model/` | reference model, stimulus generator, case writer |
| `tests/` | generated cases, LANES cycle-count bench, four-state reset check, scan shift simulation |
| `constraints/` | SDC by mode, arranged by clock and interface |
| `flow/` | ORFS configuration and Tcl hooks |
| `scripts/` | flow checks, floorplan, clock and trunk checks, stamps, layout picture, CI checks |
| `signoff/` | sign-off configuration, locked limits |
| `runs/` | run table and records with pictures and report lines |
