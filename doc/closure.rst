..
   ======================================================================
   closure.rst        Tunny-OCE closure figures and how they were reached
   ======================================================================

======================
Tunny-OCE Closure Note
======================

1 Result
========

Tunny-OCE is **signed off**. The current release is 1.1, commit b7e1917. ``make signoff`` rebuilt it from a clean checkout at commit 15e1122 with an empty build folder in that run, from synthesis through the ECO stage, the views, the sign-off command and the project's own checks. The sign-off command ended SIGNOFF PASS with 28 checks passed, the lock compared, and six not applicable (frozen, antenna, rebuilt, levels, faults, record), and every own check passed. b7e1917 differs from 15e1122 in documents, scripts that no stage runs, signoff/pending and runs/signoff.csv as that run's ``--record`` wrote it. ``signoff run signoff/tunny_oce.toml --release`` on the same build, with the checkout at b7e1917 in the project's workspace, ended SIGNOFF PASS with 29 checks passed, the lock and the comparison with runs/signoff.csv (28 of 28 figures) included.

Release 1.1 changes the flow's hold repair and clock stage only (section 5.1). The standard-cell area set for it, 9,400 um2, was missed at 9,518.1 um2 and stands in signoff/pending. Tunny-OCE Releases, Table 1, lists every release by its commit; release 1.0.1 (commit 879a800) stays buildable from its own commit.

2 Targets
=========

Table 1 gives every target of the specification against its figure on the final design of run 2026-12-22_release_1_1. Figures marked as estimates rest on the typical-only SRAM views.

.. table:: Table 1  Targets and figures
   :align: left

   =====================  ============================================  ===================================  ===============================================
   Target                 Limit                                         Figure                               Source
   =====================  ============================================  ===================================  ===============================================
   Setup at SS            slack at least 0                              +41.3 ps                             sign-off, extracted, 5% OCV
   Hold, functional mode  slack at least 0 at SS and FF                 +3.6 ps at SS, +2.8 ps at FF         sign-off
   Hold, shift mode       slack at least 0                              +3.6 ps at SS, +2.8 ps at FF         sign-off
   Slew and capacitance   Liberty's limits                              no violation                         sign-off
   Cells                  about 48,000                                  55,896 synthesized, 61,175 routed    sign-off
   Decode latency         at most 16 cycles, equal for 0 to 4 erasures  11 for each                          testbench
   Decode pass            4,096 / LANES cycles                          2,048 at LANES 2                     testbench
   Register fanout        at most 32 loads, routed, setup met           29                                   scripts/check_fanout.tcl
   Starting utilization   53%                                           52.8%                                scripts/check_floorplan.tcl
   Aspect ratio           at most 1.5                                   1.18                                 scripts/check_floorplan.tcl
   Die area               at most 47,500 um2                            47,469 um2                           sign-off, goals
   SLVT share             at most 25%                                   0%                                   scripts/check_vt.tcl
   Insertion delay at SS  at most 350 ps                                323.0 ps                             scripts/check_clock.tcl
   Clock skew at SS       at most 80 ps                                 66.5 ps                              scripts/check_clock.tcl
   Stream port registers  within 30 ps of the mean                      +25.6 ps at SS, +20.2 ps at FF       scripts/check_clock.tcl
   Static IR drop         at most 3% per rail                           7.8 mV, 1.12%, estimate              sign-off
   Routing layers         signals M1 to M7, supplies M8 and M9          met, 0 markers                       sign-off, scripts/check_layers.tcl
   DRC and LVS            no class beyond a stock block                 passed                               sign-off
   Scan                   8 chains balanced within one flop             8 of 1,412, shift simulation passed  scripts/check_scan.tcl, tests/scan_shift/run.sh
   Four-state reset       no control output unknown                     6 of 6 on the final netlist          tests/reset_xcheck/run.sh
   Coverage               90% of lines and branches                     100% and 99.50%                      sign-off
   Mutants                85% of 30, 70% of 20                          27 of 30, 19 of 20                   sign-off
   =====================  ============================================  ===================================  ===============================================

3 Fanout
========

scripts/check_fanout.tcl counts the loads of every register output of the routed design through buffers and inverters, with setup met at SS (+41.3 ps of slack by sign-off). It lists the 20 registers with the most loads. The head and the end of its report on run 2026-12-22_release_1_1:

.. code-block:: text

   Registers by loads, counted through buffers and inverters:
        29  u_ring_node.snapshot_load\[0\]$_DFF_P_/QN
        28  g_lane\[1\].u_lane.syndrome\[7\]$_DFF_P_/QN
        28  u_sequencer.reset_tree_n$_DFF_P_/QN
        27  g_lane\[1\].u_lane.lambda_e5\[6\]$_DFF_P_/QN
        27  g_lane\[1\].u_lane.syndrome\[1\]$_DFF_P_/QN
   (15 lines left out)
   PASS fanout: 11306 register outputs, worst 29 loads against 32
   check_fanout: 1 passed, 0 failed

4 Latency and throughput
========================

The testbench reports the figures of Table 2 on groups of at most 16 sectors at LANES 2 (Tunny-OCE Specification, section 11.1). Sign-off read them from the same runs.

.. table:: Table 2  Testbench figures
   :align: left

   ======================================  ===================  =====================================
   Figure                                  Value                Requirement
   ======================================  ===================  =====================================
   decode_latency_e0 to decode_latency_e4  11 core cycles each  at most 16, equal for 0 to 4 erasures
   decode_pass_cycles                      2,048                4,096 / LANES
   stream_in_cycles_per_sector             512                  512
   stream_out_cycles_per_sector            512                  512
   ======================================  ===================  =====================================

5 Closure by class
==================

Table 3 gives each class that runs 2026-12-21_closure and 2026-12-21_clean_signoff left open and how it was closed. The runs that decided each are recorded in runs/ (2026-12-21_designed_tree, 2026-12-21_clean_rehearsal, 2026-12-21_clean_signoff, 2026-12-21_eco_both_modes, 2026-12-21_clean_rebuild and 2026-12-21_one_commit_signoff). The results are those of release 1.0 (run 2026-12-21_one_commit_signoff).

.. table:: Table 3  Closure by class
   :align: left

   =============================  ==============================  ======================================================================================================  =========================================================================================  ==============
   Class                          Miss first seen                 Cause                                                                                                   Fix                                                                                        Result
   =============================  ==============================  ======================================================================================================  =========================================================================================  ==============
   clock skew (own check)         108.7 ps                        east channel fed through far-side copies of the tool's branches                                         channel trees, SRAM clocks and gates balanced on estimates, then on extraction in the ECO  74.1 ps
   port register window           51.2 ps at the head of chain 7  the chain head was a port register through scan_in in functional mode                                   scan_in held at 0 in functional mode, channel trees at the mean                            27.7 ps
   slew                           24 pins, worst 445.5 ps         split nets across the east stack estimated on Steiner trees                                             repair repeated on each new global route, ECO repair on extraction                         none
   shift hold, ring outputs       -33.6 ps                        ring tree 170 ps shorter than the core's                                                                ring tree built to the core's insertion delay                                              met
   scan port budgets              [0, 0] ns in functional mode    no real budget for the scan ports                                                                       stream budgets, scan_in held at 0                                                          sdc passed
   ECO stage                      wrote the database through      DRT-1231 on a pin without access point                                                                  repair and route in separate sessions, route along kept guides                             0 markers
   functional hold after the ECO  -7.8 ps at FF on a scan hop     the repair kept the extracted load of nets it split                                                     every net estimated from placement under the extraction                                    +2.7 ps at FF
   shift hold, scan_in heads      -32.9 ps at SS                  no shift repair after routing, and gated flops' scan inputs untimed under the case analysis on scan_en  shift session in the ECO; case analysis on scan_en lifted in both shift sessions           +13.8 ps at SS
   =============================  ==============================  ======================================================================================================  =========================================================================================  ==============

The ECO stage now repairs both modes on the extracted routed design. Each session estimates every net from placement and reads the extraction over it, so that a net the repair changes is estimated again at its new load, and the constraints are read after the parasitics as sign-off reads them. This closed functional hold (run 2026-12-21_eco_both_modes). The repair is pessimistic on the nets it splits ahead of the clock balance buffers, and it added 2,946 more hold buffers than before.

The last miss was at the chain heads of scan_in[2], scan_in[3] and scan_in[6], each behind a clock gate. With scan_en held at 1 by case analysis, OpenSTA in the flow's sessions left the scan inputs of the flops behind clock gates untimed, while sign-off times them. The clock stage's and the ECO's shift sessions now lift that case analysis and take scan_en, a constant in each mode, out of timing. The clock stage then repaired 273 endpoints instead of 101, and the signed-off run met shift hold at every corner (run 2026-12-21_one_commit_signoff).

5.1 Release 1.1
---------------

Release 1.0 grew from 55,896 synthesized cells to 67,702 routed ones, with 10,562 hold buffers. The hold repair used only BUFx2, because the flow's dont_use list, taken from the platform's, also bars the kit's hold buffers, and each stage stacked a 10 ps hold margin on the constraints' 8 ps (run 2026-12-22_buffer_causes). Release 1.1 repairs hold with HB1xp67 to HB4xp67 first, at a 3 ps margin ahead of the ECO, set from the placement estimate against the extraction, and aims the SRAM clocks 15 ps ahead of the registers' mean (run 2026-12-22_sram_clock_lead). Table 4 gives the targets set for the release.

.. table:: Table 4  Targets of release 1.1 (run 2026-12-22_release_1_1)
   :align: left

   =========================  ============  ============  ===============  ======
   Figure                     Release 1.0   Release 1.1   Target           Met
   =========================  ============  ============  ===============  ======
   Hold buffers               10,562        4,043         at most 5,281    yes
   Routed cells               67,702        61,175        at most 62,000   yes
   Standard-cell area (um2)   9,874.9       9,518.1       at most 9,400    no
   Power (mW, estimate)       73.7          73.3          below 73.7       yes
   Hold at FF (ps)            +2.7          +2.8          at least +2.7    yes
   Setup at SS (ps)           +55.3         +41.3         at least +30     yes
   Skew (ps)                  74.1          66.5          at most 75       yes
   =========================  ============  ============  ===============  ======

The area is limited by the ECO. It routes every net again, because routing the changed nets alone stopped on DRT-1231, and that reroute moves the hold slack of a few endpoints in a thousand by 7 ps or more, so the ECO keeps a 10 ps hold margin. In release 1.1 it added 2,060 cells and 215.9 um2 to the routed design, 1,991 of them hold buffers. In a second build of the same flow, the ECO's repair put five HB4xp67 in series on the path to u_sb1's ce_in, which routed 69.7 ps short of setup (run 2026-12-22_hold_buffers_routed). The released build has no such chain. A build whose ECO repairs hold with plain buffers only came out with equal setup but 5,333 hold buffers and 62,465 cells, over the targets of the release, and is not taken in (run 2026-12-22_eco_plain_hold).

6 Views
=======

``make signoff`` wrote the LEF, the late and early Liberty models at SS and FF and the constraints of each mode from the final database, and scripts/read_views.sh read each back in a fresh session: 238 signal pins in the LEF and in every model, and a GDS outline equal to the LEF's (236.304 x 200.880 um). The models are measured on the flat netlist and SPEF with the constraints' derates. Against flat timing under the same budgets, none of the 1,762 arcs of the 222 timed port bits is optimistic by more than 0.4 ps, and the most pessimistic is 18.3 ps, on input hold at SS, from the pin capacitance of the early model (Tunny-OCE Integration Notes, section 7). The clock arrival that the constraints count from is 286.7 ps at SS and 177.5 ps at FF, from the input of the assumed clock-port buffer. The views stage and scripts/check_clock.tcl give the same figure and reference register.

7 Not run, and estimates
========================

The SRAMs have typical-only timing views, so every path through them, their hold margins, the power (73.3 mW) and the IR drop are estimates. The DRC deck ran on 101 of the die's 504 windows, as sign-off draws them. The RTL comparison of the final netlist was made with scan_en at 0 and rested on 20,000 random cycles for 124 of its 35,906 compare points. ASAP7 has no LVS deck, so sign-off traced the GDS's metal and vias to the cells' pins and extracted no device. The fault target of each own check was run on release 1.0's final design (the floorplan's on its placed design), and each check failed on its damaged copy; they were not run again on release 1.1's, whose flow changes none of them. Four mutants survive sign-off's draw, and their unit rules are checked by tests/design_rules/run.sh on the RTL, which sign-off does not count. Hold is met by 2.5 ps at TT and 2.8 ps at FF, at a scan hop, which leaves little margin.
