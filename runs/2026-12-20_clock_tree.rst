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
