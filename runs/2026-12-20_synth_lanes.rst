..
   ======================================================================
   2026-12-20_synth_lanes.rst        First synthesis and the lane count
   ======================================================================

First synthesis and the lane count
==================================

The first synthesis ran at LANES = 2 on the full RTL with flow/config.mk (OpenROAD-flow-scripts, asap7, CORNER WC, LVT and RVT, empty adder map, -noabc). A second run at LANES = 1 used the same settings with VERILOG_TOP_PARAMS set on the command line. Neither changed the function. The counts below are from each run's synth_stat.txt, with buffers and tie cells counted apart as sign-off counts them for its size check.

.. table:: Table 1  Synthesis at two lane counts
   :align: left

   =====  ===========  ===================  ===========  ====================================
   LANES  All cells    Buffers and ties     Logic cells  Area with SRAMs (um2)
   =====  ===========  ===================  ===========  ====================================
   2      55,082       4,185                50,897       22,873
   1      45,467       3,410                42,057       21,523
   =====  ===========  ===================  ===========  ====================================

Each lane adds about 9,600 cells. Counted as sign-off counts the planned size, buffers and ties aside, LANES = 2 lies 2,897 cells above 48,000 and LANES = 1 lies 5,943 below, so LANES stays at 2. Counting buffers too would favour LANES = 1 (2,533 below against 7,082 above), but repair and the clock tree add buffers at every later stage, so that count is not a stable measure of the logic. LANES = 4 would add about 19,000 cells and was not synthesized.

The logic area without the SRAMs is 7,471 um2 at LANES = 2, against the plan's 6,500 um2 with scan. The SRAMs take 15,401 um2.
