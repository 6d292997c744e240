<!--
======================================================================
README.md        Tunny-OCE block overview and status
======================================================================
-->

# Tunny-OCE

Tunny-OCE is the Reed-Solomon outer-code engine of a nearline hard-disk drive SoC. It recovers the failed sectors of a track by erasure decoding across a group of up to 255 sectors of 4,096 bytes (RS over GF(2^8), polynomial 0x11D, four parity sectors), and on write it generates the four parity sectors of a group. Sectors arrive from the inner LDPC decoder on a 64-bit AXI4-Stream with an erasure flag per symbol. Corrected symbols, each with a resolved flag, return on a second stream as priors for the next inner pass. A register ring on its own 100 MHz clock starts and observes the passes. The block is one flat ASAP7 macro with two decoder lanes and eight SRAMs, closed at 1.0 GHz at the SS corner (0.63 V, 100 C).

![Routed layout of tunny_oce](runs/routed.png)

The picture is the final routed design of run 2026-12-24_reset_timing_layout: the syndrome banks on the west edge, the buffer and flag SRAMs on the east edge, the two lanes and the column issue between them, stream pins on the north edge and ring and scan pins on the south edge. Wires are coloured by layer, M2 blue to M7 purple.

## Status

Release **1.2, commit f034c1e**, is still the current release (run 2026-12-23_release_1_2). The main line at commit **7a38947** ends **SIGNOFF PASS** with every project check passing, but in a build of two passes, so it is **not yet a release**. Run 2026-12-24_reset_timing_layout built it with `make signoff` at 8 threads in a fresh clone with an empty build folder: a first pass at commit b4a972a ran from synthesis to the own checks in 3 hours 10 minutes and ended SIGNOFF PASS, but scripts/check_clock.tcl failed on skew and port registers. After the ECO change of 7a38947 a second pass in the same build kept stages 1 to 11 by their content stamps, whose inputs are the same at both commits, and ran the ECO stage, the views, the sign-off command and the own checks again in 1 hour 14 minutes. The sign-off command ended SIGNOFF PASS (27 checks passed, seven not applicable, the lock among them because the clone had none beside it), and every project check passed. A release needs one pass of `make signoff` from an empty build folder at the released commit (doc/releases.rst), and that rebuild at 7a38947 has not run. The main line mends the ring node's handling of a core reset: its command handshake and snapshot take decide from one clocked register of the core reset, so a fall close to a ring edge can no longer leave the request to the core raised or part of a snapshot in the mirror, and nothing that the node starts on the ring edge between the fall of rst_n and the fall of that register reaches a core that has been reset and released in the meantime. A COMMAND write now runs from the third ring edge at which rst_n is high (Tunny-OCE Interface Specification, section 3.2). The standard-cell area, 9,539.9 um2, misses the 9,400 um2 set for release 1.1 and stands in signoff/pending, and hold at FF, +1.2 ps, misses the +2.7 ps set for it. doc/releases.rst lists every release by its commit, the run that signed it off, what changed and what stays open; releases 1.0.1 (commit 879a800), 1.1 (commit b7e1917) and 1.2 (commit f034c1e) stay buildable from their own commits.

The RTL was frozen at commit 805e063. After the freeze it changed twice for the fanout report of a routed run: the column issue's group and retry selects (commit 160420a) and the SRAM ownership copies (commit f93ad4a) drove 32 functional loads and the next flop's scan input. For release 1.2 it changed for the three port faults (commits 85f4409 and 95ef94c) and for two reset copies that the mends took over 32 loads (commit 53f2dda). After release 1.2 it changed in the ring node for the core reset (commits c1e82d2 and b4a972a). Tunny-OCE is one flat level with no hardened block inside, so flat timing across a hierarchy does not apply.

Table 1 gives each target against its measured figure on the main line at 7a38947, from run 2026-12-24_reset_timing_layout unless another run is named.

| Target | Limit | Measured | Run or script |
|---|---|---|---|
| Core clock at SS, setup | 1.0 GHz, slack >= 0 (+30 ps set for release 1.1) | +48.0 ps, extracted parasitics, 5% OCV | `signoff run` |
| Hold, functional mode | slack >= 0 at SS and FF (+2.7 ps at FF set for release 1.1) | +7.7 ps at SS, **+1.2 ps at FF, below the +2.7 ps set** (+6.7 ps at TT) | `signoff run` |
| Hold, shift mode | slack >= 0 at SS and FF | +7.7 ps at SS, +1.2 ps at FF | `signoff run` |
| Slew and capacitance | Liberty's limits | no violation | `signoff run` |
| Cells | about 48,000 (sign-off ceiling 96,000) | 56,063 at synthesis as sign-off counts them; 61,273 routed, with 813 clock tree cells, 4,053 hold and 3,520 slew buffers | `signoff run`, scripts/cell_classes.tcl |
| Hold buffers, routed cells (set for release 1.1) | at most 5,281 and 62,000 | 4,053 and 61,273 | scripts/cell_classes.tcl |
| Standard-cell area (set for release 1.1) | at most 9,400 um2 | **9,539.9 um2, missed** (listed in signoff/pending) | `signoff run` |
| Power (set for release 1.1) | below 73.7 mW | 73.3 mW, estimate; by group in run 2026-12-24_reset_timing_layout | `signoff run`, scripts/power_groups.py |
| Lanes | 1, 2 or 4, nearest 48,000 cells | 2: without buffers and ties 50,897 cells at LANES 2 and 42,057 at LANES 1 (2 nearer); with them 55,082 and 45,467 (1 nearer) | run 2026-12-20_synth_lanes |
| Decode latency, 0 to 4 erasures | at most 16, all equal | 11 for each | bench, `signoff run` |
| Decode pass | 4,096 / LANES cycles | 2,048 at LANES 2; 4,096 and 1,024 at LANES 1 and 4 | bench; tests/run_lanes.sh |
| Stream in and out | 512 cycles per sector | 512 and 512 | bench, workload run |
| Register fanout | at most 32 loads after placement and routing | 29 on the routed design, setup met | scripts/check_fanout.tcl |
| Starting utilization, aspect | 53%, at most 1.5 | 52.9%, 1.18 (core 231.98 x 196.56 um, frozen) | scripts/check_floorplan.tcl |
| Die area | at most 47,500 um2 | 47,469 um2 (236.30 x 200.88 um) | `signoff run`, goals |
| SLVT share | at most 25% of cells | 0% | scripts/check_vt.tcl |
| Core insertion delay at SS | at most 350 ps | 304.0 ps | scripts/check_clock.tcl |
| Core clock skew at SS | at most 80 ps (75 ps set for release 1.1) | 46.5 ps over the registers and SRAMs of clk; sign-off records a clock_skew figure of 88.3 ps, which it does not judge and whose sinks its help does not give | scripts/check_clock.tcl, `signoff run` |
| Port registers to mean arrival | within 30 ps | +17.2 ps at SS, +14.2 ps at FF | scripts/check_clock.tcl |
| Port registers, sign-off's window | 50 ps on ASAP7 | 17.2 ps | `signoff run` |
| Static IR drop per rail | at most 3% | 7.8 mV (1.12% of sign-off's typical supply), 73.3 mW, estimate | `signoff run` |
| Routing | signals M1 to M7, power M8 and M9, no marker | met, 0 markers; DRC and LVS passed | `signoff run`, scripts/check_layers.tcl |
| Scan | 8 chains balanced within one flop | 8 chains of 1,416 and 1,417 flops, 3 lockup latches; shift simulation passed | scripts/check_scan.tcl, tests/scan_shift/run.sh |
| Four-state reset | no control output unknown | 6 of 6 on the RTL and on the final netlist | tests/reset_xcheck/run.sh |
| Coverage | 90% of lines and branches | 100% and 99.51% | `signoff run` |
| Mutants | 85% of 30, 70% of 20 in control | 27 of 30, 19 of 20; the four survivors' unit rules are checked by tests/design_rules/run.sh | `signoff run` |

Closed: the specification, the reference model, the RTL and its testbench, with the ring node's core-reset faults of release 1.2 mended and tested on the main line, the function checks of sign-off (bench, coverage, mutants, gate-level simulation of the synthesized and final netlists), equivalence and RTL comparison of the final netlist, crossings and structure, the floorplan targets and the die area, placement, the macros and the power grid, routing with no marker, DRC and LVS, power and IR drop, setup and hold in both modes at every corner, the clock targets (insertion, skew, port registers), slew and capacitance, the scan ports' budgets, register fanout, the SLVT share, the scan chains, the four-state reset check, the reset-split check, the hand-off views, each read back, with timing models within 2 ps of flat timing on every port arc, and the targets set for release 1.1 for hold buffers, routed cells, power, setup and skew. Open: the one-pass rebuild of 7a38947 from an empty build folder that a release needs, so release 1.2, the current release, still has the ring node's core-reset faults that the main line mends, and the standard-cell area set for release 1.1, 139.9 um2 over its 9,400 um2 (signoff/pending). The main line also keeps less hold margin at FF than release 1.1 was asked for, +1.2 ps against 2.7 ps, in both modes on the path from u_buffer_manager.buffer_data[13] into u_buf0's wd_in[13] (doc/closure.rst, Table 6). That margin was a target of release 1.1 only, and no target was set for the later releases beyond the specification's. Thin margins, weaknesses and what was not run are listed in doc/closure.rst, section 7. The ECO's hold repair can put several HB4xp67 in series on one path, as it did in runs 2026-12-22_hold_buffers_routed and 2026-12-23_reset_split_layout; this build was not searched for such paths. No ECO script or RTL patch is kept outside the flow: the ECO stage is part of `make signoff`. The power, the IR drop and every SRAM path rest on typical-only SRAM views and are estimates.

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
