<!--
======================================================================
README.md        Tunny-OCE block overview and status
======================================================================
-->

# Tunny-OCE

Tunny-OCE is the Reed-Solomon outer-code engine of a nearline hard-disk drive SoC. It recovers the failed sectors of a track by erasure decoding across a group of up to 255 sectors of 4,096 bytes (RS over GF(2^8), polynomial 0x11D, four parity sectors), and on write it generates the four parity sectors of a group. Sectors arrive from the inner LDPC decoder on a 64-bit AXI4-Stream with an erasure flag per symbol. Corrected symbols, each with a resolved flag, return on a second stream as priors for the next inner pass. A register ring on its own 100 MHz clock starts and observes the passes. The block is one flat ASAP7 macro with two decoder lanes and eight SRAMs, closed at 1.0 GHz at the SS corner (0.63 V, 100 C).

![Routed layout of tunny_oce](runs/routed.png)

The picture is the detailed-routed design of run 2026-12-20_frozen_route: the syndrome banks on the west edge, the buffer and flag SRAMs on the east edge, the two lanes and the column issue between them, stream pins on the north edge and ring and scan pins on the south edge. runs/placed.png shows the same floorplan after placement.

## Status

The design is **not signed off**. The frozen RTL has been routed in detail with no router violation, but the ECO stage, the GDS and a whole `signoff` run on it have not been made yet. The RTL is frozen at commit 805e063: from there an RTL change needs a reason from a report, a review finding or a failing test. The figures below come from commit 805e063 (RTL) and 31cab5b (bench), and from the runs recorded in runs/.

Table 1 gives each target against its measured figure.

| Target | Limit | Measured | Run or script |
|---|---|---|---|
| Core clock at SS, setup | 1.0 GHz, slack >= 0 | +73.3 ps on the detailed-routed design, extracted parasitics | run 2026-12-20_frozen_route |
| Hold at FF | slack >= 0 | -28.9 ps before the ECO stage | run 2026-12-20_frozen_route |
| Cells | about 48,000 (sign-off ceiling 96,000) | 55,082 at synthesis, 50,897 without buffers and ties | run 2026-12-20_synth_lanes |
| Lanes | 1, 2 or 4, nearest 48,000 cells | 2 | run 2026-12-20_synth_lanes |
| Decode latency, 0 to 4 erasures | at most 16, all equal | 11 for each | bench, `signoff run --only bench` |
| Decode pass | 4,096 / LANES cycles | 2,048 at LANES 2; 4,096 and 1,024 at LANES 1 and 4 | bench; tests/run_lanes.sh |
| Stream in and out | 512 cycles per sector | 512 and 512 | bench, workload run |
| Register fanout | at most 32 loads | 32 after placement; 33 on 102 registers after routing (the next flop's scan input) | scripts/check_fanout.tcl, runs 2026-12-20_placed and 2026-12-20_frozen_route |
| Starting utilization, aspect | 53%, at most 1.5 | 52.8%, 1.18 (core 231.55 x 196.56 um) | scripts/check_floorplan.tcl |
| SLVT share | at most 25% of cells | 0% | scripts/check_vt.tcl on the routed design |
| Core insertion delay, skew at SS | at most 350 ps, 80 ps | 410.4 ps and 150.9 ps, both at the east SRAM clock pins; the registers' port mean is 267 ps | scripts/check_clock.tcl, run 2026-12-20_frozen_route |
| Port registers to mean arrival | within 30 ps | 15.0 ps at SS, 14.6 ps at FF | scripts/check_clock.tcl |
| Static IR drop per rail | at most 3% | not measured | |
| Routing layers | signals M1 to M7, power M8 and M9 | met, 0 router violations, 0 antenna violations | scripts/check_layers.tcl, run 2026-12-20_frozen_route |
| Scan | 8 chains balanced within one flop | 1,398 and 1,399 flops, 2 lockup latches | scripts/check_scan.tcl |
| Coverage | 90% of lines and branches | 100% and 99.50% | `signoff run --only coverage` |
| Mutants | 85% of 30, 70% of 20 in control | 27 of 30, 19 of 20 | `signoff run --only mutants` |

Closed: the specification, the reference model, the RTL and its testbench, the function checks of sign-off (lock, design, bench, coverage, mutants), gate-level simulation of the synthesized netlist, the four-state reset simulation, the placed design's timing and fanout, the floorplan targets, the scan chains, the routing layers and the SLVT share. Open: the ECO stage and GDS of the frozen RTL, the whole `signoff` run at both corners and in both modes, hold at FF, insertion delay and skew at the east SRAMs, register fanout after scan stitching, IR drop, DRC and LVS, and the hand-off views (GDS, LEF, Liberty at SS and FF, netlist, SPEF, SDC). signoff/pending lists what stands open, with figures.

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
| `make repair` | synthesis through setup repair of the placed design (build/flow/7_repair.odb) |
| `make finish` | scan stitching, clock tree, routing, ECO and the final database, netlist, SPEF and GDS (build/flow/final.*) |
| `make views` | the LEF, Liberty models at SS and FF and the constraints for integration (build/flow/views/) |
| `make signoff` | the whole flow from a clean checkout, the views, `signoff run`, and every own check |
| `bash .ci/run` | the CI test command |

`THREADS=N` sets the thread count of the flow (default 8). Runs repeat exactly only at a fixed count. `BUILD=DIR` builds in another folder, and `signoff run signoff/tunny_oce.toml -D build=DIR` judges it.

## Documents

doc/specification.rst is the specification with the floorplan and clocking plan, doc/interface.rst specifies the ports, the register ring and the registers, and doc/design_review.rst keeps the review findings and the runs that cover them. runs/ holds the table of runs and a record of each run that decided something.
