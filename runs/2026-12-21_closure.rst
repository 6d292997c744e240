..
   ======================================================================
   2026-12-21_closure.rst        Rebuild to GDS and the whole sign-off run
   ======================================================================

Rebuild to GDS and the whole sign-off run
=========================================

This run rebuilt the design from synthesis to GDS in its own folder (``make BUILD=build/flow2 THREADS=8 finish``) after the RTL copies, the port buffers, the leaf splitting of the clock tree, the scan enable repair and the hold margins of 2026-12-21_first_signoff.rst. The ECO stage wrote the routed database through unchanged (section 2). ``signoff run signoff/tunny_oce.toml -D build=build/flow2 --record`` then judged the GDS, and the project's own checks ran on the final database and netlist. SRAM figures rest on typical-only views and are estimates.

1. Stages
---------

Synthesis gave 55,904 cells by its own report, which sign-off counts as 55,896. The scan netlist has 8,760 um2 of cells, which with 15,401 um2 of SRAMs at 53% sized the core to 231.98 x 196.56 um (die 236.30 x 200.88 um). Table 1 gives the figures by stage, each from the stage's own report on its own parasitics.

.. table:: Table 1  Figures by stage
   :align: left

   ================  ========  ===============  ============  ===========  ===========  ==========
   Stage             Cells     Cell area (um2)  Utilization   Setup WNS    Hold WNS     Overflow
   ================  ========  ===============  ============  ===========  ===========  ==========
   7_repair          55,487    8,699.5          52.9%         +126.4 ps    -7.4 ps      not routed
   8_scan_stitch     55,563    8,718.4          52.9%         +125.5 ps    -4.2 ps      not routed
   9_cts             65,423    9,619.9          54.9%         +29.6 ps     +3.8 ps      not routed
   9_shift_hold      65,639    9,635.7          54.9%         shift        +10.0 ps     not routed
   10_global_route   67,995    9,864.1          55.4%         +25.0 ps     -2.2 ps      0
   11_detail_route   67,995    9,864.1          55.4%         +36.3 ps     -0.9 ps      0 markers
   ================  ========  ===============  ============  ===========  ===========  ==========

The figures of 11_detail_route are on extracted parasitics, as the ECO stage read them. Detailed routing took 42 minutes on 8 threads with a peak of 28.1 GB, for 554,874 um of wire and 683,712 vias. The worst setup path from 9_cts on is the clock-gating check of a lane clock gate, whose enable comes from a register at the end of the tree (354 ps) while the gate sits near the root (133 ps, on global-route estimates).

The shift hold session with the 40 ps margin on port paths only inserted 216 buffers. The first attempt of this run, with a 40 ps margin on every shift path, had inserted 10,307 and made the clock 34 ps later at global route, and was stopped before detailed routing.

2. ECO stage
------------

The extracted routed database missed hold by 0.9 ps at FF and had 24 slew violations. The ECO's first round added 85 buffers for slew and 247 for hold and routed 338 nets again. The router stopped in its second pass:

.. code-block:: text

   [ERROR DRT-1231] Pin g_lane\[0\].u_lane.column\[48\]$_DFF_P_/SI does not have access point
   [WARNING FLW-0150] attempt 1: g_lane\[0\].u_lane.column\[48\]$_DFF_P_/SI had no access point, _08292_ is routed again
       Completing 100% with 186 violations.

The retry in the same session ended after 64 passes with 186 markers (48 shorts, 70 spacing, 29 cut spacing), many between clock root nets and the rails, and the second round left them as they were (setup +43.6 ps, hold +5.7 ps, 3 slew violations). A database with shorts is worse than one with small timing misses, so the ECO stage now runs no repair round and writes the routed database through, and the misses below stay listed. Not tried: recomputing the access points of the changed cells' neighbours before the route, and the retry in a fresh session.

3. Own checks
-------------

Table 2 gives the project's own checks on the final database and netlist.

.. table:: Table 2  Own checks on the final design
   :align: left

   ===========================  ========  =====================================================================
   Check                        Result    Figure
   ===========================  ========  =====================================================================
   check_floorplan              PASS      utilization 52.8% after global placement, aspect 1.18, pins, stacks
   check_fanout                 PASS      11,306 register outputs, worst 29 loads
   check_clock, insertion       PASS      341.3 ps latest (367.3 ps with the late derate)
   check_clock, skew            FAIL      108.7 ps, u_column_issue.bank_write_data[456] to u_buf1.u_macro/clk
   check_clock, port registers  PASS      213 registers, worst +22.8 ps at SS and -17.1 ps at FF
   check_vt                     PASS      0% SLVT of 67,995 cells
   check_scan                   PASS      8 chains of 1,412 flops, 2 lockup latches
   check_layers                 PASS      signals to M7, supplies on M8 and M9
   scan shift simulation        PASS      8 chains, 1,668 cycles
   four-state reset check       PASS      6 of 6 on the final netlist
   ===========================  ========  =====================================================================

The skew is the east-west split of 2026-12-21_first_signoff.rst, section 3: the east channel's registers and the u_buf1 and u_buf2 clock pins arrive at 330 to 341 ps, the west channel's at 233 to 255 ps.

4. Sign-off
-----------

``signoff run signoff/tunny_oce.toml -D build=build/flow2 -j 8 --record`` at commit b14811d took about 22 minutes (drc alone 15) and ended:

.. code-block:: text

   OPEN  electrical   7 of 13 items passed
           fail slew/func/SS: 24 pins over; worst _57850_/B2 0.4455 ns (at most 0.32)
   OPEN  slack        44 of 48 items passed
           fail output_hold/shift/FF: -0.033613 ns, u_ring_node.ring_out_valid_q$_SDFF_PN0_/QN to ring_out_valid; 18 of 117 endpoints miss
           fail hold/shift/FF: -0.002738 ns, scan_in[7] to u_buf2.read_data[42]$_DFFE_PP_/SI; 1 of 24090 endpoints miss
   OPEN  clocks       12 of 13 items passed
           fail port_skew/func/SS/clk: 0.051157 ns (at most 0.05), u_buf2.read_data[42]$_DFFE_PP_/CLK at 0.3252, mean 0.2741
   OPEN  sdc          19 of 21 items passed
           fail input_delay/func: scan_in[0], ... : [0, 0] ns against the mean clock arrival at SS (max above 0)
   PASS  drc          3 of 3 items passed
   SIGNOFF OPEN tunny_oce (not signed off): 24 passed; open: slack, clocks, electrical, sdc

Every failing item is on signoff/pending. Setup slack is +36.3 ps at SS, functional hold is met at SS, TT and FF, and power is 73.3 mW on the workload at the typical corner (estimate). The checks placement, macros, grid, routing, lvs, drc, equiv, rtl, structure, crossings, gatesim, power, ir, bench, coverage, mutants, corners, parasitics, constrained, exceptions and goals passed. runs/signoff.csv holds the 26 recorded figures.

The sdc failure on the scan ports is against the budget of [0, 0] ns that the sign-off configuration gives them in functional mode, and its cause is not yet known. Before that entry the check reported that no budget was given. Holding scan_in by case analysis in functional mode was considered, which would also take the head of chain 7 out of the port registers, but it changes the flow's constraints and so the placement, and it was not run.

5. Next
-------

The ECO stage must route without the DRT-1231 stop, so that the slew and hold repairs reach the database: route in a fresh session after the failure, or recompute the access points of the changed cells' neighbours. The ring outputs need delay ahead of their port buffers in shift mode. The east channel of the clock tree needs a trunk of its own. The scan ports need 1 ps in the SDC or the case analysis above, both of which change the flow's constraints.
