..
   ======================================================================
   2026-12-20_scan_stitch.rst        Scan chains and the scan enable tree
   ======================================================================

Scan chains and the scan enable tree
====================================

Stage 8 (flow/8_scan_stitch.tcl) stitched the 10,949 scan flops of the repaired placement into eight chains. Each chain takes a stripe of equal flop count from west to east, starts on the ring-clock flops of the south band, climbs the west half of its core flops and comes down the east half, so that it begins and ends near the scan ports on the south edge. Each synchronizer first stage is stitched straight into its second stage. Three chains change clock domain once, from ring_clk to clk, and each change has a DLLx1 lockup latch clocked by ring_clk.

The first run on the repaired placement left scan_en as one net. The functional constraints hold it at 0 by case analysis, so the repair in stage 6 had never buffered it. A shift-mode timing session on the clock tree database showed the cost:

.. code-block:: text

   max slew
   Pin                                    Limit    Slew   Slack
   u_column_issue.bank_write_data[119]$_DFFE_PP_/SE  320.00 112169.80 -111849.80 (VIOLATED)
   [WARNING GRT-0281] Net scan_en has a large fanout of 10954 terminals.

The stage now lifts the case analysis for its own session, sets a fanout limit of 32, and runs repair_design with every net but scan_en and the stitched chain nets held untouched. The same repair shortens the few long hops at chain ends (the QN of u_sb3.read_data[15], 375 ps of slew before). The seven slew violations left in shift mode are outside the chains, on the tie net of the m_axis_tuser buffers, and stage 10 repairs them.

.. table:: Table 1  Stage 8 before and after the scan enable repair
   :align: left

   =======================  ==================  ==================
   Figure                   Before              After
   =======================  ==================  ==================
   Chain lengths            1,368 and 1,369     1,368 and 1,369
   Lockup latches           3                   3
   scan_en loads on a net   10,954              32 at most
   Buffers added            11                  476
   Slew violations, shift   10,973              7, none on scan nets
   Cell area (um2)          8,489.3             8,531.4
   =======================  ==================  ==================

Stitched wire, summed from flop to flop in chain order, came to 1.3 to 2.6 mm a chain. scripts/check_scan.tcl traced all eight chains through the database, and the scan shift simulation passed on the netlist written after the clock tree (8 chains, 1,625 cycles, no wrong bit). Not checked here: the scan_out ports' own output timing in shift mode, which the sign-off timing run covers.
