..
   ======================================================================
   2026-12-22_timing_models.rst        Timing models measured on flat timing
   ======================================================================

====================================
Run 2026-12-22_timing_models
====================================

1 Purpose
=========

The timing models of release 1.0 were optimistic against flat timing, by 12 to 34 ps on setup, 12 to 23 ps on input hold and up to 112 ps on output hold, and the read-back compared nine ports only. The clock arrival of the integration notes (261.3 ps at SS) differed from the one of scripts/check_clock.tcl (286.7 ps). This run found the causes on the final design of run 2026-12-21_one_commit_signoff, wrote new models with flow/14_timing_model.tcl, and compared every port arc. The layout was not touched.

2 Causes
========

write_timing_model sets the derates of the constraints aside while it measures, so the old arcs carried neither the 5% on cells and nets nor the SRAMs' 10%. Flat timing of s_axis_tdata[0] at SS, rising, with the derates removed gives the old model's values to the tenth of a ps:

.. code-block:: text

   DERATED s_axis_tdata[0] setup -51.05 hold 136.59
   UNDERATED s_axis_tdata[0] setup -71.62 hold 115.09
   old model: setup_rising rise_constraint -71.61763, hold_rising rise_constraint 115.09019

It also writes one clock-to-output arc per output, with the latest arrival, which a timer also uses for hold. At s_axis_tready the latest path starts at the core reset synchronizer and the earliest at the s_axis_tready register:

.. code-block:: text

   DERATED s_axis_tready {rise/max 601.43} {rise/min 460.67} {fall/max 611.07} {fall/min 477.58}
   UNDERATED s_axis_tready {rise/max 572.79} {rise/min 484.92} {fall/max 581.97} {fall/min 502.72}
     239.99 ^ u_buffer_manager.s_axis_tready$_SDFFE_PN0P_/CLK (SDFHx1_ASAP7_75t_L)
     343.28 ^ u_buffer_manager.s_axis_tready$_SDFFE_PN0P_/QN (SDFHx1_ASAP7_75t_L)
     ...
     460.67 ^ s_axis_tready (out)

The old arc of 572.8 ps (underated, latest) stood 112 ps above the earliest derated arrival of 460.7 ps.

The two clock figures differ by the driver of the clock port. The constraints, sign-off and check_clock put a BUFx4_ASAP7_75t_L on every input, the clock ports included, and the old views stage left it out so that write_timing_model would not count it into every arc. Measured in one session on the same design, the mean arrival of clk at the registers is 261.3 ps without the driver and 286.7 ps with it (296.2 and 300.9 ps for ring_clk). check_clock also took its mean over edge-triggered flops only, and the constraints over every register and latch. The two lockup latches did not change the figure at 0.1 ps.

3 Fix
=====

flow/14_timing_model.tcl measures the models on the flat netlist and SPEF, with the constraints' derates, case analysis and exceptions, budgets counted from the clock ports and no uncertainty. Checks are tables over the clock and data edges, clock-to-output delays and slews over the clock edge and the load, each load with the SPEF read again: a load set after the parasitics were read was timed 5 ps short at 40 fF. Each corner has a late model for setup and an early one for hold. A second timing group with the early delays and min_delay_flag in one library was tried first, and OpenSTA timed hold on the late arc, 142.7 ps optimistic at s_axis_tready. The early model also gives each input its pins' capacitance alone: with the net's whole capacitance, input hold was up to 3.8 ps optimistic at SS (s_axis_tvalid), because the lumped load slowed the SoC's driver.

The views stage now reads the constraints with the driver, as sign-off does, and writes the mean and the reference register of each clock to a .latency file. check_clock takes its port-register mean from the same procedure and names each corner's reference register.

4 Results
=========

The read-back (scripts/read_views.sh) on the new models:

.. code-block:: text

   corner check  ports    arcs  most optimistic                        most pessimistic
   fast   hold   inputs    205     +0.2 ring_in_data[10] fall ring_clk    -5.3 s_axis_tuser[8] rise clk
   fast   hold   outputs   234     +0.0 m_axis_tdata[37] fall clk         -0.4 ring_out_data[4] fall ring_clk
   fast   setup  inputs    208     +0.1 s_axis_tdata[2] rise clk          -4.1 rst_n rise ring_clk
   fast   setup  outputs   234     +0.4 ring_out_data[4] fall ring_clk    +0.0 m_axis_tdata[0] fall clk
   slow   hold   inputs    205     -0.2 s_axis_tdata[14] fall clk        -13.5 s_axis_tuser[8] rise clk
   slow   hold   outputs   234     +0.1 ring_out_data[2] fall ring_clk    -0.2 scan_out[0] rise clk
   slow   setup  inputs    208     +0.2 ring_in_data[11] rise ring_clk    -7.5 rst_n rise clk
   slow   setup  outputs   234     +0.3 s_axis_tready fall clk            -0.1 ring_out_data[7] fall ring_clk
   1762 arcs compared, 0 beyond 2 ps or in one view only
   PASS views read back

The same read-back on a copy of the views whose late SS model had both clock arcs of m_axis_tdata[0] 10 ps short (scripts/damage_model.py, the steps of ``make views-fault``) failed at that arc alone:

.. code-block:: text

   FAIL m_axis_tdata[0] setup fall clk at slow: model 91.0 ps, flat 81.0 ps, optimistic by 10.0 ps
   FAIL m_axis_tdata[0] setup rise clk at slow: model 95.9 ps, flat 85.9 ps, optimistic by 10.0 ps
   1762 arcs compared, 2 beyond 2 ps or in one view only
   FAIL views read back

check_clock on the same design:

.. code-block:: text

   PASS port_registers 213 registers, slow mean 286.7 ps, worst +27.7 ps, reference u_buf1.read_data[12]$_DFFE_PP_/CLK; fast mean 177.5 ps, worst +21.6 ps, reference g_lane[0].u_lane.out_symbols[46]$_DFF_P_/CLK

Table 1 sets the two models side by side.

.. table:: Table 1  Models against flat timing, largest optimism in ps
   :align: left

   ===========  ========  ==========  ===========  ============  ===========
   Models       Arcs      Setup, SS   Hold, SS     Setup, FF     Hold, FF
   ===========  ========  ==========  ===========  ============  ===========
   release 1.0  9 ports   +34         +112         +18           +61
   this run     1,762     +0.3        +0.1         +0.4          +0.2
   ===========  ========  ==========  ===========  ============  ===========

5 Not checked
=============

The models are measured in func mode only, as before. The comparison uses a BUFx4_ASAP7_75t_L on the data inputs and a 20 ps clock edge; other drivers and edges were not compared, and the tables end at 80 ps of edge and 92.16 fF of load. The run was made on the final design of release 1.0 in a build of its own, and run 2026-12-22_release_1_0_1 repeats it inside ``make signoff``.
