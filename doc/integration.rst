..
   ======================================================================
   integration.rst        Tunny-OCE integration notes
   ======================================================================

===========================
Tunny-OCE Integration Notes
===========================

Tunny-OCE is delivered as one hard macro, tunny_oce, built flat on ASAP7 with its eight SRAMs inside. These notes give what the SoC needs to place, supply, clock, constrain and test it. Figures come from run 2026-12-21_one_commit_signoff, built by ``make signoff`` from a clean checkout at commit 17d8c20, which the sign-off command passed (Tunny-OCE Closure Note, section 1). Figures that rest on the typical-only SRAM views are estimates (section 9).

1 Outline and pins
==================

The macro is 236.30 x 200.88 um (47,469 um2). Its core is 231.98 x 196.56 um inside a 2.16 um margin on every side. Every signal pin is a 0.024 x 0.4 um rectangle on M5 at the die edge. Table 1 gives the pins by edge, with the span of their centres from the west edge of the die.

.. table:: Table 1  Signal pins
   :align: left

   =====  ==================================================================================  =================
   Edge   Pins, west to east                                                                  Span (um)
   =====  ==================================================================================  =================
   north  s_axis_tdata[63:0], s_axis_tuser[23:0], s_axis_tlast, s_axis_tvalid, s_axis_tready  2.80 to 113.53
   north  clk, rst_n                                                                          116.17 and 120.16
   north  m_axis_tready, m_axis_tvalid, m_axis_tlast, m_axis_tuser[23:0], m_axis_tdata[63:0]  122.75 to 233.53
   south  scan_in[7:0], ring_clk, ring_rst_n, ring_in_valid, ring_in_data[15:0]               61.21 to 117.08
   south  ring_out_valid, ring_out_data[15:0], irq, scan_en, scan_out[7:0]                    119.24 to 175.07
   =====  ==================================================================================  =================

2 Supplies and blockages
========================

VDD and VSS are the block's only supplies. Their pins are the top straps of the block's mesh, 1.6 um wide on M9, running north to south over the whole core height and alternating at 21.6 um, with M8 straps below them. The SoC connects its own grid to these straps on M9. Inside the block, signals route on M2 to M7 only.

The abstract (tunny_oce.lef) obstructs every metal from M1 to M9 over the whole outline, so the SoC must route no signal over the macro and place no cell on it. The pins are reached from outside the die edge on M5.

The block's static IR drop was judged with each supply fed over its M9 pins (section 9). The SoC's own drop from its bumps to these pins adds to it.

3 Clocks
========

clk runs at 1.0 GHz and ring_clk at 100 MHz, asynchronous to each other in func mode. Table 2 gives the mean arrival of each clock at the block's registers, from the clock pin, as the timing models carry it. The SoC balances its own clock tree against these figures. The inner decoder, which exchanges both streams flop to flop with the block, must be built to the same core insertion delay.

.. table:: Table 2  Clock arrival at the registers
   :align: left

   ========  =====================  ====================  ====================================
   Clock     Mean arrival at SS     Mean arrival at FF    Spread at SS
   ========  =====================  ====================  ====================================
   clk       261.3 ps               168.1 ps              74.1 ps
   ring_clk  about 14 ps after clk  about 2 ps after clk  6.8 ps, run 2026-12-21_clean_signoff
   ========  =====================  ====================  ====================================

The ring tree is built to the core's insertion delay, so that one tester clock can drive both clock pins in shift mode.

4 Port budgets
==============

The port budgets of Table 3 count from the mean arrival of the port's clock at the block's registers (Tunny-OCE Interface Specification, section 1.2). The constraints of each mode (tunny_oce_func_*.sdc and tunny_oce_shift_slow.sdc) carry them as read by the timer. Inputs are assumed driven by a BUFx4_ASAP7_75t_L and outputs loaded with 5 fF, and every minimum delay is 0.

.. table:: Table 3  Port budgets
   :align: left

   ==================  =====  ==========================================  ===========  ============
   Ports               Mode   Clock                                       Input delay  Output delay
   ==================  =====  ==========================================  ===========  ============
   s_axis_*, m_axis_*  func   clk                                         450 ps       400 ps
   ring_*, irq         func   ring_clk                                    4.5 ns       4.5 ns
   scan_out            func   clk                                         none         400 ps
   scan_in             func   held at 0 by the SoC                        none         none
   scan_en             func   held at 0                                   none         none
   every port          shift  one 10 ns tester clock on clk and ring_clk  4.0 ns       4.0 ns
   ==================  =====  ==========================================  ===========  ============

rst_n is asserted asynchronously. Its release is synchronized inside the block, and its paths are bounded by one core period with no hold check.

5 Resets
========

rst_n resets the core and ring_rst_n the ring node, both active low. Either may be asserted at any time and must be held low for at least four cycles of its own clock. The two may be released in either order. The core's units run from the fifth clk edge at which rst_n is high, and the ring node takes its first ring word at the fourth ring_clk edge at which ring_rst_n is high (Tunny-OCE Specification, section 7.2).

A core reset alone stops the core at once. s_axis_tready and m_axis_tvalid fall with rst_n, so no stream transfer completes on the edge after it falls, and a running pass is lost. The ring node runs on and answers for the core as not ready until the core is out of reset. After the release only Ingest or Encode may start, and the input discards beats up to and including the first TLAST.

A ring reset alone stops the ring node at once. ring_out_valid and irq fall, ring words are dropped and a pending command or interrupt event is lost. A running pass completes with the command it captured, and both streams run on.

6 Scan
======

Full scan runs in 8 chains from scan_in[7:0] to scan_out[7:0], each of 1,412 flops, with 2 lockup latches where chains pass between the clk and ring_clk flops. The scan flops' outputs are inverted (SDFHx1 has only QN), so a chain inverts its data at every flop. In shift mode scan_en is 1 and one 10 ns tester clock drives both clk and ring_clk. In func mode the SoC must hold scan_en and scan_in at 0. The order of every chain is written to scan_chains.txt beside the final database, and tests/scan_shift/run.sh shifts a pattern through every chain of the final netlist.

7 Views
=======

``make views`` (or ``make signoff``) writes the views of Table 4 from the final database, each corner in an OpenROAD session of its own, and then reads each of them back in a fresh session (scripts/read_views.sh). None of them is committed.

.. table:: Table 4  Views
   :align: left

   ==============================  ==========================================================
   File (in build/flow)            Contents
   ==============================  ==========================================================
   final.gds                       layout, with the kit's cells and the SRAM abstracts merged
   final.v                         netlist with the scan chains, clock tree and repair cells
   final.spef                      extracted parasitics
   final.def                       placement and routing
   views/tunny_oce.lef             abstract: outline, pins, supply straps and obstructions
   views/tunny_oce_slow.lib        timing model at SS (0.63 V, 100 C), func mode
   views/tunny_oce_fast.lib        timing model at FF, func mode
   views/tunny_oce_func_slow.sdc   func constraints as read at SS (and _fast at FF)
   views/tunny_oce_shift_slow.sdc  shift constraints as read at SS
   ==============================  ==========================================================

The timing models are written without the block's assumed input driver, because the SoC drives the ports with its own cells, and each in a session with its corner alone. They carry the clock tree as clock tree paths, which a timer uses only with a propagated clock. Table 5 compares the models' port slack with flat timing of the final netlist and its SPEF, both under the same port budgets counted from the clock pins (scripts/view_compare.sdc).

.. table:: Table 5  Timing model against flat timing, slack in ps
   :align: left

   ================  ======  ============  ===========  ===========  ==========
   Port              Corner  Setup, model  Setup, flat  Hold, model  Hold, flat
   ================  ======  ============  ===========  ===========  ==========
   s_axis_tvalid     SS      525.4         500.2        -130.2       -151.3
   s_axis_tvalid     FF      571.5         556.7        -102.8       -115.7
   s_axis_tdata[0]   SS      621.6         601.0        -132.5       -154.0
   s_axis_tdata[0]   FF      622.7         610.5        -104.3       -117.1
   s_axis_tready     SS      18.5          -11.1        572.3        460.7
   s_axis_tready     FF      266.4         249.2        332.4        271.9
   m_axis_tready     SS      474.6         444.6        -122.3       -145.6
   m_axis_tready     FF      548.4         531.1        -100.0       -114.9
   m_axis_tdata[0]   SS      138.0         114.6        457.4        409.1
   m_axis_tdata[0]   FF      327.5         313.5        272.5        245.2
   ring_in_data[0]   SS      5384.8        5351.3       -181.8       -202.9
   ring_in_data[0]   FF      5475.0        5456.9       -119.9       -132.2
   ring_out_data[0]  SS      5044.2        5021.0       453.7        418.3
   ring_out_data[0]  FF      5244.0        5230.9       255.6        236.1
   irq               SS      5032.6        5008.1       463.3        417.2
   irq               FF      5238.2        5224.2       260.8        237.5
   scan_out[0]       SS      69.4          42.5         516.9        471.8
   scan_out[0]       FF      289.6         273.7        303.7        277.6
   ================  ======  ============  ===========  ===========  ==========

Both views count the budgets from the clock pins here, not from the mean arrival at the registers as the block's constraints do, so the inputs show negative hold and s_axis_tready misses setup at SS by 11.1 ps in flat timing. Under the block's own constraints sign-off meets every port path. The model is optimistic against flat timing by 12 to 34 ps on every setup path and by 12 to 23 ps on input hold. On output hold it is 20 to 112 ps optimistic (s_axis_tready at SS), so the SoC should not take output hold from the model alone. Flat timing of the SoC with this netlist and SPEF is the reference.

8 Rebuilding
============

The views are rebuilt from a clean checkout with ``make signoff`` (synthesis to GDS, the views, the sign-off command and the project's own checks), or with ``make finish views`` for the views alone. The flow reads the ASAP7 platform of OpenROAD-flow-scripts from $FLOW_HOME and pins its thread count with THREADS (8 for the recorded runs), because the placer's results depend on it.

9 Estimates
===========

The SRAMs are the kit's fakeram macros. Their timing views are typical-only, so both corners take the same view with a 10% derate, and their power is taken as 3 mW for each 256x128 and 5 mW for each 256x256. SRAM setup and hold margins, the block's power (73.7 mW) and its static IR drop (7.9 mV, 1.12%, on the worse rail) rest on them and are estimates.
