..
   ======================================================================
   closure.rst        Tunny-OCE closure figures and how they were reached
   ======================================================================

======================
Tunny-OCE Closure Note
======================

1 Result
========

Tunny-OCE release 1.2, commit f034c1e, is still the current release (run 2026-12-23_release_1_2). The main line at commit 7a38947 ends SIGNOFF PASS with every own check passing, in a build of two passes, and is not yet a release. Run 2026-12-24_reset_timing_layout built it with ``make signoff`` in a fresh clone with an empty build folder. A first pass at commit b4a972a ran from synthesis to the own checks and ended SIGNOFF PASS, but scripts/check_clock.tcl failed on skew and port registers. After the ECO change of 7a38947 a second pass in the same build kept stages 1 to 11 by their content stamps, whose inputs are the same at both commits, and ran the ECO stage, the views, the sign-off command and the own checks again. The sign-off command ended SIGNOFF PASS with 27 checks passed and seven not applicable (lock, frozen, antenna, rebuilt, levels, faults, record), and every own check passed. The lock was not compared in that run, because the clone had no lock beside it. A release needs one pass of ``make signoff`` from an empty build folder at the released commit (Tunny-OCE Releases, section 1), and that rebuild at 7a38947 has not run.

The main line changes the ring node for a core reset (section 5.3). Release 1.2 keeps the faults that this mends: its command handshake and snapshot take decide on the asynchronously falling copy of the core reset in several flops, and a command or a snapshot can still reach a core reset on the ring edge after rst_n falls. The standard-cell area set for release 1.1, 9,400 um2, is missed at 9,539.9 um2 and stands in signoff/pending, and hold at FF, +1.2 ps, is below the +2.7 ps set for release 1.1. Tunny-OCE Releases, Table 1, lists every release by its commit; releases 1.0.1 (commit 879a800), 1.1 (commit b7e1917) and 1.2 (commit f034c1e) stay buildable from their own commits.

2 Targets
=========

Table 1 gives every target of the specification against its figure on the final design of run 2026-12-24_reset_timing_layout, the main line at 7a38947. Figures marked as estimates rest on the typical-only SRAM views.

.. table:: Table 1  Targets and figures
   :align: left

   =====================  ============================================  ==========================================================  ===============================================
   Target                 Limit                                         Figure                                                      Source
   =====================  ============================================  ==========================================================  ===============================================
   Setup at SS            slack at least 0                              +48.0 ps                                                    sign-off, extracted, 5% OCV
   Hold, functional mode  slack at least 0 at SS and FF                 +7.7 ps at SS, +1.2 ps at FF                                sign-off
   Hold, shift mode       slack at least 0                              +7.7 ps at SS, +1.2 ps at FF                                sign-off
   Slew and capacitance   Liberty's limits                              no violation                                                sign-off
   Cells                  about 48,000                                  56,063 synthesized, 61,273 routed                           sign-off
   Decode latency         at most 16 cycles, equal for 0 to 4 erasures  11 for each                                                 testbench
   Decode pass            4,096 / LANES cycles                          2,048 at LANES 2                                            testbench
   Register fanout        at most 32 loads, routed, setup met           29                                                          scripts/check_fanout.tcl
   Starting utilization   53%                                           52.9%                                                       scripts/check_floorplan.tcl
   Aspect ratio           at most 1.5                                   1.18                                                        scripts/check_floorplan.tcl
   Die area               at most 47,500 um2                            47,469 um2                                                  sign-off, goals
   SLVT share             at most 25%                                   0%                                                          scripts/check_vt.tcl
   Insertion delay at SS  at most 350 ps                                304.0 ps                                                    scripts/check_clock.tcl
   Clock skew at SS       at most 80 ps                                 46.5 ps                                                     scripts/check_clock.tcl
   Stream port registers  within 30 ps of the mean                      +17.2 ps at SS, +14.2 ps at FF                              scripts/check_clock.tcl
   Static IR drop         at most 3% per rail                           7.8 mV, 1.12%, estimate                                     sign-off
   Routing layers         signals M1 to M7, supplies M8 and M9          met, 0 markers                                              sign-off, scripts/check_layers.tcl
   DRC and LVS            no class beyond a stock block                 passed                                                      sign-off
   Scan                   8 chains balanced within one flop             8 chains of 1,416 and 1,417 flops, shift simulation passed  scripts/check_scan.tcl, tests/scan_shift/run.sh
   Four-state reset       no control output unknown                     6 of 6 on the final netlist                                 tests/reset_xcheck/run.sh
   Coverage               90% of lines and branches                     100% and 99.51%                                             sign-off
   Mutants                85% of 30, 70% of 20                          27 of 30, 19 of 20                                          sign-off
   =====================  ============================================  ==========================================================  ===============================================

3 Fanout
========

scripts/check_fanout.tcl counts the loads of every register output of the routed design through buffers and inverters, with setup met at SS (+48.0 ps of slack by sign-off). It lists the 20 registers with the most loads. The head and the end of its report on run 2026-12-24_reset_timing_layout:

.. code-block:: text

   Registers by loads, counted through buffers and inverters:
        29  g_lane\[1\].u_lane.syndrome\[7\]$_DFF_P_/QN
        29  u_ring_node.snapshot_load\[0\]$_DFF_P_/QN
        28  g_lane\[1\].u_lane.lambda_e5\[0\]$_DFF_P_/QN
        28  g_lane\[1\].u_lane.lambda_e5\[6\]$_DFF_P_/QN
        28  g_lane\[1\].u_lane.syndrome\[1\]$_DFF_P_/QN
   (15 lines left out)
   PASS fanout: 11344 register outputs, worst 29 loads against 32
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

5.2 Release 1.2
---------------

Release 1.2 changes the RTL in three places for faults seen at the ports, and the flow keeps release 1.1's scripts apart from the floorplan. A core-register read whose header is taken on the first ring edge after rst_n falls was served as ready with the old snapshot, because the node decided from mirror_valid, which falls one ring edge after its copy of the core reset. The decision now takes that copy as well, in one flop, the forwarded header's bit 13, from which the data word follows. An Output abort accepted on the edge that loads beat 0 of the next sector into a free output register still sent that sector, and that beat is now dropped. IRQ_STATUS[1] was taken from STATUS of the snapshot in which PASS_COUNT moved, which a start decided before that snapshot had already cleared, and the node now compares a count of abnormal pass ends that the snapshot carries. The testbench checks each case and failed on the RTL before the mends (Tunny-OCE Specification, section 11.1).

The grown netlist would have widened the core by one grid step, past the die area frozen at RTL freeze (run 2026-12-23_port_faults), so the core is now held at the frozen outline. The pass-end counts take a reset copy of their own, so that no reset copy drives more than 32 loads.

Table 5 gives release 1.2 against release 1.1 on the targets set for release 1.1.

.. table:: Table 5  Release 1.2 against release 1.1 (run 2026-12-23_release_1_2)
   :align: left

   ========================  ===========  ================  ==============  ===
   Figure                    Release 1.1  Release 1.2       Target          Met
   ========================  ===========  ================  ==============  ===
   Hold buffers              4,043        4,581             at most 5,281   yes
   Routed cells              61,175       61,745            at most 62,000  yes
   Standard-cell area (um2)  9,518.1      9,581.6           at most 9,400   no
   Power (mW, estimate)      73.3         73.3              below 73.7      yes
   Hold at FF (ps)           +2.8         +2.7, shift +1.0  at least +2.7   no
   Setup at SS (ps)          +41.3        +23.4             at least +30    no
   Skew (ps)                 66.5         70.3              at most 75      yes
   ========================  ===========  ================  ==============  ===

5.3 The main line after release 1.2
-----------------------------------

The main line changes the ring node in two steps for a core reset that falls close to a ring edge or ends before the next one, and the ECO's clock balance in one. The node's command handshake and snapshot take decided from its asynchronous copy of the core reset in several flops on one edge, so a fall close to that edge could leave the request to the core raised with no command pending, after which the core took no command until the next reset. They now decide from one register of that copy, which falls on the next ring edge. On the edge between, a core reset as short as four cycles can already be over, so the command request and the flag that arms the pass-end comparison take the asynchronous copy, each in one flop, and the core end holds its snapshot data from the first cycle of a core reset until it has seen the register low. tests/reset_split/run.sh forces the splits and checks the snapshot data at every take, and the testbench's core_reset and reset_timing runs apply short core resets at 100 and 25.6 MHz (Tunny-OCE Specification, sections 7.2 and 11).

The first layout of this RTL came out with the buffer manager's clock 19.7 ps late behind a delay buffer that the clock stage had put ahead of its gate, and with one far copy of a leaf buffer fed across an SRAM and back. scripts/check_clock.tcl failed on skew (86.6 ps) and port registers (+33.4 ps). The ECO's first round now takes out such a delay buffer and feeds such a leaf from the original branch buffer, and the layout came out at 46.5 ps and +17.2 ps (run 2026-12-24_reset_timing_layout).

Table 6 gives the main line against releases 1.1 and 1.2 on the targets set for release 1.1.

.. table:: Table 6  The main line against releases 1.1 and 1.2 (run 2026-12-24_reset_timing_layout)
   :align: left

   ========================  ===========  ================  ===========  ==============  ===
   Figure                    Release 1.1  Release 1.2       Main line    Target          Met
   ========================  ===========  ================  ===========  ==============  ===
   Hold buffers              4,043        4,581             4,053         at most 5,281   yes
   Routed cells              61,175       61,745            61,273       at most 62,000  yes
   Standard-cell area (um2)  9,518.1      9,581.6           9,539.9      at most 9,400   no
   Power (mW, estimate)      73.3         73.3              73.3         below 73.7      yes
   Hold at FF (ps)           +2.8         +2.7, shift +1.0  +1.2         at least +2.7   no
   Setup at SS (ps)          +41.3        +23.4             +48.0        at least +30    yes
   Skew (ps)                 66.5         70.3              46.5         at most 75      yes
   ========================  ===========  ================  ===========  ==============  ===

Hold at FF is met by 1.2 ps in both modes on the path from u_buffer_manager.buffer_data[13] into u_buf0's wd_in[13], an SRAM data input. The ECO repairs hold to a 10 ps margin on placement estimates read over its extraction. After the route of its first round the extraction gave +1.2 ps, which meets hold, so the second round had nothing to repair.

6 Views
=======

``make signoff`` wrote the LEF, the late and early Liberty models at SS and FF and the constraints of each mode from the final database, and scripts/read_views.sh read each back in a fresh session: 238 signal pins in the LEF and in every model, and a GDS outline equal to the LEF's (236.304 x 200.880 um). The models are measured on the flat netlist and SPEF with the constraints' derates. Against flat timing under the same budgets, none of the 1,762 arcs of the timed port bits is optimistic by more than 0.5 ps, and the most pessimistic is 12.4 ps (Tunny-OCE Integration Notes, section 7). The clock arrival that the constraints count from is 277.3 ps at SS and 173.0 ps at FF, from the input of the assumed clock-port buffer. The views stage and scripts/check_clock.tcl give the same figure and reference register.

7 Not run, and estimates
========================

The SRAMs have typical-only timing views, so every path through them, their hold margins, the power (73.3 mW) and the IR drop are estimates. The DRC deck ran on 101 of the die's 504 windows, as sign-off draws them. The RTL comparison of the final netlist was made with scan_en at 0 and rested on 20,000 random cycles for 122 of its 36,001 compare points. ASAP7 has no LVS deck, so sign-off traced the GDS's metal and vias to the cells' pins and extracted no device. The fault target of each own check was run on the main line's final design of run 2026-12-24_reset_timing_layout (the floorplan's on its placed design), and each check failed on its damaged copy. The damaged RTL copy of tests/reset_xcheck/run.sh was not made again. The four hand-applied mutants of tests/design_rules/run.sh were run again over the twelve testbench runs, and each failed all twelve. Four mutants survive sign-off's draw, and their unit rules are checked by tests/design_rules/run.sh on the RTL, which sign-off does not count. Hold is met by 1.2 ps at FF in both modes, into an SRAM data input of u_buf0, which leaves little margin, and the SRAM's hold figure is itself an estimate.

These weaknesses are known and not mended:

- STATUS tells a framing error from an abort only until the next pass starts, and IRQ_STATUS[1] does not tell them apart.
- The reference model ends an Output as done, not aborted, when the abort is accepted while the last slot's TLAST beat is held on the pins, against Table 13 of the Tunny-OCE Interface Specification. The testbench does not produce that case.
- The testbench's core_reset run fails on a race when the ring clock's phase puts its edges on the core clock's (1.5 ns). The committed cases use another phase.
- The ECO's hold repair with the HB cells can put several in series on one path (run 2026-12-22_hold_buffers_routed). In run 2026-12-23_reset_split_layout six HB4xp67 lay in series on the path to u_sb0's wd_in[0], which then had +4.2 ps of setup, and that branch had 236.1 ps of hold slack at FF after the route. The build of run 2026-12-24_reset_timing_layout was not searched for such paths.
- The other resets that fall asynchronously into several flops were read in the RTL for the same cause as the ring node's split (run 2026-12-23_reset_split_layout), and no forced split of them was simulated. A setup-window fall of rst_n on the ring edge that takes a COMMAND write cannot be made in RTL simulation, and that case rests on reading the RTL.
- Sign-off records a clock_skew figure of 88.3 ps for this build, which it does not judge. Its help does not say which sinks it counts, and scripts/check_clock.tcl gives 46.5 ps over the registers and SRAMs of clk.
