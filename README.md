# Horsefly-RX

Horsefly-RX is a 96-channel P25 Phase 2 TDMA site receiver in IHP SG13G2.
It takes channelized samples of two diversity antennas over a byte-serial
board port, demodulates the inbound H-CPM bursts of every channel with a
16-state reduced-state Viterbi detector (four correlator lanes, a phase
index per state, two tracebacks), detects neighbour sites' H-DQPSK on
channels in monitor mode, and returns two 4-bit soft bits per channel and
symbol.
It runs at 115.2 MHz, with about 31,600 standard cells and eight SRAM macros,
flat inside a 64-pad ring, built with OpenROAD-flow-scripts and the Tcl hooks
in `flow/`.

![Run 07 after global routing: the window strip's pins face south, towards the prefilter](runs/pictures/run07_grt.png)

The design is **not signed off**.
The RTL is frozen at commit 86bc4a6, and the outline is fixed from 52%
utilization: core 2.50 x 1.368 mm, die 3.22 x 2.088 mm (6.72 mm2).
Run 07 takes that RTL and outline through global routing with no overflow,
but its detailed routing stalled at 62 violations over a window macro and was
stopped; run 08 repeats it with Metal4 blocked over the macros and was at 74
violations after six passes when this README was written (`runs/run07.rst`).
The last routed and streamed database is run 05's, of the RTL of commit
53441db; no whole `signoff run` has been made yet.
Figures below name their run and commit.

| target | specification | measured | source |
|---|---|---|---|
| core_clk | 115.2 MHz (8.68 ns) | run 07 at the tree: +0.013 ns (placement estimate); global route estimate -0.321 ns; run 05 signed-off timing: -0.839 ns in the prefilter, fixed in the RTL since | runs/run07.rst, runs/run05.rst |
| hold | no negative slack | run 07 repaired at the tree and global route (+0.05 ns margin), scan inputs included; run 05 sign-off -1.946 ns on scan_in | runs/run07.rst |
| channel capacity | 96 channels or more | 126 (152 cycles per channel-symbol) | bench, workload run, commit 86bc4a6 |
| cells | about 32,000 | 32,130 without buffers (41,039 with) at RTL freeze | doc/specification.rst, RTL freeze |
| bench | every run passes | 10 of 10 runs pass | `signoff run --only bench`, 86bc4a6 |
| coverage | 90% of lines and branches | 99.4% of lines, 97.3% of branches | `signoff run --only coverage`, 86bc4a6 |
| mutants | 85% of 30, 70% of 20 control | 83% (25 of 30), control passed | signoff/pending |
| utilization at RTL freeze | 52% | 50.45% at the tree on the first outline (run 06), from which the core was set to 52%; 50.2% placed on the new outline before the tree (run 07) | doc/specification.rst, Floorplan |
| insertion delay | at most 3.5 ns per clock pad | run 07 at the tree: core_clk 3.493 ns, port_clk 2.862 ns, spi_sck 2.256 ns (placement estimate) | `scripts/check_clocks` |
| static IR drop | at most 1.6% at peak | 0.33% (3.9 mV) at 37.7 mW, run 05 | sign-off ir |
| EM at 1.25 x peak | under 60% of the DC limit | run 05: worst 0.705 of the limit (Metal1) | `scripts/check_em` |
| DRC, LVS | clean | run 05 with seal ring and fill: drc passes (43 min), lvs passes (33 min) | `signoff run --only drc`, `--only lvs` |
| gate simulation | every run on both netlists | run 05: pass, BIST included | sign-off gatesim |
| equivalence, crossings | proved, listed | run 05: pass | sign-off logic |
| scan | eight chains shift | run 05: all eight shift, 5,000 flops; run 07 has 5,265 in eight chains | `tests/scan/run.sh`, `scripts/check_floorplan` |

## Status

Closed: the specification, interface and design review (`doc/`); the
bit-accurate reference model and its cases (`model/`, `tests/cases/`); the
whole RTL at full size, frozen at commit 86bc4a6 (`rtl/`); the
self-checking testbench with ten runs (`tb/`) and unit benches
(`tb/unit/`); constraints for the four modes (`constraints/`); the outline
from 52% utilization; the flow through global routing on it (`flow/`),
with the scan chains, the clock trees and their trunk rule; the GDS step
with the seal ring and fill (`scripts/gds_fill.py`), whose density and DRC
pass on run 05; the project's own checks (insertion delay, trunks, EM,
utilization, scan shift, four-state reset), each seen to fail on a bad
input; the ECO stage on the routed database (`flow/eco.tcl`); the
clock-domain crossing list; coverage in CI.

Open (each with its figure in `signoff/pending`):
- detailed routing of the frozen design to no violations (runs 07 and 08),
  and its GDS
- a whole `signoff run` of the frozen design, and its record in
  `runs/signoff.csv`
- mutants at 83% against the 85% bar
- the remaining timing, electrical and clock-slew misses, which the whole run
  and the ECO stage are to settle
- routing top_layer, where the locked limit counts the bond pads' TopMetal2
  pins (the signal routing stays on TopMetal1 and below)

Carrier phase acquisition at the start of a burst is not part of the
algorithm (`doc/model.rst`, Performance).

## Use

The tools are those of the machine: OpenROAD-flow-scripts (`$FLOW_HOME`),
the IHP SG13G2 kit (`$PDK_ROOT`), Yosys, Verilator, Icarus Verilog, KLayout,
Python 3 with NumPy, and the sign-off command `signoff`, which judges every
check of this project (its configuration is `signoff/horsefly_rx.toml`).

| command | what it does |
|---|---|
| `.ci/run` | the test command: installs what is missing and runs `make ci` |
| `make ci` | model checks, case agreement, unit benches, LANES cycle counts, four-state reset check, the own checks' and the fill script's self-tests, `signoff run --only lock,design,bench,coverage,mutants`, the flow through global and detailed placement with its checks, the floorplan check and `signoff run --early` |
| `make synth`, `floorplan`, `place`, `cts`, `grt`, `route`, `gds` | the flow to that stage in `build/flow/`; a stage reruns when the content of its inputs changes |
| `make check-floorplan`, `make early` | the floorplan check and the early sign-off on the placed database |
| `scripts/check_clocks DB SDC [SLOW.spef FAST.spef]` | insertion delay per clock pad |
| `scripts/check_trunks ROUTED.def TECH.lef` | clock trunks at twice the minimum width |
| `scripts/check_em IR DATABASE TECH.lef` | EM of every supply wire and via from the sign-off ir current files |
| `scripts/check_utilization DATABASE` | cells and macros over the core, 51 to 53% |
| `make eco` | the ECO stage (`flow/eco.tcl`) on the routed database against the parasitics of a sign-off run on it, into the flow variant `eco` |
| `make signoff [RECORD=1]` | the flow to the sealed and filled GDS, the whole `signoff run` (with `--record`) and the project's own checks |
| `tests/checks/run.sh`, `tests/fill/run.sh` | the own checks and the fill script, each shown failing on bad inputs |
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
