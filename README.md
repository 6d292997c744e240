<!--
======================================================================
README.md        Tunny-OCE block overview and status
======================================================================
-->

# Tunny-OCE

Tunny-OCE is the Reed-Solomon outer-code engine of a nearline hard-disk drive SoC. It recovers the failed sectors of a track by erasure decoding across a group of up to 255 sectors of 4,096 bytes (RS over GF(2^8), polynomial 0x11D, four parity sectors), and on write it generates the four parity sectors of a group. Sectors arrive from the inner LDPC decoder on a 64-bit AXI4-Stream with an erasure flag per symbol. Corrected symbols, each with a resolved flag, return on a second stream as priors for the next inner pass. A register ring on its own 100 MHz clock starts and observes the passes. The block is one flat ASAP7 macro with two decoder lanes and eight SRAMs, closed at 1.0 GHz at the SS corner (0.63 V, 100 C).

![Routed layout of tunny_oce](runs/routed.png)

The picture is the final routed design of run 2026-12-23_release_1_2: the syndrome banks on the west edge, the buffer and flag SRAMs on the east edge, the two lanes and the column issue between them, stream pins on the north edge and ring and scan pins on the south edge. Wires are coloured by layer, M2 blue to M7 purple.

## Status

Release **1.2, commit f034c1e**, is **signed off** and is the current release, built at commit 53f2dda. `make signoff` rebuilt it from a clean checkout at 53f2dda with an empty build folder in run 2026-12-23_release_1_2, from synthesis through the ECO stage, the views, the sign-off command and the project's own checks, in 2 hours 48 minutes at 8 threads. The sign-off command ended **SIGNOFF PASS** (28 checks passed, the lock compared, six not applicable), and every project check passed. `signoff run signoff/tunny_oce.toml --release` on that run's build, with the checkout at f034c1e, ended **SIGNOFF PASS** (29 checks passed, the lock and the comparison with runs/signoff.csv included). Release 1.2 mends three faults seen at the ports: a core-register read is answered as not ready from the moment rst_n falls, an Output abort accepted as beat 0 of the next sector loads the output register drops that sector, and IRQ_STATUS[1] follows a count of abnormal pass ends carried in the status snapshot, so a quick start no longer loses it. The core outline stays the one frozen at RTL freeze. The standard-cell area, 9,581.6 um2, misses the 9,400 um2 set for release 1.1 and stands in signoff/pending. doc/releases.rst lists every release by its commit, the run that signed it off, what changed and what stays open; releases 1.0.1 (commit 879a800) and 1.1 (commit b7e1917) stay buildable from their own commits.

The main line is ahead of release 1.2 and is **not signed off**. Its ring node takes the command handshake and the snapshot take from one clocked register of the core reset, so that a core reset falling close to a ring edge can no longer leave the request to the core raised or part of a snapshot in the mirror, and tests/reset_split/run.sh forces those splits in simulation. Its ECO repairs setup in later rounds only where it misses (commit ed59137). Run 2026-12-23_reset_split_layout laid out an earlier form of the mend at ed59137: every own check passed, and the sign-off command ended SIGNOFF FAIL on its crossings check alone, because that form sampled the first stage of a reset synchronizer. The present form has not been laid out, so the figures below are still release 1.2's.

The RTL was frozen at commit 805e063. After the freeze it changed twice for the fanout report of a routed run: the column issue's group and retry selects (commit 160420a) and the SRAM ownership copies (commit f93ad4a) drove 32 functional loads and the next flop's scan input. For release 1.2 it changed for the three port faults (commits 85f4409 and 95ef94c) and for two reset copies that the mends took over 32 loads (commit 53f2dda). After release 1.2 it changed in the ring node for the reset split (commits f1c53e1 and c1e82d2). Tunny-OCE is one flat level with no hardened block inside, so flat timing across a hierarchy does not apply.

Table 1 gives each target against its measured figure, from run 2026-12-23_release_1_2 unless another run is named.

| Target | Limit | Measured | Run or script |
|---|---|---|---|
| Core clock at SS, setup | 1.0 GHz, slack >= 0 | +23.4 ps, extracted parasitics, 5% OCV | `signoff run` |
| Hold, functional mode | slack >= 0 at SS and FF | +8.6 ps at SS, +2.7 ps at FF (+6.0 ps at TT) | `signoff run` |
| Hold, shift mode | slack >= 0 at SS and FF | +8.6 ps at SS, +1.0 ps at FF | `signoff run` |
| Slew and capacitance | Liberty's limits | no violation | `signoff run` |
| Cells | about 48,000 (sign-off ceiling 96,000) | 56,075 at synthesis as sign-off counts them; 61,745 routed, with 816 clock tree cells, 4,581 hold and 3,459 slew buffers | `signoff run`, scripts/cell_classes.tcl |
| Hold buffers, routed cells (set for release 1.1) | at most 5,281 and 62,000 | 4,581 and 61,745 | scripts/cell_classes.tcl |
| Standard-cell area (set for release 1.1) | at most 9,400 um2 | **9,581.6 um2, missed** (listed in signoff/pending) | `signoff run` |
| Power (set for release 1.1) | below 73.7 mW | 73.3 mW, estimate; by group in run 2026-12-23_release_1_2 | `signoff run`, scripts/power_groups.py |
| Lanes | 1, 2 or 4, nearest 48,000 cells | 2: without buffers and ties 50,897 cells at LANES 2 and 42,057 at LANES 1 (2 nearer); with them 55,082 and 45,467 (1 nearer) | run 2026-12-20_synth_lanes |
| Decode latency, 0 to 4 erasures | at most 16, all equal | 11 for each | bench, `signoff run` |
| Decode pass | 4,096 / LANES cycles | 2,048 at LANES 2; 4,096 and 1,024 at LANES 1 and 4 | bench; tests/run_lanes.sh |
| Stream in and out | 512 cycles per sector | 512 and 512 | bench, workload run |
| Register fanout | at most 32 loads after placement and routing | 29 on the routed design, setup met | scripts/check_fanout.tcl |
| Starting utilization, aspect | 53%, at most 1.5 | 52.9%, 1.18 (core 231.98 x 196.56 um, frozen) | scripts/check_floorplan.tcl |
| Die area | at most 47,500 um2 | 47,469 um2 (236.30 x 200.88 um) | `signoff run`, goals |
| SLVT share | at most 25% of cells | 0% | scripts/check_vt.tcl |
| Core insertion delay at SS | at most 350 ps | 341.1 ps | scripts/check_clock.tcl |
| Core clock skew at SS | at most 80 ps (75 ps set for release 1.1) | 70.3 ps | scripts/check_clock.tcl |
| Port registers to mean arrival | within 30 ps | +24.1 ps at SS, +19.2 ps at FF | scripts/check_clock.tcl |
| Port registers, sign-off's window | 50 ps on ASAP7 | 24.1 ps | `signoff run` |
| Static IR drop per rail | at most 3% | 7.8 mV (1.12% of sign-off's typical supply), 73.3 mW, estimate | `signoff run` |
| Routing | signals M1 to M7, power M8 and M9, no marker | met, 0 markers; DRC and LVS passed | `signoff run`, scripts/check_layers.tcl |
| Scan | 8 chains balanced within one flop | 8 chains of 1,416 flops, 3 lockup latches; shift simulation passed | scripts/check_scan.tcl, tests/scan_shift/run.sh |
| Four-state reset | no control output unknown | 6 of 6 on the RTL and on the final netlist | tests/reset_xcheck/run.sh |
| Coverage | 90% of lines and branches | 100% and 99.51% | `signoff run` |
| Mutants | 85% of 30, 70% of 20 in control | 27 of 30, 19 of 20; the four survivors' unit rules are checked by tests/design_rules/run.sh | `signoff run` |

Closed: the specification, the reference model, the RTL and its testbench, with the three port faults of release 1.1 mended and tested, the function checks of sign-off (bench, coverage, mutants, gate-level simulation of the synthesized and final netlists), equivalence and RTL comparison of the final netlist, crossings and structure, the floorplan targets and the die area, placement, the macros and the power grid, routing with no marker, DRC and LVS, power and IR drop, setup and hold in both modes at every corner, the clock targets (insertion, skew, port registers), slew and capacitance, the scan ports' budgets, register fanout, the SLVT share, the scan chains, the four-state reset check, the hand-off views, each read back, with timing models within 2 ps of flat timing on every port arc, and the targets set for release 1.1 for hold buffers, routed cells, power and skew. Open: the standard-cell area set for release 1.1, 181.6 um2 over its 9,400 um2 (signoff/pending). Release 1.2 also keeps less margin than release 1.1 was asked for, +23.4 ps of setup against 30 ps and +1.0 ps of shift-mode hold at FF against 2.7 ps (doc/closure.rst, Table 5). Those margins were targets of release 1.1 only, and no target was set for release 1.2 beyond the specification's. Thin margins, weaknesses and what was not run are listed in doc/closure.rst, section 7. Hold is met by 1.0 ps at FF in shift mode, on the hop from u_ring_node.command_ack into its synchronizer, and by 2.7 ps at FF in functional mode. Setup is met by 23.4 ps, less than the 30 ps set for release 1.1. The ECO's hold repair can put several HB4xp67 in series on one path, as it did in run 2026-12-22_hold_buffers_routed; the released build has no such path. Release 1.2's ring node samples the asynchronously falling copy of the core reset in several flops, which a fall close to a ring edge could split so that a request stays raised; the main line's mend is not laid out (doc/closure.rst, section 7). No ECO script or RTL patch is kept outside the flow: the ECO stage is part of `make signoff`. The power, the IR drop and every SRAM path rest on typical-only SRAM views and are estimates.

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
| `bash tests/reset_split/run.sh [--fault]` | the ring node with a core reset fall split across its flops, and short core resets at a 25.6 MHz ring clock against the snapshot take; `--fault` runs it on a copy whose handshake takes the asynchronous copy of the reset |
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
