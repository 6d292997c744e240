..
   ======================================================================
   2026-12-23_reset_split_layout.rst        Layout of the ring node's reset mend
   ======================================================================

Layout of the ring node's reset mend
====================================

Two builds laid out the ring node with its command handshake and snapshot take on a clocked copy of the core reset. The first stopped in the ECO stage, and the ECO's later rounds now repair setup only where it misses. ``make signoff THREADS=8`` then ran from a fresh clone at commit ed59137 with an empty build folder, from synthesis to the own checks without a stop, in 6 hours 10 minutes. Every own check passed, but the sign-off command ended SIGNOFF FAIL on its crossings check, because the clocked copy was taken from the first stage of a reset synchronizer. The RTL was changed again after this run and has not been laid out.

1 What changed
==============

ed59137 differs from release 1.2 (53f2dda) in the ring node, the reset synchronizer, one own test and the ECO stage:

1. oce_reset_sync has a third flop after its first stage where CLOCKED_COPY is set, and the ring-domain synchronizer of rst_n uses it. In the ring node the command handshake's not-ready branches (idle and request phase), the snapshot take and the clearing of the snapshot flags decide from that clocked copy alone. The forwarded header's bit 13 keeps the asynchronous copy, so a read is still not ready from the moment rst_n falls (f1c53e1).
2. tests/reset_split/run.sh forces, in Icarus, a fall of the copy split across the node's flops on the first ring edge after rst_n falls, with a command idle and in the request phase and with a snapshot take, and checks that a command written after the release ends with its normal result within 16 ring cycles and that the mirror is never loaded in part. ``make reset-split`` runs it among the own checks, and ``make reset-split-fault`` runs it on a copy of the node that decides from the asynchronous copy again (90e9b7c).
3. The interface specification gives the timing of a command pending when rst_n falls (3a759c0).
4. The ECO repairs setup to its margin in the first round only, and in later rounds only where setup misses (ed59137).

tests/reset_split/run.sh passed 19 checks on f1c53e1's RTL. On the fault copy it printed ``fault copy: failing cases: idle_split request_split snapshot_split``, with 5 of 19 checks failed.

2 First build, stopped in the ECO
=================================

``make views THREADS=8`` ran from an empty build folder at f1c53e1. Stages 1 to 11 ended with 0 routing violations. The ECO's first round saw setup +32.1 ps and hold -16.5 ps at FF on the extraction, put 5 buffers into the clock tree, changed 2,804 cells and routed every net again with 0 violations. After that route, the extraction gave setup +4.2 ps and hold -6.0 ps at FF in func mode, with two slew violations. The second round then stopped, 6,990 s into the build: repair_timing reported two endpoints at u_sb0.u_macro/wd_in[0] that it could not repair (RSZ-0094), the global router's incremental estimate failed with GRT-0703, and the stage ended on the flow's own error FLW-0124.

Seven scan hops were short of hold at FF, the worst by 6.0 ps into g_lane[1].u_lane.locator_local[18], and two pins (place3502/A and _64257_/A) were 0.7 and 0.4 ps over the 320 ps slew limit. These are the misses that the second round exists to repair. It failed before repairing them, in repair_timing's setup pass: every endpoint met setup, but the pass raises paths to the 30 ps margin, and its estimate of the nets that it changed at an SRAM data pin ended in GRT-0703. A full global route of the same database, run by hand before the session, ended in the same GRT-0703, so the error is not one of the incremental route. In every recorded build since run 2026-12-21_one_commit_signoff, the second round had found nothing to repair, so this repair had never run in a second round.

The fix (ed59137) repairs setup to its margin in the first round, where it is needed after the placement estimate, and in later rounds only when an endpoint misses. Sessions run by hand on the stopped database with the fix completed the round: 21 slew buffers and 72 hold buffers in func mode (289 cells changed, 573 nets), 15 cells in shift mode, where hold stood at -2.59 ps at FF before the repair. ``make signoff`` at ed59137 in the same build kept stages 1 to 11 by their content stamps and repeated the first round with the same result (61,521 cells, 9,554.7 um2, setup +4.2 ps and hold -6.0 ps extracted), and was in the second round's route when the build was cut off. Its build folder and logs were lost, so the figures of this section are those noted from its log during the run, and no line of that log is quoted.

3 Second build
==============

Table 1 gives each stage's report of the build at ed59137.

.. table:: Table 1  Stage reports (placement estimates to global route, then extracted)
   :align: left

   ==============================  ======  ==========  ==========  =========
   Stage                           Cells   Area (um2)  Setup (ps)  Hold (ps)
   ==============================  ======  ==========  ==========  =========
   8_scan_stitch                   55,694  8,739.9     +65.9       -5.9
   9_cts, functional               57,964  9,145.0     +2.3        +1.3
   9_shift_hold                    58,052  9,154.0     shift       +3.0
   10_global_route                 58,720  9,263.1     +4.6        +3.0
   12_eco, round 1, extracted      58,720  9,263.1     +32.1       -16.5
   12_eco, round 2, extracted      61,521  9,554.7     +4.2        -6.0
   12_eco, final, extracted        61,823  9,586.2     +5.1        +7.6
   ==============================  ======  ==========  ==========  =========

The build repeated the first build's stages exactly: every stage report up to the ECO's first round gave the same cells, area and slacks as in section 2. The first round saw setup +32.1 ps and hold -16.5 ps at FF on the extraction, put 5 buffers into the clock tree ahead of channel feeds and SRAM clock buffers, inserted 66 slew and 369 hold buffers in func mode (2,804 new or resized cells in both modes) and routed every net again along its guides. After that route the extraction gave setup +4.2 ps, hold -6.0 ps at FF and two slew violations, as in the first build. The second round, with the fix, inserted 21 slew and 72 hold buffers in func mode (289 new or resized cells) and 15 hold buffers in shift mode, where hold stood at -2.59 ps at FF, and routed every net again with 0 violations. The last extraction then met every target of the stage:

.. code-block:: text

   [INFO FLW-0007] 12_eco_final: cells 61823 cell_area_um2 9586.2 utilization 0.5480 slvt_pct 0.0 setup_wns_ps 5.1 setup_tns_ps 0.0 hold_wns_ps 7.6
   [INFO FLW-0120] func, extracted: setup_ps 5.080158536379103 hold_ps 7.6239154183524205 slew 0 capacitance 0

The detailed route and each of the ECO's two routes took 77 to 82 minutes on this machine.

The worst setup path after the first round, +4.2 ps into u_sb0.u_macro/wd_in[0], runs from u_accumulator.bank_write_data[0] through six HB4xp67 in series, read from report_checks on the first round's routed database:

.. code-block:: text

     2    1.8   35.5   68.9  365.7 v u_accumulator.bank_write_data[0]$_DFFE_PP_/QN (SDFHx1_ASAP7_75t_L)
     1    0.8   34.7  112.7  478.5 v hold9212/Y (HB4xp67_ASAP7_75t_R)
     1    0.9   36.9  114.2  592.8 v hold8342/Y (HB4xp67_ASAP7_75t_R)
     2    1.9   54.1  127.5  720.4 v hold6115/Y (HB4xp67_ASAP7_75t_R)
     1    1.0   38.2  122.0  842.6 v hold8343/Y (HB4xp67_ASAP7_75t_R)
     1    0.8   44.8   28.3  871.0 ^ _65781_/Y (NAND2x1_ASAP7_75t_R)
     1    0.7   34.3   91.8  962.9 ^ hold8344/Y (HB4xp67_ASAP7_75t_R)
     1    2.1   28.3   43.2 1006.2 ^ _65782_/Y (OA21x2_ASAP7_75t_R)
     1    6.9  167.1  153.8 1160.5 ^ hold8345/Y (HB4xp67_ASAP7_75t_R)
                               4.2   slack (MET)

hold6115 comes from the clock stage, and the other five from the ECO's first round. hold6115 also drives the scan input of u_sb0.read_data[87], so the three buffers ahead of it delay both that scan hop and the SRAM's data. On the same database, the functional branch through hold8344 has 236.1 ps of hold slack at FF in func mode and 119.6 ps in shift mode, and the pin's own worst hold path, from u_column_issue.bank_write_data[0], 58.1 ps. The repair therefore asked for far more delay than the routed design needs on this branch.

4 Sign-off and own checks
=========================

.. code-block:: text

   FAIL  crossings    4 of 5 items passed, 388 s
           fail reset/rst_n: rst_n to u_core_reset_ring_sync.u_first_stage: stage 1 of 2 (u_core_reset_ring_sync.u_first_stage) must feed one flip-flop of its own clock and nothing else, and feeds u_core_reset_ring_sync.g_clocked_copy.u_clocked_stage, u_core_reset_ring_sync.u_second_stage
   SIGNOFF FAIL tunny_oce (not signed off): 27 passed; failed: crossings; not applicable: frozen, antenna, rebuilt, levels, faults, record

The check is right. When rst_n rises close to a ring edge, the first stage can be metastable at the next edge, and the second stage and the clocked stage, which both sample it, can resolve it differently. The two copies of the core reset could then be released one ring edge apart. f1c53e1 had replaced one split of the reset's fall by a split of its release.

Every own check passed (check-floorplan, check-fanout, check-clock, check-vt, check-scan, check-layers, scan-shift, reset-xcheck, reset-split and read-views):

.. code-block:: text

   PASS insertion 314.7 ps latest, 256.1 ps earliest, 339.5 ps latest with the late derate
   PASS skew 58.6 ps, SRAM clock pins 256.1 to 277.0 ps
   PASS port_registers 212 registers, slow mean 283.3 ps, worst -18.2 ps, reference u_buf1.read_data[43]$_DFFE_PP_/CLK; fast mean 176.9 ps, worst -12.5 ps, reference g_lane[0].u_lane.first_pair[9]$_DFF_P_/CLK
   PASS fanout: 11340 register outputs, worst 29 loads against 32
   PASS balance lengths 1416 1416 1416 1416 1416 1416 1416 1416
   PASS lockups 3 clock changes, each with a lockup latch
   PASS slvt_share 0.0% SLVT of 61823 cells (LVT 15699, RVT 46124, SLVT 0)
   PASS scan_shift: 8 chains, 1672 cycles
   1762 arcs compared, 0 beyond 2 ps or in one view only

Table 2 gives sign-off's figures against release 1.2's. The skew is sign-off's own figure, which counts more than the registers that scripts/check_clock.tcl measures.

.. table:: Table 2  Sign-off figures against release 1.2
   :align: left

   ========================  ===========  ==========  ===========================
   Figure                    Release 1.2  This build  Target set for release 1.1
   ========================  ===========  ==========  ===========================
   Setup at SS (ps)          +23.4        +5.1        at least +30
   Hold at FF (ps)           +1.0         +7.6        at least +2.7
   Hold at SS (ps)           +8.6         +20.3
   Synthesized cells         56,075       56,052
   Routed cells              61,745       61,823      at most 62,000
   Standard-cell area (um2)  9,581.6      9,586.2     at most 9,400
   Power (mW, estimate)      73.3         73.3        below 73.7
   IR drop (mV, estimate)    7.8          7.8
   ========================  ===========  ==========  ===========================

5 The mend after this run
=========================

The clocked copy is now a register of the node's asynchronous copy inside the ring node, fed from the second stage of the synchronizer, so the first stage feeds one flop again. It falls on the first ring edge after rst_n falls, as before, and rises one ring edge after the asynchronous copy, so a COMMAND write now runs from the third ring edge at which rst_n is high instead of the second (Tunny-OCE Interface Specification, section 3.2). tests/reset_split/run.sh now writes its command after the release on that edge, and passed 19 checks on the new RTL, and its fault copy failed the same three cases.

On the new RTL (commit c1e82d2), ``signoff run --only lock,design,bench`` passed the bench's 15 items, tests/design_rules/run.sh passed 11 runs and tests/reset_xcheck/run.sh 6 cases. Sign-off's crossings check passed 5 of 5 items on a floorplan database of that RTL, linked in a scratch build as the final database, which stands in for a layout. Its structure check, which expects stitched chains, failed on that database on the unstitched scan ports.

A copy taken as a level of rst_n through oce_sync was tried first and not kept. It passed tests/reset_split/run.sh, but the testbench's core_reset run failed (``ERROR step 21 at 51376.700 ns: s_axis_tready is high while no input pass runs``), because a level copy can miss a core reset held for four clk cycles, shorter than one ring cycle, which the asynchronous first stage always catches.

The other resets that fall asynchronously and are sampled by several flops were read in the RTL for the same cause, and no forced split of them was simulated. Apart from the reset synchronizers, every flop with a reset takes it synchronously. In the ring node, two tree registers sample the ring reset, and the flops of the node's core end sample the core's copy of the ring reset. In the core, the first level of the reset tree, one register per unit, samples the synchronized core reset. A split of one of these lasts one edge of its clock, because the reset stays low for at least three more edges and then clears every flop that it reaches. What can outlast it is a command that the core takes while the ring is in reset, whose order Table 13 of the interface leaves free, a snapshot load whose request the next core edge clears before it is sent, and SRAM words or unreset datapath registers written by a unit one clk edge after another entered reset, which the Ingest or Encode that must follow a core reset writes again.

6 Not run
=========

The new RTL has not been laid out, so the crossings check has not been run on a layout of it. The figures of this run's layout are not those of any release. The fault targets of the own checks were not run on this build. The hold buffers on the path to u_sb0's wd_in[0] were read on the first ECO round's routed database with scripts of the moment, outside the flow: their stage of origin from the databases of each stage, and their hold slack with report_checks at FF in both modes. Which session and estimate asked for the five that the ECO added was not traced. The cells' figures rest on one thread count (8).
