..
   ======================================================================
   2026-12-24_reset_timing_layout.rst        Layout of the ring node's reset mends
   ======================================================================

Layout of the ring node's reset mends
=====================================

``make signoff THREADS=8`` ran from a fresh clone at commit b4a972a with an empty build folder, from synthesis to the own checks without a stop, in 3 hours 10 minutes. The sign-off command ended SIGNOFF PASS, but scripts/check_clock.tcl failed on skew and on the buffer manager's port registers. The ECO's first round was changed for that cause (commit 7a38947), and ``make signoff THREADS=8`` ran again in the same build, at 7a38947, which kept stages 1 to 11 by their content stamps and ran the ECO stage and everything after it again, in 1 hour 14 minutes. The sign-off command ended SIGNOFF PASS and every own check passed. The main line's figures come from this second pass. The build is not a release, because stages 1 to 11 come from the first pass at another commit.

1 What changed
==============

b4a972a differs from the main line's last layout (run 2026-12-23_reset_split_layout, ed59137) and from release 1.2 in the ring node, and 7a38947 in the ECO stage as well:

1. The ring node's clocked copy of the core reset is a register of the node's asynchronous copy, so the synchronizer's first stage feeds one flop (c1e82d2). The command handshake and the snapshot take decide from it.
2. On the ring edge between the fall of rst_n and the fall of the clocked copy, the node no longer acts for a core that may have been reset and released since: the command request takes the asynchronous copy where it rose, so it stays low, and the flag that arms the pass-end comparison takes it as well, so a snapshot taken on that edge raises no pass-end event. Each is one flop. The core end holds its snapshot data from the first cycle of a core reset until an oce_sync of the clocked copy shows it low, so a snapshot taken on that edge is whole (b4a972a).
3. The testbench has a new run, test=reset_timing, with ring_clk at 25.6 MHz, and test=core_reset ends with five short core resets after a start. tests/reset_split/run.sh has a sixth case, snapshot_hold (972c97f).
4. The ECO's first round takes out a delay buffer that the clock stage put ahead of a gate that comes late after routing, and feeds a far copy of a leaf buffer from the original branch buffer where its driver lies across an SRAM (7a38947).

On the RTL before item 2 (c1e82d2), test=core_reset failed at its new step, test=reset_timing failed at each of its seven start points and at six of its 48 short resets (IRQ_STATUS read 1), and snapshot_hold found 8 takes of data loaded less than a ring cycle earlier. On b4a972a the bench passed 16 of 16 items, tests/design_rules/run.sh 12 runs and tests/reset_split/run.sh 23 checks, and its fault copy failed idle_split, request_split, snapshot_split and snapshot_hold.

2 First build
=============

Stages 1 to 11 ended with 0 routing violations. The detailed route took 36 minutes on this machine, and each ECO route about the same. The ECO's first round saw setup -43.2 ps and hold -7.8 ps at FF on the extraction. After its route the extraction gave setup -41.6 ps at one endpoint, s_axis_tready of the buffer manager, which the second round mended with two VT swaps. The final extraction gave setup +56.2 ps and hold +7.5 ps at FF in func mode (61,373 cells, 9,550.9 um2).

.. code-block:: text

   SIGNOFF PASS tunny_oce: 27 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults, record
   FAIL skew: 86.6 ps from u_buf0.read_data[245]$_DFFE_PP_/CLK to u_buffer_manager.buffer_data[21]$_DFFE_PP_/CLK, limit 80
   FAIL port_registers: u_buffer_manager.m_axis_tdata[33]$_DFFE_PP_/CLK +30.2 ps from the slow mean; u_buffer_manager.m_axis_tuser[15]$_DFFE_PP_/CLK +33.4 ps from the slow mean; ...

The lock was not compared, because the clone had no lock beside it. Every other own check passed. scripts/skew_contributors.tcl put the late end below the buffer manager's gate:

.. code-block:: text

   gated u_buffer_gate.u_icg      2209    281.6    300.5    344.0
   tree path to u_buffer_manager.buffer_data[21]$_DFFE_PP_/CLK:
      126.6  u_buffer_gate.u_icg_delay_2              BUFx16f_ASAP7_75t_L
      149.6  u_buffer_gate.u_icg                      ICGx1_ASAP7_75t_L
      211.0  clkbuf_1_1_0_buffer_clock                BUFx16f_ASAP7_75t_L
      284.9  clkbuf_3_6_0_buffer_clock_far            BUFx16f_ASAP7_75t_L
      343.6  clkbuf_leaf_69_buffer_clock_far          BUFx16f_ASAP7_75t_L

There were two causes. The clock stage had delayed the gate by one buffer, u_icg_delay_2, because on placement estimates its registers came early, and after routing they came 19.7 ps after the mean. The ECO's balance only adds buffers ahead of early branches, so it left the gate as it was. And clkbuf_leaf_69_buffer_clock_far, the clock stage's copy of a leaf for its loads west of an SRAM, was fed from clkbuf_3_6_0_buffer_clock_far at x = 190.9 um, itself a copy for loads east of that SRAM, while the leaf copy sat at x = 147.7 um, near the original branch buffer at x = 139.2 um. Its input wire crossed the SRAM and came back.

The fix (7a38947) adds both edits to the first round's clock balance, on the extracted arrivals: a gate that comes later than the mean by at least half a buffer delay loses as many of its own delay buffers as its lag holds, and a far copy whose driver is a far copy across an SRAM is fed from the original of that driver, when that one is on its own side. Three leaf copies qualified, two of them in the accumulator's gated tree. On the first build's final database, with the changed nets estimated from placement, the two edits gave skew 55.0 ps and the latest stream output register 21.8 ps after the mean of all registers, against 86.6 ps and 33.4 ps by scripts/check_clock.tcl on that database.

3 Second build
==============

Table 1 gives each stage's report. Stages 1 to 11 are those of the first build, and the ECO rows are both builds'.

.. table:: Table 1  Stage reports (placement estimates to global route, then extracted)
   :align: left

   ========================================  ======  ==========  ==========  =========
   Stage                                     Cells   Area (um2)  Setup (ps)  Hold (ps)
   ========================================  ======  ==========  ==========  =========
   8_scan_stitch                             55,680  8,740.2     +55.3       -4.9
   9_cts, functional                         58,276  9,178.2     +15.6       +0.1
   9_shift_hold                              58,476  9,198.5     shift       +3.0
   10_global_route                           59,261  9,328.6     +3.7        +3.0
   12_eco, round 1, extracted                59,261  9,328.6     -43.2       -7.8
   first build, 12_eco, round 2, extracted   61,257  9,538.5     -41.6       +3.8
   first build, 12_eco, final, extracted     61,373  9,550.9     +56.2       +7.5
   second build, 12_eco, round 2, extracted  61,273  9,539.9     +48.0       +1.2
   ========================================  ======  ==========  ==========  =========

In the second build the first round's functional session put 5 buffers into the clock tree, took out u_buffer_gate.u_icg_delay_2 and fed the three far leaves from their original branch buffers:

.. code-block:: text

   [INFO FLW-0142] 5 buffers to add to the clock tree
   [INFO FLW-0144] 1 delay buffers to take out ahead of late gates, 3 far leaves to feed again
   [INFO FLW-0145] u_buffer_gate.u_icg_delay_2 taken out
   [INFO FLW-0145] clkbuf_leaf_77_accumulator_clock_far fed from clknet_3_0__leaf_accumulator_clock
   [INFO FLW-0145] clkbuf_leaf_69_buffer_clock_far fed from clknet_3_6_0_buffer_clock
   [INFO FLW-0145] clkbuf_leaf_14_accumulator_clock_far fed from clknet_3_5__leaf_accumulator_clock

It then inserted 88 slew buffers and 306 hold buffers, and the shift session 129 hold buffers, and every net was routed again with 0 violations. The extraction after that route met setup and hold in both modes, and the second round found nothing to repair:

.. code-block:: text

   [INFO FLW-0120] func, extracted: setup_ps 48.020920765203876 hold_ps 1.2019690846254494 slew 0 capacitance 0
   [INFO FLW-0120] shift, extracted: setup_ps 4668.336402781976 hold_ps 1.2019690846254494 slew 0 capacitance 0
   [INFO FLW-0123] round 2: nothing to repair

In both builds the first round's extraction gave -43.2 ps into u_column_issue.buffer_word[649], launched at 316.9 ps and captured at 250.1 ps, and repair_timing then reported no setup violation after the clock balance. Why its view differed from the extraction was not traced. The path met setup after the route in both builds.

4 Sign-off and own checks
=========================

.. code-block:: text

   SIGNOFF PASS tunny_oce: 27 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults, record
   setup/func/SS 0.048021 ns (at least 0), g_lane[0].u_lane.out_column[0]$_DFF_P_/QN to u_column_issue.buffer_write_data[510]$_DFFE_PP_/D
   hold/func/SS 0.007727 ns (at least 0), u_buffer_manager.beat_delta[13]$_DFF_P_/QN to u_accumulator.stage0_delta[14]$_DFF_P_/SI
   hold/func/TT 0.006718 ns (at least 0), u_buffer_manager.beat_delta[13]$_DFF_P_/QN to u_accumulator.stage0_delta[14]$_DFF_P_/SI
   hold/func/FF 0.001202 ns (at least 0), u_buffer_manager.buffer_data[13]$_DFFE_PP_/QN to u_buf0.u_macro/wd_in[13]
   hold/shift/FF 0.001202 ns (at least 0), u_buffer_manager.buffer_data[13]$_DFFE_PP_/QN to u_buf0.u_macro/wd_in[13]

Every own check passed (check-floorplan, check-fanout, check-clock, check-vt, check-scan, check-layers, scan-shift, reset-xcheck, reset-split and read-views):

.. code-block:: text

   PASS insertion 304.0 ps latest, 257.6 ps earliest, 329.2 ps latest with the late derate
   PASS skew 46.5 ps, SRAM clock pins 257.6 to 267.7 ps
   PASS port_registers 212 registers, slow mean 277.3 ps, worst +17.2 ps, reference u_column_issue.g_write_data[1].g_entry.flag_hold[1]$_DFF_P_/CLK; fast mean 173.0 ps, worst +14.2 ps, reference u_accumulator.bank_address[8]$_DFF_P_/CLK
   PASS fanout: 11344 register outputs, worst 29 loads against 32
   PASS balance lengths 1416 1416 1416 1417 1417 1417 1417 1417
   PASS lockups 3 clock changes, each with a lockup latch
   PASS slvt_share 0.0% SLVT of 61273 cells (LVT 16384, RVT 44889, SLVT 0)
   PASS scan_shift: 8 chains, 1673 cycles
   1762 arcs compared, 0 beyond 2 ps or in one view only

tests/reset_split/run.sh passed 23 checks in that run. The fault target of every own check was run on the final design after the run, and each check failed on its damaged copy: check-floorplan-fault (on the placed design), check-fanout-fault, check-clock-fault, check-vt-fault, check-scan-fault, check-layers-fault, scan-shift-fault, views-fault and reset-split-fault, which printed ``fault copy: failing cases: idle_split request_split snapshot_split snapshot_hold``.

Sign-off also records a clock_skew figure, 88.3 ps in this build, which it does not judge and whose sinks its help does not name.

5 Against release 1.2
=====================

Table 2 gives the targets set for release 1.1 on release 1.2 and on this build, with cells counted by scripts/cell_classes.tcl and scripts/hold_classes.tcl on the final database.

.. table:: Table 2  This build against release 1.2
   :align: left

   ========================  ================  ===========  ==============  ===
   Figure                    Release 1.2       This build   Target          Met
   ========================  ================  ===========  ==============  ===
   Hold buffers              4,581             4,053        at most 5,281   yes
   at SRAM inputs            1,834             1,279
   at scan inputs            1,891             1,792
   at register data          856               982
   Slew buffers              3,459             3,520
   Clock tree cells          816               813
   Port buffers              212               212
   Logic cells               52,674            52,672
   Routed cells              61,745            61,273       at most 62,000  yes
   Standard-cell area (um2)  9,581.6           9,539.9      at most 9,400   no
   Power (mW, estimate)      73.3              73.3         below 73.7      yes
   Hold at FF (ps)           +2.7, shift +1.0  +1.2         at least +2.7   no
   Setup at SS (ps)          +23.4             +48.0        at least +30    yes
   Skew (ps)                 70.3              46.5         at most 75      yes
   Insertion delay (ps)      341.1             304.0        350
   ========================  ================  ===========  ==============  ===

scripts/power_groups.py gives 7.22 mW in the clock tree, 10.15 mW in the registers and 22.80 mW in the SRAMs' Liberty power, with sign-off's total at 73.31 mW (workload activity, TT). The static IR drop is 7.82 mV (1.12%) on VDD and 5.70 mV (0.81%) on VSS. All of these are estimates.

6 Not run
=========

The build was not repeated from an empty folder at 7a38947: stages 1 to 11 come from the first pass at b4a972a, and their scripts and inputs are the same at both commits, as their content stamps showed. ``signoff run signoff/tunny_oce.toml --release`` was not run, because the build is not one pass at one commit. ``signoff run --only lock`` on this build from the project's workspace at the record's commit passed (3 of 3 items). The changed clock tree was judged on the first build's final database with the changed nets estimated from placement, and then by the second build's extraction. This build was not searched for hold buffers in series. The cells' figures rest on one thread count (8).
