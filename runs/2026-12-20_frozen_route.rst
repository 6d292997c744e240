..
   ======================================================================
   2026-12-20_frozen_route.rst        Frozen RTL through detailed routing
   ======================================================================

Frozen RTL through detailed routing
===================================

This run took the frozen RTL (commit 805e063) from synthesis through detailed routing with ``make repair`` and ``make detail-route`` at a fixed thread count, and started the ECO stage. Placement and the clock tree are timed with estimated parasitics, global routing with its own estimates, and the detailed-routed database with parasitics extracted by the ECO stage (build/flow/12_eco_before.spef). The SRAM views are typical-only, so SRAM figures are estimates.

.. table:: Table 1  Figures by stage
   :align: left

   ================  ========  ===============  ============  ===========  ===========  ==========
   Stage             Cells     Cell area (um2)  Utilization   Setup WNS    Hold WNS     Overflow
   ================  ========  ===============  ============  ===========  ===========  ==========
   7_repair          55,170    8,635.7          52.8%         +138.0 ps    -8.4 ps      not routed
   9_cts             60,892    9,241.0          54.1%         +83.2 ps     -7.8 ps      not routed
   10_global_route   63,255    9,449.6          54.6%         +51.3 ps     -4.2 ps      0
   11_detail_route   63,255    9,449.6          54.6%         +73.3 ps     -28.9 ps     0
   ================  ========  ===============  ============  ===========  ===========  ==========

Detailed routing took 46 minutes on 7 threads (peak 26.6 GB) and ended with:

.. code-block:: text

   [INFO ANT-0002] Found 0 net violations.
   [INFO ANT-0001] Found 0 pin violations.
   [INFO FLW-0111] router violations: 0
   [INFO FLW-0120] extracted: setup_ps 73.26 hold_ps -28.87 slew 168 capacitance 0

The own checks on 11_detail_route.odb gave:

.. code-block:: text

   FAIL insertion: 410.4 ps at u_buf1.u_macro/clk, limit 350
   FAIL skew: 150.9 ps from g_lane[0].u_lane.solved[7]$_DFF_P_/CLK to u_buf1.u_macro/clk, limit 80
   PASS port_registers 213 registers, slow mean 267.2 ps, worst -15.0 ps; fast mean 169.4 ps, worst -14.6 ps
   PASS slvt_share 0.0% SLVT of 63255 cells (LVT 15517, RVT 47738, SLVT 0)
   PASS signal_layers 64612 routed nets, highest level 7, limit 7
   PASS balance lengths 1398 1398 1398 1398 1398 1398 1399 1399
   PASS lockups 2 clock changes, each with a lockup latch
   FAIL fanout: 102 of 11196 register outputs drive more than 32 loads, worst 33

Diagnosis. The registers stay within their clock targets, but the SRAM clock pins of the east stack arrive late on the routed tree: u_buf1, on the east core edge, is reached 410 ps after the clock port against 267 ps for the mean register. The tree taps for the SRAMs were placed for placement estimates, where they read 343 ps. The fanout misses are the registers that the RTL sized to exactly 32 functional loads, each of which now also drives the scan input of the next flop in its chain.

Next. Drive the east SRAM clock pins from a tap nearer the root, or give them their own buffer on a shorter branch, and judge it on the routed tree. Take the scan input out of the count margin by sizing the RTL's kept copies for 31 functional loads, a change that this report justifies after the freeze. The ECO stage, the final views, the GDS and the full sign-off run were still to come when this record was written. Hold at FF (-28.9 ps) and the 168 slew violations are for the ECO stage to repair.
