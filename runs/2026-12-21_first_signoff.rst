..
   ======================================================================
   2026-12-21_first_signoff.rst        Sign-off groups on the first routed run
   ======================================================================

Sign-off groups on the first routed run
=======================================

The detailed-routed database of the frozen RTL (second placement, branch copies made top-down, 2026-12-20) went to the ECO stage, whose first repair round added 1,792 hold buffers and then stopped in the router:

.. code-block:: text

   [INFO FLW-0120] extracted: setup_ps 43.58 hold_ps -18.90 slew 91 capacitance 0
   [INFO RSZ-0032] Inserted 1792 hold buffers.
   [ERROR DRT-1231] Pin u_buffer_manager.flag_write_data\[95\]$_DFFE_PP_/D does not have access point

The routed database was then taken through 13_finish alone (fill, extraction, GDS) into a folder of its own, and `signoff run` was made on it group by group with ``-D build=build/run1``, each group with its own output folder. The run is a picture of the design before any ECO, and it was made to find the failures that the next run must not repeat.

1. Results
----------

Table 1 gives the verdict of each check.

.. table:: Table 1  Checks on the routed design before the ECO
   :align: left

   ==============================================  ===========  =================================================================
   Checks                                          Verdict      Figure or first failure
   ==============================================  ===========  =================================================================
   placement, macros, grid, routing                PASS         no router marker, no open or short
   antenna                                         N/A          the kit has no antenna rules
   drc, lvs                                        PASS         drc 393 s; lvs traces metal to the cells' pins (no LVS deck)
   size, equiv, crossings                          PASS         equiv compared with scan_en = 0
   structure                                       FAIL         2 lockup latches and TUSER[23:18] not listed
   gatesim, power                                  PASS         22 gate-level runs; 72.7 mW on the workload, estimate
   ir                                              PASS         1.40% on VDD, 1.32% on VSS, fed over the M9 pins, estimate
   parasitics, corners, sdc, exceptions            PASS
   slack                                           FAIL         setup +43.6 ps at SS; hold -18.9 ps at FF on 107 endpoints
   clocks                                          FAIL         clock pin slew 90.8 ps at TT on 19 pins, limit 60
   electrical                                      FAIL         91 scan enable pins over 320 ps at SS; 29 ports without buffer
   constrained                                     FAIL         scan_in and scan_out without delays in functional mode
   ==============================================  ===========  =================================================================

The slack failures by mode and corner were:

.. code-block:: text

   fail hold/func/FF: -0.018897 ns, ...flag_hold[6]$_DFF_P_/QN to u_fl.u_macro/wd_in[14]; 107 of 23858 endpoints miss
   fail hold/shift/SS: -0.019989 ns, scan_in[2] to g_lane[0].u_lane.syndrome[9]$_DFF_P_/SI; 4 of 23870 endpoints miss
   fail output_hold/shift/FF: -0.01462 ns, u_ring_reset_sync.u_second_stage/QN to irq; 5 of 117 endpoints miss
   fail removal/shift/FF: -0.003046 ns, ring_rst_n to u_ring_reset_core_sync.u_first_stage/SETN; 2 of 8 endpoints miss

2. Causes and fixes
-------------------

The scan enable tree is constant under the case analysis of both modes, so no repair after stage 8 judged it, but the electrical check still holds its leaves to the Liberty slew limit. Global route and the ECO stage now lift the case analysis for repair_design.

Shift hold was repaired with a 5 ps margin on placement parasitics, and routing took 25 ps of it away at scan_in[2]. Shift paths have 10 ns of setup, so 9_shift_hold.tcl now repairs with a 40 ps margin. Functional hold before routing now has a 15 ps margin, so that the ECO has fewer endpoints to mend.

The 19 clock pins over the slew limit are the registers of clkbuf_leaf_134, which stood in the east channel and also drove registers west of u_fl. The same leaf carried the latest sink of the tree (346.8 ps). Leaf buffers are now split across the SRAMs like the branch buffers (2026-12-20_clock_tree.rst).

The port buffers and the scan port delays were missing from the flow and the constraints, and the structure check needed the two lockup latches and the ignored TUSER bits listed. Each was fixed in the flow, the functional SDC or the sign-off configuration. The ECO stage now takes the wires off a net whose pin the router finds without an access point, and routes again.

Not run on this database: mutants, bench and coverage (they judge the RTL, which changed after this netlist), rtl, and the project's own scripts.

3. Clock tree of the next placement
-----------------------------------

With the leaf buffers split across the SRAMs too, the tree of the first placement read 62.6 ps of skew after a global route of the tree database alone, against 89.2 ps before. The next run started from a new placement (the RTL copies and the port buffers changed the netlist), and on its global-route database the same stage gave 88.3 ps. The split is systematic, east against west:

.. code-block:: text

   clkbuf_leaf_9  (55,72)   west channel  sinks 279.7 ps   2_0_0_far -> 4_1_far 29.6 ps, 4_1_far -> leaf 30.9 ps
   clkbuf_leaf_72 (191,192) east channel  sinks 360.0 ps   2_3_0_far -> 4_15    63.2 ps, 4_15 -> leaf    57.1 ps

The level-4 buffers of the east channel each drive 14 to 16 leaf buffers strung along the 14 um channel between the two columns of the east stack, which is about 170 um long, while those of the west drive six or fewer over a short span. The tree builder balances on its own wire estimate, which does not see that the east stack forces the branch into one long channel. Splitting those level-4 nets by the span of their loads was tried on the tree of the same placement, after a global route of the tree database alone. Each net whose loads spread over more than 60 um got a second buffer for its farther half, fed from the same parent net (14 splits). Table 2 shows that it made the east side later, because the wire from the parent to the far half remained and the parent net gained a load. It was not kept.

.. table:: Table 2  Late arrival at SS on global-route parasitics of the tree database
   :align: left

   =========================  ===========  ==========  ===========  ===========
   Tree                       Earliest     Median      Latest       Skew
   =========================  ===========  ==========  ===========  ===========
   Stage as committed         276.7 ps     311.7 ps    377.6 ps     101.0 ps
   With the span split        278.4 ps     311.5 ps    408.0 ps     129.6 ps
   =========================  ===========  ==========  ===========  ===========

The east channel needs a trunk of its own, a buffer in the middle of the channel that feeds the level-4 buffers along it, which was not built in this run.
