..
   ======================================================================
   integration.rst        Tunny-OCE integration notes
   ======================================================================

===========================
Tunny-OCE Integration Notes
===========================

Tunny-OCE is delivered as one hard macro, tunny_oce, built flat on ASAP7 with its eight SRAMs inside. These notes give what the SoC needs to place, supply, clock, constrain and test it. Figures come from run 2026-12-24_reset_timing_layout, built by ``make signoff`` in a clean checkout at commit b4a972a and, from the ECO stage on, at commit 7a38947 in the same build, which the sign-off command passed (Tunny-OCE Closure Note, section 1), unless another run is named. The outline, pins and power grid are those of release 1.0. Figures that rest on the typical-only SRAM views are estimates (section 9).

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

clk runs at 1.0 GHz and ring_clk at 100 MHz, asynchronous to each other in func mode. The port budgets of section 4 count from the mean arrival of the port's clock at the block's registers. The constraints take that mean over every register and latch of the clock, with clock gates and SRAMs left out, each register midway between its early and late latency under the 5% derates, and with a BUFx4_ASAP7_75t_L driving the clock port as it drives every input. The input and output delays then name the register nearest the mean as their reference pin. Sign-off and the views stage read the constraints one corner a session, so each corner has its own reference register. Table 2 gives the mean that the written constraints of each mode count from, as the views stage reports it, and scripts/check_clock.tcl reports the same means and registers.

.. table:: Table 2  Clock arrival that the constraints count from
   :align: left

   ============  =====  ======  ========  ===============================================================
   Clock         Mode   Corner  Mean      Reference register (clock pin)
   ============  =====  ======  ========  ===============================================================
   clk           func   SS      277.3 ps  u_column_issue.g_write_data[1].g_entry.flag_hold[1]$_DFF_P_/CLK
   clk           func   FF      173.0 ps  u_accumulator.bank_address[8]$_DFF_P_/CLK
   ring_clk      func   SS      302.7 ps  u_ring_node.mirror[150]$_DFFE_PP_/CLK
   ring_clk      func   FF      180.6 ps  u_ring_node.ring_tree_n$_DFF_P_/CLK
   tester_clock  shift  SS      274.8 ps  u_column_issue.buffer_write_data[47]$_DFFE_PP_/CLK
   ============  =====  ======  ========  ===============================================================

The mean counts from the input of the assumed buffer. Of the 277.3 ps at SS, about 25.3 ps is that buffer driving the 15 fF of the clk pin and its wire to the root buffer (measured on release 1.0.1's layout, whose clock input is the same), and the rest runs from the clk pin with an ideal edge. Release 1.0 gave this second part alone, as 261.3 ps. The SoC's last clock buffer stands where the assumed one does, so the SoC builds its tree so that the input of that buffer plus 291.0 ps at SS (181.0 ps at FF) is the arrival at the block's registers. The inner decoder, which exchanges both streams flop to flop with the block, must be built to the same figure. A slower edge at the clk pin lengthens the part from the pin by 2.2 ps at 10 ps, 6.1 ps at 30 ps and 10.4 ps at 60 ps at SS (release 1.0.1's layout). The registers of clk spread over 70.3 ps at SS in release 1.2, and the ring tree is built to the core's insertion delay, so that one tester clock can drive both clock pins in shift mode.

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

A core reset alone stops the core at once. s_axis_tready and m_axis_tvalid fall with rst_n, so no stream transfer completes on the edge after it falls, and a running pass is lost. The ring node runs on and answers for the core as not ready until the first status snapshot after the release, and a command pending when rst_n falls ends with result 5 (Tunny-OCE Interface Specification, sections 3.2 and 5.3). After the release only Ingest or Encode may start, and the input discards beats up to and including the first TLAST.

A ring reset alone stops the ring node at once. ring_out_valid and irq fall, ring words are dropped and a pending command or interrupt event is lost. A running pass completes with the command it captured, and both streams run on.

6 Scan
======

Full scan runs in 8 chains from scan_in[7:0] to scan_out[7:0], three of 1,416 flops and five of 1,417, with 3 lockup latches where chains pass between the clk and ring_clk flops. The scan flops' outputs are inverted (SDFHx1 has only QN), so a chain inverts its data at every flop. In shift mode scan_en is 1 and one 10 ns tester clock drives both clk and ring_clk. In func mode the SoC must hold scan_en and scan_in at 0. The order of every chain is written to scan_chains.txt beside the final database, and tests/scan_shift/run.sh shifts a pattern through every chain of the final netlist.

7 Views
=======

``make views`` (or ``make signoff``) writes the views of Table 4 from the final database, each corner in an OpenROAD session of its own, and ``make read-views`` reads each of them back in a fresh session (scripts/read_views.sh). None of them is committed.

.. table:: Table 4  Views
   :align: left

   ==================================  ==========================================================
   File (in build/flow)                Contents
   ==================================  ==========================================================
   final.gds                           layout, with the kit's cells and the SRAM abstracts merged
   final.v                             netlist with the scan chains, clock tree and repair cells
   final.spef                          extracted parasitics
   final.def                           placement and routing
   views/tunny_oce.lef                 abstract: outline, pins, supply straps and obstructions
   views/tunny_oce_slow_max.lib        timing model at SS (0.63 V, 100 C), late, for setup
   views/tunny_oce_slow_min.lib        timing model at SS, early, for hold
   views/tunny_oce_fast_max.lib        timing model at FF (0.77 V, 0 C), late, for setup
   views/tunny_oce_fast_min.lib        timing model at FF, early, for hold
   views/tunny_oce_func_slow.sdc       func constraints as read at SS (and _fast at FF)
   views/tunny_oce_func_slow.latency   the clock arrival of Table 2 for that mode and corner
   views/tunny_oce_shift_slow.sdc      shift constraints as read at SS
   ==================================  ==========================================================

7.1 Timing models
-----------------

The timing models are measured on the flat netlist with its SPEF by flow/14_timing_model.tcl, one corner a session, in func mode. The session reads the block's constraints before the clocks are propagated, so that every budget counts from the clock ports, and keeps their derates (5% on cells and nets, 10% on the SRAMs), case analysis and exceptions. Clock uncertainty is set to 0 and the ports carry no driver, because the SoC applies its own. For each input bit and each data edge, a setup or recovery value is the data delay from the port plus the check's margin less the early clock latency, and a hold or removal value is the late clock latency plus the margin less the data delay. The paths under set_max_delay -ignore_clock_latency from rst_n and ring_rst_n keep their bound with no latency term. Each check is a table over the clock-pin edge (5, 30 and 80 ps) and the data-pin edge (5, 30 and 80 ps). For each output bit, the clock-to-output delay and the port's slew are tables over the clock-pin edge and the load (1.44 to 92.16 fF), measured with the SPEF read again at each load.

Each corner has two models with the same checks. The late model (_max) carries the latest clock-to-output delays and each input's whole net capacitance, and the early model (_min) the earliest delays and the capacitance of the input's pins alone, so that the SoC's driver is never slower in the first or faster in the second than on the routed net. A timer reads them as the two libraries of one corner:

.. code-block:: tcl

   read_liberty -corner slow -max tunny_oce_slow_max.lib
   read_liberty -corner slow -min tunny_oce_slow_min.lib

The models hold the block's derates, so the SoC's own derates must not be applied to the macro's arcs again. No input reaches an output without a register, which the model session checks. s_axis_tuser[23:18] are not read, and scan_en and scan_in[7:0] are held at 0 in func mode, so these ports have no arc.

7.2 Models against flat timing
------------------------------

The read-back times every port bit, data edge, clock and check, at both corners, on the models behind a wrapper and on the flat netlist with its SPEF, under the same budgets (scripts/view_compare.sdc): the constraints' input and output delays counted from the clock ports, their uncertainty, a BUFx4_ASAP7_75t_L on every data input, a 20 ps edge at the clock ports and 5 fF on every output. Recovery and max-delay checks count as setup, and removal as hold. It fails when an arc exists in one view only or when the model's slack exceeds the flat slack by more than 2 ps. Table 5 gives the summary of run 2026-12-22_release_1_1.

.. table:: Table 5  Model slack less flat slack, in ps
   :align: left

   ======  =====  =======  ====  ===============  ================  ================================
   Corner  Check  Ports    Arcs  Most optimistic  Most pessimistic  Most pessimistic arc
   ======  =====  =======  ====  ===============  ================  ================================
   SS      setup  inputs   208   -0.0             -2.0              s_axis_tuser[15] fall, clk
   SS      setup  outputs  234   +0.5             -0.1              ring_out_data[10] rise, ring_clk
   SS      hold   inputs   205   -0.1             -12.4             ring_rst_n rise, ring_clk
   SS      hold   outputs  234   +0.1             -0.4              scan_out[0] rise, clk
   FF      setup  inputs   208   +0.0             -2.3              ring_rst_n rise, ring_clk
   FF      setup  outputs  234   +0.4             +0.0              m_axis_tdata[15] fall, clk
   FF      hold   inputs   205   -0.0             -4.5              s_axis_tuser[10] rise, clk
   FF      hold   outputs  234   +0.0             -0.4              ring_out_data[11] fall, ring_clk
   ======  =====  =======  ====  ===============  ================  ================================

No arc of the 1,762 is optimistic by more than 0.5 ps. The largest pessimism is on input hold: ring_rst_n is 12.4 ps pessimistic at SS and s_axis_tuser[10] 4.5 ps at FF. On setup no input arc is more than 2.3 ps pessimistic, and outputs agree within 0.5 ps. In release 1.2 the input pessimism was traced to the capacitance that each model gives the SoC's driver, and the arcs of this build were not traced again.

7.3 Models of release 1.0
-------------------------

The models of release 1.0 were written by OpenSTA's write_timing_model and were optimistic by 12 to 34 ps on setup, 12 to 23 ps on input hold and up to 112 ps on output hold. Two causes were found in the paths. First, write_timing_model sets the constraints' derates aside while it measures, so its arcs carried neither the 5% nor the SRAMs' 10%. At SS, s_axis_tdata[0] had a rising setup value of -71.6 ps and a hold value of 115.1 ps in that model. Flat timing without the derates gives -71.6 and 115.1 ps, and with them -51.1 and 136.6 ps, which the new late model carries at its 5 ps point as -50.1 and 135.7 ps. Second, it writes one clock-to-output arc per output, with the latest arrival, which a timer also uses for hold. At s_axis_tready the latest path starts at the core reset synchronizer's second stage (clock at 276 ps), runs through its fanout buffer and the gate that holds s_axis_tready low in reset, and reaches the port at 611.1 ps falling at SS. The earliest starts at the s_axis_tready register itself (clock at 240 ps behind the buffer manager's clock gate) and reaches the port at 460.7 ps rising. The old arc, 572.8 ps without the derate, stood 112 ps above that earliest arrival.

8 Rebuilding
============

The views are rebuilt from a clean checkout with ``make signoff`` (synthesis to GDS, the views, the sign-off command and the project's own checks), or with ``make finish views`` for the views alone. The flow reads the ASAP7 platform of OpenROAD-flow-scripts from $FLOW_HOME and pins its thread count with THREADS (8 for the recorded runs), because the placer's results depend on it.

9 Estimates
===========

The SRAMs are the kit's fakeram macros. Their timing views are typical-only, so both corners take the same view with a 10% derate, and their power is taken as 3 mW for each 256x128 and 5 mW for each 256x256. SRAM setup and hold margins, the block's power (73.3 mW) and its static IR drop (7.8 mV, 1.12%, on the worse rail) rest on them and are estimates.
