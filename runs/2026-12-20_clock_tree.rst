..
   ======================================================================
   2026-12-20_clock_tree.rst        Clock tree, SRAM taps and branch buffers
   ======================================================================

Clock tree, SRAM taps and branch buffers
========================================

Stage 9 (flow/9_cts.tcl) builds the tree with TritonCTS on BUFx12, BUFx12f and BUFx16f (LVT), with the clock wire estimate set to M5 (19 ohm/um against the platform's 51). The SRAM clock pins are taken off the net before the tree is built and joined to the register tree after it. Figures in this record come from scripts/check_clock.tcl: late arrival at SS (5% derate included) over every register and SRAM clock pin on clk, and the stream port registers against the mean, taken midway between early and late at each corner.

1. Settings on placement estimates
----------------------------------

Table 1 lists the tree-only runs on the first repaired placement. A leaf tap hangs each SRAM clock pin on the nearest leaf net. An own buffer gives each SRAM a buffer of the leaf's size, fed from the leaf's parent net.

.. table:: Table 1  Tree settings, placement estimates at SS
   :align: left

   ==================================================  ==============  =========  ===============
   Settings                                            Insertion (ps)  Skew (ps)  SRAM pins (ps)
   ==================================================  ==============  =========  ===============
   cluster 20, diameter 40, balance_levels, leaf tap   353.2           86.9       321 to 353
   cluster 30, diameter 60, balance_levels, leaf tap   360.8           77.2       301 to 360
   cluster 20, leaf tap                                354.4           68.1       320 to 354
   cluster 20, own buffer at the SRAM pin              350.3           63.9       312 to 350
   cluster 20, own buffer beside the leaf buffer       352.5           66.2       315 to 353
   cluster 30, diameter 60, own buffer                 360.8           75.9       292 to 354
   cluster 20, diameter 30, own buffer                 352.6           80.9       315 to 353
   ==================================================  ==============  =========  ===============

balance_levels and larger clusters made both figures worse. A leaf that also carries the 25 fF SRAM clock pin slows its registers, so each SRAM got its own buffer. Placed at the pin, that buffer hung on the parent net by a long wire (80 ps at SS). Placed beside the leaf buffer, it shares the leaf's wiring. Cluster size 20 with an own buffer beside the leaf was kept.

2. The east channel after global route
--------------------------------------

The first full run routed that tree. Global-route parasitics put 1,243 endpoints into hold violation (worst -117 ps at u_buf2.u_macro/wd_in[209]) where the placement estimates had left -6 ps, and hold repair took 20 minutes. The extracted layout gave:

.. code-block:: text

   FAIL insertion: 416.5 ps at u_buf2.u_macro/clk, limit 350
   FAIL skew: 165.5 ps from u_column_issue.delay_flags[124]$_DFF_P_/CLK to u_buf2.u_macro/clk, limit 80
   PASS port_registers 257 registers, slow mean 264.4 ps, worst -23.5 ps

The late pins were all in the 14 um channel between the inner and outer buffer columns. Their level-4 branch buffer, clkbuf_4_13_0_clk_regs, stood at x = 149 um, on the west edge of u_buf0, while its 17 loads sat at x = 187 to 194 um:

.. code-block:: text

   clkbuf_4_13_0_clk_regs/Y   17 loads  84.66 fF
   sram_clock_buffer_2/A      slew 448.11  wire delay 148.88

The tree builder had put the branch point on the macro, and legalization moved it to the macro's far edge, so 17 branches crossed the SRAM. The stage now moves each branch buffer, deepest first, to the middle of its loads and out of any SRAM halo by the shortest step. On the second placement 12 buffers moved.

.. table:: Table 2  Second placement, tree only, placement estimates at SS
   :align: left

   ==================================  ==============  =========  ===============  ================
   Tree                                Insertion (ps)  Skew (ps)  SRAM pins (ps)   Port registers
   ==================================  ==============  =========  ===============  ================
   As built                            394.9           110.2      up to 394.9      within 21.1 ps
   Branch buffers moved to loads       343.1           48.0       311 to 343       within 22.3 ps
   ==================================  ==============  =========  ===============  ================

Extraction on the first run put the mean register arrival 25 ps below the placement estimate (264 against 290 ps), so the estimate is the pessimistic side for the registers away from the channels.

3. Wires across the SRAMs after routing
---------------------------------------

Moving the branch buffers was not enough once routed. In the first routed run of the second placement the extracted tree gave:

.. code-block:: text

   FAIL insertion: 410.4 ps at u_buf1.u_macro/clk, limit 350
   FAIL skew: 150.9 ps from g_lane[0].u_lane.solved[7]$_DFF_P_/CLK to u_buf1.u_macro/clk, limit 80
   clkbuf_2_3_0_clk_regs/Y  4 loads 46.77 fF   clkbuf_4_15_0_clk_regs/A  slew 165.93  wire delay 49.06

clkbuf_2_3_0_clk_regs stood on the west edge of u_buf0 with two of its four loads in the east channel. The router took that net around the macro, with 142 um of M5 for a spread of 46 um by 40 um. The stage now gives every branch buffer whose loads lie partly across an SRAM a copy on the far side, placed in the middle of those loads and fed from the same net; a load is across when both L-shaped routes to it cross an SRAM. Table 3 compares the two trees after a global route of the tree database alone, the quickest view that showed the fault.

.. table:: Table 3  Late arrival at SS on global-route parasitics
   :align: left

   ====================  ==================  ==================
   Sinks                 Branches moved      Far-side copies
   ====================  ==================  ==================
   clk registers, p90    393 ps              336 ps
   clk registers, max    425 ps              357 ps
   Gated registers, max  373 ps              373 ps
   SRAM clock pins       322 to 430 ps       321 to 362 ps
   ====================  ==================  ==================

Fifteen branch buffers were copied. Global-route parasitics read 20 to 40 ps later than extraction on this design.

4. Order of the copies
----------------------

The full run with the copies made top-down (make finish, second placement) was extracted after detailed route:

.. code-block:: text

   PASS insertion 346.8 ps latest, 238.1 ps earliest, 373.7 ps latest with the late derate
   FAIL skew: 108.7 ps from g_lane[0].u_lane.solved[7]$_DFF_P_/CLK to u_column_issue.flag_write_data[94]$_DFFE_PP_/CLK, limit 80
   FAIL port_registers: u_buffer_manager.m_axis_tdata[32]$_DFFE_PP_/CLK +30.2 ps from the slow mean

The late end was again a crossing. clkbuf_2_2_0_clk_regs_far, made for the loads east of u_fl, later received two level-4 copies west of u_fl, because the level-4 branches were split after it: its net had 192 um of wire and 130 ps of slew at clkbuf_4_11_0_clk_regs. Splitting the deepest branches first avoids that, but Table 4 shows it did worse on the tree alone. With the root buffers split too, the gated trees' ICGx1 outputs drove two trunks each. Without them, copies in the 12 um bank channel still lengthened the accumulator tree.

.. table:: Table 4  Order of the copies, late arrival at SS on global-route parasitics of the tree alone
   :align: left

   ============================  ===========  ============  ============  ==============
   Order                         Copies       clk regs max  Gated max     SRAM pins
   ============================  ===========  ============  ============  ==============
   Top-down (kept)               15           357 ps        373 ps        321 to 362 ps
   Deepest first, with roots     25           357 ps        443 ps        332 to 359 ps
   Deepest first, without roots  22           383 ps        395 ps        335 to 386 ps
   ============================  ===========  ============  ============  ==============

The top-down order was kept. The skew target is missed by about 29 ps on extraction, at both ends: the copy above and a few early sinks near the lane clock gates (238 to 250 ps against a median near 270). Not tried: a trunk of the project's own around the inner SRAM columns, and SLVT tree buffers, which need the SLVT libraries in the flow settings.
