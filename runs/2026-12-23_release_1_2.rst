..
   ======================================================================
   2026-12-23_release_1_2.rst        Clean build of release 1.2
   ======================================================================

Clean build of release 1.2
==========================

``make signoff THREADS=8`` ran from a fresh clone at commit 53f2dda with an empty build folder, from synthesis to the own checks without a stop, in 2 hours 48 minutes. The sign-off command ended SIGNOFF PASS with 28 checks passed, the lock compared, and every own check passed. The figures of release 1.2 come from this run.

1 What changed
==============

53f2dda differs from release 1.1 (15e1122) in the RTL, the testbench and its cases, and the floorplan:

1. The ring node answers a core-register read as not ready from the moment rst_n falls, deciding in one flop, the forwarded header's bit 13, from which the packet's data word follows (85f4409, 95ef94c).
2. An Output abort accepted on the edge that loads beat 0 of the next sector into a free output register drops that beat, and the pass ends at the sector boundary (85f4409).
3. IRQ_STATUS[1] follows a count of abnormal pass ends that the status snapshot carries in the upper byte of the DECODE_LATENCY word, instead of STATUS of the snapshot in which PASS_COUNT moved (85f4409).
4. The pass-end counts take a reset copy of their own, and ring_out_data loads through the ring reset instead of clearing, so that no reset copy drives more than 32 loads (53f2dda, after run 2026-12-23_port_faults).
5. The core is held at the outline frozen at RTL freeze, 231.984 x 196.56 um (af50412, after run 2026-12-23_port_faults).

The three runs of the testbench that carry the new cases (core_reset, abort and framing) failed on the RTL before items 1 to 3 and pass after them.

2 Stages
========

Table 1 gives each stage's report.

.. table:: Table 1  Stage reports (placement estimates to global route, then extracted)
   :align: left

   ==============================  ======  ==========  ==========  =========
   Stage                           Cells   Area (um2)  Setup (ps)  Hold (ps)
   ==============================  ======  ==========  ==========  =========
   8_scan_stitch                   55,718  8,743.0     +64.8       -6.6
   9_cts, functional               58,611  9,210.4     +6.6        -1.7
   9_shift_hold                    58,747  9,224.2     shift       +3.0
   10_global_route                 59,506  9,347.1     +3.8        +3.0
   12_eco, round 1, extracted      59,506  9,347.1     +16.6       -11.3
   12_eco, round 2, extracted      61,745  9,581.6     +22.1       +2.7
   ==============================  ======  ==========  ==========  =========

The ECO's first round saw setup +16.6 ps and hold -11.3 ps at FF on the extraction. It put 6 buffers into the clock tree ahead of channel feeds and SRAM clock buffers, changed 2,245 cells in both modes' repairs and routed every net again along its guides with 0 violations. The second round found nothing to repair:

.. code-block:: text

   [INFO FLW-0120] func, extracted: setup_ps 22.078228222823498 hold_ps 2.6574020867856136 slew 0 capacitance 0
   [INFO FLW-0120] shift, extracted: setup_ps 4640.766900435112 hold_ps 0.9799106010253084 slew 0 capacitance 0
   [INFO FLW-0123] round 2: nothing to repair

3 Sign-off and own checks
=========================

.. code-block:: text

   SIGNOFF PASS tunny_oce: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
   setup/func/SS 0.023359 ns (at least 0), s_axis_tuser[10] to u_buffer_manager.s_axis_tready$_SDFFE_PN0P_/D
   hold/func/FF 0.002657 ns (at least 0), u_sequencer.locator_inverse2[27]$_DFFE_PP_/QN to g_lane[0].u_lane.inverse2_local[27]$_DFF_P_/D
   hold/func/TT 0.006009 ns (at least 0), u_column_issue.bank_write_data[269]$_DFFE_PP_/QN to u_accumulator.stage3_product_even[75]$_DFF_P_/SI
   hold/func/SS 0.008627 ns (at least 0), u_column_issue.bank_write_data[269]$_DFFE_PP_/QN to u_accumulator.stage3_product_even[75]$_DFF_P_/SI
   hold/shift/FF 0.00098 ns (at least 0), u_ring_node.command_ack$_SDFFE_PP0P_/QN to u_ring_node.u_command_ack_sync.first_stage$_DFF_P_/D

Every own check passed (check-floorplan, check-fanout, check-clock, check-vt, check-scan, check-layers, scan-shift, reset-xcheck and read-views):

.. code-block:: text

   PASS insertion 341.1 ps latest, 270.8 ps earliest, 367.8 ps latest with the late derate
   PASS skew 70.3 ps, SRAM clock pins 270.8 to 299.7 ps
   PASS port_registers 212 registers, slow mean 291.0 ps, worst +24.1 ps, reference u_buffer_manager.entry_data[317]$_DFFE_PP_/CLK; fast mean 181.0 ps, worst +19.2 ps, reference u_buf1.read_taken[13]$_DFF_P_/CLK
   PASS fanout: 11339 register outputs, worst 29 loads against 32
   PASS slvt_share 0.0% SLVT of 61745 cells (LVT 15828, RVT 45917, SLVT 0)
   PASS scan_shift: 8 chains, 1672 cycles
   1762 arcs compared, 0 beyond 2 ps or in one view only

The fault target of every own check was run on this design, and each check failed on its damaged copy: check-floorplan-fault (on the placed design), check-fanout-fault, check-clock-fault, check-vt-fault, check-scan-fault, check-layers-fault, scan-shift-fault and views-fault, which the Makefile turns into a pass when the check fails as it must.

4 Against release 1.1
=====================

Table 2 gives the targets set for release 1.1 on both releases, with cells counted by scripts/cell_classes.tcl and scripts/hold_classes.tcl on the final database.

.. table:: Table 2  Release 1.2 against release 1.1
   :align: left

   ========================  ===========  ================  ==========  ===
   Figure                    Release 1.1  Release 1.2       Target      Met
   ========================  ===========  ================  ==========  ===
   Hold buffers              4,043        4,581             5,281       yes
   at SRAM inputs            1,788        1,834
   at scan inputs            1,598        1,891
   at register data          657          856
   Slew buffers              3,607        3,459
   Clock tree cells          808          816
   Port buffers              212          212
   Logic cells               52,503       52,674
   Routed cells              61,175       61,745            62,000      yes
   Standard-cell area (um2)  9,518.1      9,581.6           9,400       no
   Power (mW, estimate)      73.3         73.3              below 73.7  yes
   Hold at FF (ps)           +2.8         +2.7, shift +1.0  +2.7        no
   Setup at SS (ps)          +41.3        +23.4             +30         no
   Skew (ps)                 66.5         70.3              75          yes
   Insertion delay (ps)      323.0        341.1             350
   ========================  ===========  ================  ==========  ===

5 Power
=======

scripts/power_groups.py groups sign-off's power of each instance (workload activity, TT):

.. code-block:: text

   group            cells   internal  switching    leakage      total  share
   SRAMs                8    21.57 mW    0.19 mW   1.031 mW   22.79 mW  52.6%
   registers        11339     9.31 mW    0.80 mW   0.030 mW   10.14 mW  23.4%
   clock tree         816     3.84 mW    3.42 mW   0.005 mW    7.26 mW  16.8%
   logic            41334     0.74 mW    1.00 mW   0.008 mW    1.74 mW   4.0%
   slew buffers      3459     0.18 mW    0.93 mW   0.001 mW    1.11 mW   2.6%
   hold buffers      4581     0.09 mW    0.13 mW   0.000 mW    0.22 mW   0.5%
   port buffers       212     0.03 mW    0.04 mW   0.000 mW    0.07 mW   0.2%
   clock gates          4     0.00 mW    0.00 mW   0.000 mW    0.01 mW   0.0%
   fill and taps   119199     0.00 mW    0.00 mW   0.000 mW    0.00 mW   0.0%
   total           180952    35.75 mW    6.51 mW   1.076 mW   43.34 mW
   SRAMs, stated                                             30.00 mW
   sign-off                                                  73.34 mW

6 Not run
=========

The build was not repeated. ``signoff run signoff/tunny_oce.toml --release`` ran once, on this build with the checkout at f034c1e, the commit that adds this run's runs/signoff.csv, and ended ``SIGNOFF PASS tunny_oce: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults``, with the record compared (28 of 28 items). The cells' figures rest on one thread count (8).
