<!--
======================================================================
README.md        Tunny-OCE block overview and status
======================================================================
-->

# Tunny-OCE

Tunny-OCE is the Reed-Solomon outer-code engine of a nearline hard-disk drive SoC. It recovers the failed sectors of a track by erasure decoding across a group of up to 255 sectors of 4,096 bytes (RS over GF(2^8), polynomial 0x11D, four parity sectors), and on write it generates the four parity sectors of a group. Sectors arrive from the inner LDPC decoder on a 64-bit AXI4-Stream with an erasure flag per symbol. Corrected symbols, each with a resolved flag, return on a second stream as priors for the next inner pass. A register ring on its own 100 MHz clock starts and observes the passes. The block is one flat ASAP7 macro with two decoder lanes and eight SRAMs, closed at 1.0 GHz at the SS corner (0.63 V, 100 C).

![Routed layout of tunny_oce](runs/routed.png)

The picture is the final routed design of run 2026-12-22_release_1_1: the syndrome banks on the west edge, the buffer and flag SRAMs on the east edge, the two lanes and the column issue between them, stream pins on the north edge and ring and scan pins on the south edge. Wires are coloured by layer, M2 blue to M7 purple.

## Status

The design is **signed off**. The current release is **1.1, commit b7e1917**, built at commit 15e1122. `make signoff` rebuilt it from a clean checkout at 15e1122 with an empty build folder in run 2026-12-22_release_1_1, from synthesis through the ECO stage, the views, the sign-off command and the project's own checks, in 2 hours 50 minutes at 8 threads. The sign-off command ended **SIGNOFF PASS** (28 checks passed, the lock compared, six not applicable), and every project check passed. `signoff run signoff/tunny_oce.toml --release` on that run's build, with the checkout at b7e1917, ended **SIGNOFF PASS** (29 checks passed, the lock and the comparison with runs/signoff.csv included). Release 1.1 recovers area and power at the causes of release 1.0's hold buffers: hold is repaired with the kit's hold buffers and a 3 ps margin ahead of the ECO, and the SRAM clocks run 15 ps ahead of the registers. It has 4,043 hold buffers instead of 10,562, 61,175 routed cells instead of 67,702, and 73.3 mW instead of 73.7 mW. Its standard-cell area, 9,518.1 um2 against 9,874.9 um2, misses the 9,400 um2 set for the release: that target stands in signoff/pending with its three attempts and its cause, the reroute of every net in the ECO, which keeps a 10 ps hold margin. doc/releases.rst lists every release by its commit, the run that signed it off, what changed and what stays open; release 1.0.1 (commit 879a800) stays buildable from its own commit.

The RTL was frozen at commit 805e063. After the freeze it changed twice, each time for the fanout report of a routed run: the column issue's group and retry selects (commit 160420a) and the SRAM ownership copies (commit f93ad4a) drove 32 functional loads and the next flop's scan input. Tunny-OCE is one flat level with no hardened block inside, so flat timing across a hierarchy does not apply.

Table 1 gives each target against its measured figure, from run 2026-12-22_release_1_1 unless another run is named.

| Target | Limit | Measured | Run or script |
|---|---|---|---|
| Core clock at SS, setup | 1.0 GHz, slack >= 0 | +41.3 ps, extracted parasitics, 5% OCV | `signoff run` |
| Hold, functional mode | slack >= 0 at SS and FF | +3.6 ps at SS, +2.8 ps at FF (+2.5 ps at TT) | `signoff run` |
| Hold, shift mode | slack >= 0 at SS and FF | +3.6 ps at SS, +2.8 ps at FF | `signoff run` |
| Slew and capacitance | Liberty's limits | no violation | `signoff run` |
| Cells | about 48,000 (sign-off ceiling 96,000) | 55,896 at synthesis as sign-off counts them; 61,175 routed, with 808 clock tree cells, 4,043 hold and 3,607 slew buffers | `signoff run`, scripts/cell_classes.tcl |
| Release 1.1: hold buffers, routed cells | at most 5,281 and 62,000 | 4,043 and 61,175 | scripts/cell_classes.tcl |
| Release 1.1: standard-cell area | at most 9,400 um2 | **9,518.1 um2, missed** (listed in signoff/pending) | `signoff run` |
| Release 1.1: power | below 73.7 mW | 73.3 mW, estimate; by group in run 2026-12-22_release_1_1 | `signoff run`, scripts/power_groups.py |
| Lanes | 1, 2 or 4, nearest 48,000 cells | 2: without buffers and ties 50,897 cells at LANES 2 and 42,057 at LANES 1 (2 nearer); with them 55,082 and 45,467 (1 nearer) | run 2026-12-20_synth_lanes |
| Decode latency, 0 to 4 erasures | at most 16, all equal | 11 for each | bench, `signoff run` |
| Decode pass | 4,096 / LANES cycles | 2,048 at LANES 2; 4,096 and 1,024 at LANES 1 and 4 | bench; tests/run_lanes.sh |
| Stream in and out | 512 cycles per sector | 512 and 512 | bench, workload run |
| Register fanout | at most 32 loads after placement and routing | 29 on the routed design, setup met | scripts/check_fanout.tcl |
| Starting utilization, aspect | 53%, at most 1.5 | 52.8%, 1.18 (core 231.98 x 196.56 um) | scripts/check_floorplan.tcl |
| Die area | at most 47,500 um2 | 47,469 um2 (236.30 x 200.88 um) | `signoff run`, goals |
| SLVT share | at most 25% of cells | 0% | scripts/check_vt.tcl |
| Core insertion delay at SS | at most 350 ps | 323.0 ps | scripts/check_clock.tcl |
| Core clock skew at SS | at most 80 ps (75 ps for release 1.1) | 66.5 ps | scripts/check_clock.tcl |
| Port registers to mean arrival | within 30 ps | +25.6 ps at SS, +20.2 ps at FF | scripts/check_clock.tcl |
| Port registers, sign-off's window | 50 ps on ASAP7 | 25.6 ps | `signoff run` |
| Static IR drop per rail | at most 3% | 7.8 mV (1.12% of sign-off's typical supply), 73.3 mW, estimate | `signoff run` |
| Routing | signals M1 to M7, power M8 and M9, no marker | met, 0 markers; DRC and LVS passed | `signoff run`, scripts/check_layers.tcl |
| Scan | 8 chains balanced within one flop | 8 chains of 1,412 flops, 2 lockup latches; shift simulation passed | scripts/check_scan.tcl, tests/scan_shift/run.sh |
| Four-state reset | no control output unknown | 6 of 6 on the RTL and on the final netlist | tests/reset_xcheck/run.sh |
| Coverage | 90% of lines and branches | 100% and 99.50% | `signoff run` |
| Mutants | 85% of 30, 70% of 20 in control | 27 of 30, 19 of 20; the four survivors' unit rules are checked by tests/design_rules/run.sh | `signoff run` |

Closed: the specification, the reference model, the RTL and its testbench, the function checks of sign-off (bench, coverage, mutants, gate-level simulation of the synthesized and final netlists), equivalence and RTL comparison of the final netlist, crossings and structure, the floorplan targets and the die area, placement, the macros and the power grid, routing with no marker, DRC and LVS, power and IR drop, setup and hold in both modes at every corner, the clock targets (insertion, skew, port registers), slew and capacitance, the scan ports' budgets, register fanout, the SLVT share, the scan chains, the four-state reset check, the hand-off views, each read back, with timing models within 2 ps of flat timing on every port arc, and every target of release 1.1 but one. Open: the standard-cell area of release 1.1, 118.1 um2 over its 9,400 um2 (signoff/pending). Thin margins and what was not run are listed in doc/closure.rst, section 7. Hold is met by 2.5 ps at TT and 2.8 ps at FF, and the worst hold path at every corner is a scan hop. In one build the ECO's hold repair put five HB4xp67 in series on one SRAM input path, which routed 69.7 ps short of setup and stopped the ECO (run 2026-12-22_hold_buffers_routed); the released build has no such path. An ECO that repairs hold with plain buffers only was built as well (run 2026-12-22_eco_plain_hold): setup came out equal, but it needed 5,333 hold buffers and 62,465 cells, over the release's targets, so it is not taken in. The power, the IR drop and every SRAM path rest on typical-only SRAM views and are estimates.

## Hand-off

`make signoff` (or `make finish views`) writes the views for integration: build/flow/final.gds, final.v (netlist), final.spef and final.def, and build/flow/views/ with tunny_oce.lef, the late and early Liberty models of each corner (tunny_oce_slow_max.lib and tunny_oce_slow_min.lib at SS, tunny_oce_fast_max.lib and tunny_oce_fast_min.lib at FF), the constraints of each mode and the clock arrival that they count from. `make read-views` reads each back and compares every port arc of the models with flat timing (scripts/read_views.sh). doc/integration.rst gives the outline, pins, supplies, clock arrival, port budgets, resets, scan and views for chip integration.

## Tools

The project needs these installed tools: `signoff` (the sign-off command; only SIGNOFF PASS signs the block off), OpenROAD and OpenROAD-flow-scripts (with the ASAP7 platform) in `$FLOW_HOME`, Yosys with read_slang, Verilator, Icarus Verilog, KLayout and Python 3 with pytest.

## Build and test

| Command | What it does |
|---|---|
| `python3 -m pytest model/test_model.py` | tests the reference model against brute-force decoding |
| `python3 model/gen_cases.py` | regenerates every bench input and expected output in tests/cases/ |
| `signoff run signoff/tunny_oce.toml --only lock,design,bench,coverage,mutants` | the function checks of sign-off |
| `bash tests/run_lanes.sh` | lane-level bench and Decode at LANES 1, 2 and 4 |
| `bash tests/reset_xcheck/run.sh [NETLIST]` | four-state reset simulation in Icarus |
| `bash tests/design_rules/run.sh` | the testbench runs with the unit rule checkers bound into the RTL |
| `make repair` | synthesis through setup repair of the placed design (build/flow/7_repair.odb) |
| `make finish` | scan stitching, clock tree, routing, ECO and the final database, netlist, SPEF and GDS (build/flow/final.*) |
| `make views` | the LEF, the late and early Liberty models at SS and FF, and the constraints of each mode with their clock arrival (build/flow/views/) |
| `make read-views` | every view read back, and every port arc of the models compared with flat timing (scripts/read_views.sh) |
| `ODB=DB openroad -exit -no_init scripts/cell_classes.tcl` | a database's cells by the step that added them |
| `ODB=DB SPEF=FILE openroad -exit -no_init scripts/skew_contributors.tcl` | each clock sink's arrival by branch of the tree, and the skew's two ends |
| `ODB=DB SPEF=FILE openroad -exit -no_init scripts/eco_hold_need.tcl` | hold endpoints at FF by class and band of extracted slack |
| `make signoff` | the whole flow from a clean checkout, the views, `signoff run`, and every own check |
| `bash .ci/run` | the CI test command |

`THREADS=N` sets the thread count of the flow (default 8). Runs repeat exactly only at a fixed count. `BUILD=DIR` builds in another folder, and `signoff run signoff/tunny_oce.toml -D build=DIR` judges it.

## Documents

doc/specification.rst is the specification with the floorplan and clocking plan, doc/interface.rst specifies the ports, the register ring and the registers, doc/integration.rst holds the integration notes, doc/closure.rst the closure figures, and doc/design_review.rst keeps the review findings and the runs that cover them, and doc/releases.rst the table of releases. runs/ holds the table of runs and a record of each run that decided something.
