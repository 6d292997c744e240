..
   ======================================================================
   2026-12-22_release_1_1.rst        Clean build of release 1.1
   ======================================================================

Clean build of release 1.1
==========================

``make signoff THREADS=8`` ran from a fresh clone at commit 15e1122 with an empty build folder, from synthesis to the own checks without a stop, in 2 hours 50 minutes. A second clean build (run 2026-12-22_hold_buffers_routed) ran beside it, and the memory-heavy routes of the two were run one at a time: this build's ECO route was held stopped for 30 minutes while the other's ran. The sign-off command ended SIGNOFF PASS with 28 checks passed, the lock compared, and every own check passed. The figures of release 1.1 come from this run.

1 What changed
==============

15e1122 differs from release 1.0.1 in the flow's hold repair and clock stage alone. The RTL, the constraints, the floorplan and the placement stages are unchanged.

1. Hold is repaired with the kit's hold buffers HB1xp67 to HB4xp67 first and with plain buffers for the paths whose setup cannot take one (run 2026-12-22_buffer_causes, attempt A).
2. The hold margin of the clock stage and of global route is 3 ps instead of 10 ps, from the measured offset between placement estimate and extraction (same run, attempt C). The ECO keeps 10 ps.
3. The SRAM clocks are aimed 15 ps before the registers' mean at the clock stage and in the ECO's balance (run 2026-12-22_sram_clock_lead).
4. The ECO repairs setup on the extraction up to 30 ps instead of 0 ps, and each ECO round writes its own report.

2 Stages
========

Stages 1 to 8 gave the figures of release 1.0. Table 1 gives each later stage's report. Detailed routing took 29 minutes (peak 26.8 GB) with 0 violations.

.. table:: Table 1  Stage reports (placement estimates to global route, then extracted)
   :align: left

   ==============================  ======  ==========  ==========  =========
   Stage                           Cells   Area (um2)  Setup (ps)  Hold (ps)
   ==============================  ======  ==========  ==========  =========
   8_scan_stitch                   55,563  8,718.5     +125.2      -4.8
   9_cts, functional               58,229  9,159.2     +8.9        -2.8
   9_shift_hold                    58,342  9,170.6     shift       +3.0
   10_global_route                 59,115  9,302.2     +2.0        +3.0
   12_eco, round 1, extracted      59,115  9,302.2     +16.1       -7.4
   12_eco, round 2, extracted      61,175  9,518.1     +40.0       +2.8
   ==============================  ======  ==========  ==========  =========

The ECO's first round put 5 buffers ahead of two channel feeds and three SRAM clock buffers (two ahead of sram_clock_buffer_5, which came 31.5 ps before its aim of 268.0 ps), inserted 64 slew buffers, repaired setup to +46.5 ps on its estimates and hold at 1,658 functional and 17 shift endpoints. The second round found nothing to repair:

.. code-block:: text

   [INFO FLW-0120] func, extracted: setup_ps 40.02320713075435 hold_ps 2.7671337554204687 slew 0 capacitance 0
   [INFO FLW-0120] shift, extracted: setup_ps 4643.087266565851 hold_ps 2.7671337554204687 slew 0 capacitance 0
   [INFO FLW-0123] round 2: nothing to repair

3 Sign-off and own checks
=========================

.. code-block:: text

   SIGNOFF PASS tunny_oce: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
   setup/func/SS 0.041328 ns (at least 0), s_axis_tvalid to u_buffer_manager.expect_first$_SDFFE_PP1P_/D
   hold/func/FF 0.002767 ns (at least 0), u_column_issue.g_input[1].select_second[7]$_DFF_P_/QN to u_accumulator.stage3_product_odd[108]$_DFF_P_/SI
   hold/func/TT 0.002513 ns (at least 0), u_column_issue.g_input[1].select_second[7]$_DFF_P_/QN to u_accumulator.stage3_product_odd[108]$_DFF_P_/SI
   hold/func/SS 0.003595 ns (at least 0), u_column_issue.g_input[1].select_second[7]$_DFF_P_/QN to u_accumulator.stage3_product_odd[108]$_DFF_P_/SI

Every own check passed (check-floorplan, check-fanout, check-clock, check-vt, check-scan, check-layers, scan-shift, reset-xcheck and read-views):

.. code-block:: text

   PASS insertion 323.0 ps latest, 256.6 ps earliest, 350.2 ps latest with the late derate
   PASS skew 66.5 ps, SRAM clock pins 261.3 to 294.5 ps
   PASS port_registers 213 registers, slow mean 286.7 ps, worst +25.6 ps, reference u_buf0.read_data[220]$_DFFE_PP_/CLK; fast mean 177.5 ps, worst +20.2 ps, reference u_buffer_manager.stage1[83]$_DFF_P_/CLK
   PASS fanout: 11306 register outputs, worst 29 loads against 32
   PASS slvt_share 0.0% SLVT of 61175 cells (LVT 15790, RVT 45385, SLVT 0)
   PASS scan_shift: 8 chains, 1668 cycles
   1762 arcs compared, 0 beyond 2 ps or in one view only

The fault targets of the own checks were not run on this design. Their damaged copies do not depend on the flow's hold repair, and each was seen failing on release 1.0's design.

4 Against release 1.0
=====================

Table 2 gives the targets of release 1.1 against release 1.0 (run 2026-12-21_one_commit_signoff), with cells counted by scripts/cell_classes.tcl and scripts/hold_classes.tcl on the final database.

.. table:: Table 2  Release 1.1 against release 1.0
   :align: left

   ==============================  ============  ============  ============  ======
   Figure                          Release 1.0   Release 1.1   Target        Met
   ==============================  ============  ============  ============  ======
   Hold buffers                    10,562        4,043         5,281         yes
   at SRAM inputs                  5,983         1,788
   at scan inputs                  3,385         1,598
   at register data                1,194         657
   Slew buffers                    3,613         3,607
   Clock tree cells                809           808
   Port buffers                    212           212
   Logic cells                     52,504        52,503
   Routed cells                    67,702        61,175        62,000        yes
   Standard-cell area (um2)        9,874.9       9,518.1       9,400         no
   Power (mW, estimate)            73.7          73.3          below 73.7    yes
   Hold at FF (ps)                 +2.7          +2.8          +2.7          yes
   Setup at SS (ps)                +55.3         +41.3         +30           yes
   Skew (ps)                       74.1          66.5          75            yes
   Insertion delay (ps)            332.9         323.0         350
   ==============================  ============  ============  ============  ======

The cell area missed its target by 118.1 um2. Nearly all of the 356.8 um2 recovered came from the hold buffers: 6,519 fewer, most of them HB4xp67 at 0.102 um2 in place of BUFx2 at 0.073 um2. The ECO added 2,060 cells and 215.9 um2, of which 1,991 hold buffers at its 10 ps margin (section 6). Hold at TT is +2.5 ps, and at SS +3.6 ps where release 1.0 had +13.8 ps. The worst hold path at every corner is now a scan hop.

5 Power
=======

scripts/power_groups.py groups sign-off's power of each instance (workload activity, TT):

.. code-block:: text

   group            cells   internal  switching    leakage      total  share
   SRAMs                8    21.57 mW    0.21 mW   1.031 mW   22.81 mW  52.7%
   registers        11306     9.28 mW    0.80 mW   0.030 mW   10.11 mW  23.4%
   clock tree         808     3.78 mW    3.38 mW   0.005 mW    7.16 mW  16.6%
   logic            41195     0.74 mW    1.00 mW   0.008 mW    1.74 mW   4.0%
   slew buffers      3607     0.19 mW    0.96 mW   0.001 mW    1.16 mW   2.7%
   hold buffers      4043     0.08 mW    0.12 mW   0.000 mW    0.20 mW   0.5%
   port buffers       212     0.03 mW    0.04 mW   0.000 mW    0.07 mW   0.2%
   clock gates          4     0.00 mW    0.00 mW   0.000 mW    0.01 mW   0.0%
   total           180034    35.67 mW    6.52 mW   1.076 mW   43.27 mW
   SRAMs, stated                                             30.00 mW
   sign-off                                                  73.27 mW

The hold buffers fell from 0.72 to 0.20 mW, and nothing else moved by more than 0.05 mW. Outside the SRAMs, the registers' clock pins and the clock tree take 17.3 of 20.5 mW. The standard cells leak 0.045 mW at TT, so returning LVT cells to RVT can recover almost nothing at sign-off's corner. The four clock gates cover 6,915 of the 11,306 registers, and the tree is built of BUFx16f throughout. Smaller tree buffers are where the power points next; they were not tried, because the insertion delay and skew targets leave 27 and 8.5 ps.

6 Where the ECO's hold buffers come from
========================================

scripts/eco_hold_need.tcl counts the hold endpoints by extracted slack at FF. On the final design one scan input lies below 3 ps at FF, and 150 endpoints lie from 3 to 10 ps. On run 2026-12-22_hold_buffers_routed's routed design, before its ECO, 34 endpoints were below 0 ps and 947 below the ECO's 10 ps margin, and the reroute of every net in the ECO moved 99 in 100 register and scan endpoints by less than 3 ps (scripts/hold_moves.py). The ECO's hold buffers therefore buy margin against the few endpoints that its reroute moves by 7 ps or more. That reroute is what limits the cell area: a smaller margin needs a route that leaves unchanged nets as they were, which the ECO gave up after DRT-1231 (flow/eco_route.tcl).

7 Skew
======

scripts/skew_contributors.tcl gives the slow arrival of every clk sink by branch, on the final extraction:

.. code-block:: text

   branch                        sinks earliest     mean   latest
   SRAM clock                        8    261.3    276.4    294.5
   channel channel_clock_0         530    286.1    291.5    297.7
   channel channel_clock_1        1082    282.3    287.6    299.5
   free tree                      2550    273.5    285.7    304.0
   gated g_lane\[0\].u_gate.u_icg   1637    276.0    288.7    302.0
   gated g_lane\[1\].u_gate.u_icg   1517    269.4    278.0    284.4
   gated u_accumulator_gate.u_icg   1552    256.6    276.6    295.1
   gated u_buffer_gate.u_icg      2209    273.6    298.0    323.0

The skew of 66.5 ps runs from the accumulator's gated branch (256.6 ps, leaf clkbuf_leaf_12_accumulator_clock) to the buffer manager's (323.0 ps, leaf clkbuf_leaf_71_buffer_clock). Within the buffer manager's branch the leaves spread over 49.4 ps. Its latest leaf alone takes 63.8 ps from its parent (clkbuf_3_3_0_buffer_clock at 253.3 ps, leaf at 317.1 ps), where the other levels of that path take 23 to 48 ps: it is the leaf of the east channel's buffer registers that runs 320 to 326 ps in every run since 2026-12-21_clean_rehearsal. The SRAM clocks lie at 261.3 to 294.5 ps, inside the registers' spread, as the 15 ps lead intended. Release 1.0's extra 7.6 ps of skew was not taken apart, because its build was not kept.

8 Slew buffers
==============

scripts/slew_classes.tcl classes the 3,607 slew buffers of the final design by the net they repair: 1,998 on long feeds (at most 16 loads spread over more than 60 um), 782 on nets of more than 16 loads, 658 local, 82 on SRAM buses, 64 on scan nets and 23 on input ports, close to release 1.0's. The logs show that most of them are not slew repairs. The timing-driven global placement runs the resizer twice. Each time it repairs slew first and then buffers the nets of the timing paths again, taking out synthesis buffers and putting in its own:

.. code-block:: text

   [INFO RSZ-0038] Inserted 394 buffers in 176 nets.
   [INFO GPL-0109] Timing-driven: repair_design, gcells created: 2390, deleted: 4627
   [INFO RSZ-0038] Inserted 83 buffers in 49 nets.
   [INFO GPL-0109] Timing-driven: repair_design, gcells created: 2874, deleted: 2079

The second pass left 2,791 buffers of its own, named like slew buffers, of which 83 were inserted for slew. Detailed placement added 90 for slew, and global route 697 in two rounds (653 in 361 nets, then 44), the ECO 64. The class of long feeds is therefore mostly the placer's rebuffering of timing paths, against a setup view that its report gives as -450 ps before repair (GPL-0106), while the placed design after repair had +126 ps. Its cause was not taken further in this release.

9 Release bars
==============

The figures, records and documents were committed as b7e1917, which differs from 15e1122 in documents, scripts that no stage runs, signoff/pending and runs/signoff.csv as this run's ``--record`` wrote it. A checkout of b7e1917 in the project's workspace, with its build folder linked to this run's, ran ``signoff run signoff/tunny_oce.toml --release -D build=build/flow -j 8 --out build/signoff/release`` in 19 minutes:

.. code-block:: text

   PASS  lock         3 of 3 items passed, 0 s
   PASS  record       28 of 28 items passed, 0 s
   SIGNOFF PASS tunny_oce: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

The pending list held the one row of the cell area, which is the project's own and not a check of the sign-off command.

10 Not run
==========

The own checks' fault targets and the timing models' damaged read-back were not run on this design. The clock tree's buffer sizes, a smaller ECO hold margin and the placer's rebuffering were not changed. The ECO with plain hold buffers (commit da8d85b) was built separately (run 2026-12-22_eco_plain_hold) and is not in this release.
