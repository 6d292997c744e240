..
   ======================================================================
   2026-12-20_placed.rst        Placed and repaired design at LANES = 2
   ======================================================================

Placed and repaired design at LANES = 2
=======================================

This run took the RTL of the evening of 2026-12-20 through ``make repair``, with the scan enable tree in place. It is the reference for the floorplan and for the first figures of the placed design. Timing is at the slow corner (SS, 0.63 V, 100 C) with 5% derate on cells and nets and 10% on the SRAMs, ideal clocks and placement parasitics. The SRAM views are typical-only, so the SRAM figures are estimates.

1. Size
-------

Synthesis gave 55,798 cells, 8 of them SRAMs, with 11,181 flops (11,173 scan flops after the swap and 8 reset synchronizer flops) and 4 clock gates. The standard cells took 8,712 um2 after the scan swap, and the SRAMs 15,401 um2. Sized for 53% this gave a core of 231.55 x 196.56 um (45,513 um2, aspect 1.18).

.. table:: Table 1  Figures by stage
   :align: left

   ==================  ========  ===============  ============  ===========  ==========  ==========
   Stage               Cells     Cell area (um2)  Utilization   Setup WNS    Setup TNS   Hold WNS
   ==================  ========  ===============  ============  ===========  ==========  ==========
   5_global_place      55,186    8,632.4          52.8%         +142.1 ps    0           -9.1 ps
   6_detail_place      55,269    8,646.3          52.8%         +139.7 ps    0           -9.1 ps
   7_repair            55,269    8,646.3          52.8%         +138.1 ps    0           -9.1 ps
   ==================  ========  ===============  ============  ===========  ==========  ==========

Cells and area leave out tap cells and SRAMs; utilization counts both SRAMs and cells. Hold is at the fast corner before any hold repair. Global placement left a routing overflow of 18.9 (GPL-0041). All cells are LVT or RVT; no SLVT cell was needed.

Before this run, ``check_supplies`` on the previous run's global placement database stopped with:

.. code-block:: text

   [ERROR FLW-0004] 5709 supply pins are unconnected, first place4837/VDD

The timing-driven placer keeps the buffers that its repair inserts, and these had no supply connection. The stage now runs ``global_connect`` after placement; the count is 0.

2. Paths
--------

Table 2 gives the worst path of each report group after repair. Register-to-register paths are in the group of their clock.

.. table:: Table 2  Worst setup path by group
   :align: left

   ============  =========  ====================================================  ====================================================
   Group         Slack      Start                                                 End
   ============  =========  ====================================================  ====================================================
   clk           +138.1 ps  g_lane[0].u_lane.g_forney[0].u_inverse.high_held[2]   g_lane[0].u_lane.derivative_inverse_e9[6]
   input         +152.2 ps  s_axis_tuser[13]                                      u_buffer_manager.s_axis_tready
   output        +250.6 ps  u_core_reset_sync.u_second_stage                      s_axis_tready
   sram_write    +352.8 ps  u_column_issue.flag_buffer_read_enable                u_buf1.u_macro
   sram_read     +564.6 ps  u_buf1.u_macro                                        u_buf1.read_data[174]
   path delay    +738.3 ps  u_ring_node.ack_result[2]                             u_ring_node.command_outcome[2]
   ============  =========  ====================================================  ====================================================

The stream inputs are not all registered at the port. s_axis_tuser and m_axis_tready still run through logic in oce_buffer_manager to ``s_axis_tready`` and ``m_axis_tdata``. An RTL of the same afternoon missed by 1.0 ps on m_axis_tready to ``u_buffer_manager.stream_slot[5]`` (ten gates after the 450 ps of input delay) and had +60.9 ps on s_axis_tvalid to ``u_buffer_manager.sectors_left[6]``; the current RTL keeps 152 ps.

3. Fanout
---------

``make check-fanout`` counts the loads of every register output through buffers and inverters. Two registers drive 59 loads against the limit of 32:

.. code-block:: text

      59  u_ring_node.snapshot_request$_SDFFE_PP0P_/QN
      59  u_ring_node.u_snapshot_ack_sync.data_out$_DFF_P_/QN
      32  u_column_issue.g_input\[0\].select_syndromes\[0\]$_DFF_P_/QN
   FAIL fanout: 2 of 11181 register outputs drive more than 32 loads, worst 59

Both feed the load enable of the 176-bit ``snapshot_data`` register in oce_ring_node (``!snapshot_request && !snapshot_ack_core``), which synthesis spreads over about 60 gates. Every other register drives 32 loads or fewer.

4. Crossings
------------

``signoff run --only crossings``, with the repaired database in place of the routed one, passed 5 of 5 items: both resets reach only their synchronizers, and the command and snapshot handshakes pass through oce_sync with their data qualified. The first attempt could not read the netlist, because the scan enable buffers had the names of the nets they drive:

.. code-block:: text

   ERROR: Cannot add cell `\scan_enable_branch_0' because a signal with the same name was already created

The buffers now end in ``_buffer``.

5. Not done
-----------

The clock tree, hold repair, routing and the shift mode's timing were not run. The scan chains are not stitched; SI hangs on the scan enable leaves.
