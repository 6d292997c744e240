..
   ======================================================================
   2026-12-22_hold_buffers_routed.rst        Hold buffers routed, ECO stopped
   ======================================================================

==============================
Run 2026-12-22_hold_buffers_routed
==============================

``make signoff THREADS=8`` ran from a fresh clone at commit 7d393d0 with an empty build folder. The commit repairs hold with the kit's hold buffers HB1xp67 to HB4xp67 first and with plain buffers for what they leave, with a 3 ps hold margin at the clock stage and at global route, and repairs setup in the ECO up to 30 ps. The run stopped in the ECO's second round, so the design was not signed off. Its ECO was held stopped for 45 minutes in all while a second build (run 2026-12-22_release_1_1) ran its detailed route, because the two routes need about 26 GB each. Stopping and continuing a process does not change its result.

1 Stages to detailed route
==========================

Stages 1 to 8 took 14 minutes and gave the figures of release 1.0. The clock stage, global route and detailed route gave the figures of attempt C of run 2026-12-22_buffer_causes to the digit, with 0 router violations:

.. code-block:: text

   [INFO FLW-0007] 9_cts: cells 58991 cell_area_um2 9236.9 ... setup_wns_ps 8.9 ... hold_wns_ps -2.8
   [INFO FLW-0007] 10_global_route: cells 59793 cell_area_um2 9367.5 ... setup_wns_ps 11.9 ... hold_wns_ps 3.1
   [INFO FLW-0111] router violations: 0

The second, plain-buffer pass of each hold repair found almost nothing: the clock stage and global route ended with 2,798 HB4xp67 and 4 BUFx2 as hold buffers.

2 ECO, first round
==================

On the extraction of the routed design the functional session found setup at +20.8 ps and hold at -8.5 ps at FF. The clock balance then put 6 buffers ahead of two channel feeds and five SRAM clock buffers, which had come 8 to 33 ps before the mean of 284.3 ps. That delayed the SRAMs' clocks, and the hold repair then started from -62.6 ps at u_sb0.u_macro/addr_in[5]:

.. code-block:: text

   [INFO FLW-0120] func, extracted: setup_ps 20.787704973842537 hold_ps -8.525749584858987 slew 1 capacitance 0
   [INFO FLW-0142] 6 buffers to add to the clock tree
   [INFO RSZ-0098] No setup violations found
   [INFO RSZ-0046] Found 1458 endpoints with hold violations.
   [INFO RSZ-0032] Inserted 126 hold buffers.
   [INFO FLW-0121] 1724 new or resized cells

The repair's own count of 126 is not what the database holds: scripts/cell_classes.tcl and scripts/hold_classes.tcl count 1,651 more HB4xp67 after the session than before it. Table 1 gives the hold buffers by the endpoint that they delay.

.. table:: Table 1  Hold buffers before and after the ECO's first round
   :align: left

   ======================  ===============  ================
   Endpoint class          Detailed route   After round 1
   ======================  ===============  ================
   SRAM input              1,374            2,144
   scan input              968              1,581
   register data           470              738
   all                     2,812            4,463
   ======================  ===============  ================

scripts/eco_hold_need.tcl counted the endpoints by their extracted hold slack at FF on the routed design, before the ECO's clock balance. Only 34 were below 0 ps and 117 below 3 ps; the 10 ps margin took in 947:

.. code-block:: text

   class             below 0     0 to 3     3 to 5    5 to 10
   sram_input              1          5         43        211
   scan_input             25         54         57        407
   register_data           8         24         17         95

The 1,458 endpoints of the repair are these 947 and the SRAM inputs that the clock balance delayed by one buffer.

After the round's route, the same count on its extraction found 14 endpoints below 0 ps (the worst at -3.0 ps) and 32 from 0 to 3 ps. scripts/hold_moves.py compares the two extractions endpoint by endpoint, for every endpoint below 20 ps in both. The moves include the balance's clock buffers and the repair itself as well as the reroute of every net:

.. code-block:: text

   class           count      min       p1      p10   median      max
   register_data     827     -4.1     -2.9     -1.4     -0.2     +9.4
   scan_input       5674     -9.0     -1.8     -0.5     +0.0    +23.8
   sram_input        480    -15.6    -10.7     -1.0     +0.2    +19.6

Nine endpoints in ten moved by less than 1.5 ps, and 99 in 100 of the register and scan endpoints by less than 3 ps. The ECO's 10 ps margin is therefore mostly margin: it answers for the worst one in a thousand, which the second round repairs on its own extraction in any case. A margin set from these figures was not tried in this run.

3 ECO, second round: the stop
=============================

After the round's route (0 violations) the second round's functional session found setup at -69.7 ps, and its setup repair stopped on an error of the global router's incremental parasitics:

.. code-block:: text

   [INFO FLW-0007] 12_eco_1: cells 61533 cell_area_um2 9551.2 ... setup_wns_ps -69.7 setup_tns_ps -69.7 hold_wns_ps -3.0
   [INFO RSZ-0094] Found 1 endpoints with setup violations.
   [ERROR GRT-0703] No segment was found in the routing that connects to the pin position.
   [ERROR FLW-0124] func repair stopped

The design was the same as that of attempt C when it stopped in run 2026-12-22_buffer_causes (61,541 against 61,533 cells, 9,551.2 um2 and -69.7 ps in both), so this is that failure repeated. The one failing endpoint is u_sb1.u_macro/ce_in, and the round's report (reports/12_eco_1.rpt) shows its path at SS (fanout, load in fF, slew, delay and arrival in ps):

.. code-block:: text

                           309.68  309.68   clock network delay (propagated)
                    19.45    0.00  309.68 ^ u_accumulator.bank_read_enable[1]$_SDFF_PN0_/CLK (SDFHx1_ASAP7_75t_L)
        3    1.94   36.59   68.82  378.50 v u_accumulator.bank_read_enable[1]$_SDFF_PN0_/QN (SDFHx1_ASAP7_75t_L)
        2    2.21   58.62  130.90  509.40 v hold9141/Y (HB4xp67_ASAP7_75t_R)
        1    0.95   34.84   35.44  544.84 ^ _87759_/Y (NAND2x1_ASAP7_75t_R)
        1    0.73   33.99   87.94  632.78 ^ hold9142/Y (HB4xp67_ASAP7_75t_R)
        4   18.96  127.58   71.01  703.79 ^ _87760_/Y (OA21x2_ASAP7_75t_L)
        1    9.49  227.21  226.78  930.57 ^ hold9143/Y (HB4xp67_ASAP7_75t_R)
        1    0.95   56.52   64.26  994.83 v _87763_/Y (NOR2x1_ASAP7_75t_R)
        1    0.67   33.15  118.60 1113.43 v hold9144/Y (HB4xp67_ASAP7_75t_R)
        1    0.75   21.07   19.72 1133.15 ^ _87764_/Y (INVx1_ASAP7_75t_R)
        1    5.34  133.31  136.32 1269.48 ^ hold9145/Y (HB4xp67_ASAP7_75t_R)
                    99.99    0.78 1270.26 ^ u_sb1.u_macro/ce_in (fakeram_256x128)
                                  1270.26   data arrival time
                                  1200.61   data required time
                                   -69.65   slack (VIOLATED)

All five HB4xp67 on it (hold9141 to hold9145) were put there by the first round's repair; none is in the detailed-routed database. Each was accepted on the placement estimate of the net that it split, with enough setup slack for its estimated delay. HB4xp67 is a weak delay cell, and its delay at SS rises steeply with its load: hold9143 drives 9.49 fF after routing and takes 226.8 ps. Five of them in one path turned the estimate's margin into a miss that the ECO could only see after routing. The 4 slew violations of the round were also at nets driven by the round's HB4xp67 (hold9439/Y at 332.6 ps against 320 ps).

4 Fix
=====

Commit da8d85b makes the ECO repair hold with plain buffers only. The HB cells stay in the repairs before routing, where the detailed route and the ECO's extraction see every one of them: the extracted setup of this run before the ECO was +20.8 ps with 2,798 of them in place. A third clean build at da8d85b measured it (run 2026-12-22_eco_plain_hold): equal setup, but 5,333 hold buffers and 62,465 cells. Meanwhile the clean build at 15e1122, whose ECO still used the HB cells, routed its second round at +40.0 ps without such a chain and was signed off (run 2026-12-22_release_1_1), so main was returned to that flow (commit e5862f7) and release 1.1 carries it, with this failure listed as a known weakness.

5 Not run
=========

The ECO of this build was not finished, so its routed figures, power and sign-off were not measured. The GRT-0703 error was not examined further: it was raised by the setup repair of a net that the previous round had split and routed.
