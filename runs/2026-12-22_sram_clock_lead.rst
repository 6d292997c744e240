..
   ======================================================================
   2026-12-22_sram_clock_lead.rst        SRAM clocks ahead of the registers
   ======================================================================

========================
Run 2026-12-22_sram_clock_lead
========================

1 Purpose
=========

Each of the 1,488 SRAM inputs needs 50 ps of hold at FF, and in release 1.0 they took 5,983 of the 10,562 hold buffers. Three ways to meet that hold were compared at equal hold margin: delay cells at the pins, the SRAM clocks scheduled ahead of the registers, and launching registers sized for it. This run measured the second against the first on the same database.

2 Set-up
========

Both builds started from the scan-stitched database of run 2026-12-22_hold_buffers_routed (commit 7d393d0) and ran the clock stage and global route at 4 threads. The reference is commit 7d393d0 itself, whose hold repair takes the kit's hold buffers HB1xp67 to HB4xp67 with a 3 ps margin. Its figures were equal to that run's own 8-thread stages to the digit. The second build aims every SRAM clock 15 ps before the registers' mean instead of at it, as committed in 15e1122: the clock stage feeds an SRAM clock buffer one level higher while it arrives later than that aim, and the ECO's clock balance puts buffers ahead of an SRAM clock buffer only when it leads that aim.

The lead is bounded by the skew. In release 1.0 the registers' arrivals spanned 258.9 to 332.9 ps at SS (74.1 ps, the skew) about a mean of 286.7 ps, with the SRAM clock pins at 277.0 to 303.1 ps. The ECO's balance moves an SRAM clock in steps of one BUFx16f (about 18 ps), so an SRAM aimed at the mean less 15 ps lands at most 24 ps before the mean. That stays inside the registers' own spread, 27.8 ps on the early side, so the skew does not grow.

3 Results
=========

The clock stage moved five SRAM clock buffers one level up (on placement estimates, SS):

.. code-block:: text

   [INFO FLW-0088] pass 1: u_sb1.u_macro from 322.0 to 301.5 ps against 305.4 ps, fed from channel_clock_0_1_net
   [INFO FLW-0088] pass 1: u_buf1.u_macro from 321.9 to 298.7 ps against 305.4 ps, fed from channel_clock_1_3_net
   [INFO FLW-0088] pass 1: u_buf0.u_macro from 326.9 to 295.5 ps against 305.4 ps, fed from clknet_3_7_0_clk_regs
   [INFO FLW-0088] pass 2: u_buf2.u_macro stays at 313.5 ps against 306.1 ps

The SRAM clock pins then lay at 295.5 to 313.5 ps against a register mean of 321 ps, where the reference had them at 306.1 to 329.5 ps. Table 1 gives the two builds after each stage, with the hold buffers by the endpoint that they delay (scripts/hold_classes.tcl) and the cells by class (scripts/cell_classes.tcl).

.. table:: Table 1  SRAM clocks at the mean and 15 ps ahead of it
   :align: left

   ================================  ==============  ==============
   Figure                            At the mean     15 ps ahead
   ================================  ==============  ==============
   Clock stage, cells                59,108          58,342
   Clock stage, area (um2)           9,248.8         9,170.6
   Clock stage, hold buffers         2,742           1,976
   Global route, cells               59,793          59,115
   Global route, area (um2)          9,367.5         9,302.2
   Hold buffers at SRAM inputs       1,374           797
   Hold buffers at scan inputs       968             972
   Hold buffers at register data     470             283
   Slew buffers                      3,465           3,553
   Setup WNS at SS (ps)              +11.9           +2.0
   Hold WNS at FF (ps)               +3.1            +3.0
   ================================  ==============  ==============

At global route the SRAM inputs took 577 hold buffers fewer and the register data 187 fewer, and the design had 65.3 um2 less cell area. Setup stayed met on global-route estimates, 9.9 ps below the reference. Its worst endpoints in both builds are the registers of m_axis_tdata, which the m_axis_tready input enables. Those paths came out about 17 ps longer after placement of the changed buffers, and the flow repairs setup only below 0 ps at this stage. The ECO repairs setup on the extraction up to 30 ps.

4 The three ways compared
=========================

Delay cells at the pins: the kit's hold buffers (run 2026-12-22_buffer_causes, attempt A) cut the buffers at SRAM inputs at global route from 3,577 BUFx2 to 1,761 HB4xp67, and with the 3 ps margin to 1,374. SRAM clocks ahead of the registers: a further cut to 797 at the same margin, above. The two add up, so both are kept.

Launching registers sized for the hold: not run. Every register of the design is SDFHx1, the kit's smallest scan flop, so it cannot be sized down, and a register placed further from the SRAM to lengthen its wire would lengthen the setup path that the same wire carries.

5 Not run
=========

The routed and extracted result of the lead, and its skew, come from the clean build at 15e1122 (run 2026-12-22_release_1_1). Leads other than 15 ps were not tried.
