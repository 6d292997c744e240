..
   ======================================================================
   2026-12-20_placed.rst        Placed and repaired design at LANES = 2
   ======================================================================

Placed and repaired design at LANES = 2
=======================================

This run took the RTL of the afternoon of 2026-12-20 through ``make repair``, with the scan enable tree in place. It is the reference for the floorplan and the first figures of the placed design. Timing is at the slow corner (SS, 0.63 V, 100 C) with 5% derate on cells and nets and 10% on the SRAMs, ideal clocks and placement parasitics. The SRAM views are typical-only, so the SRAM figures are estimates.

1. Size
-------

Synthesis gave 55,599 cells, 8 of them SRAMs, with 11,168 flops (11,160 scan flops after the swap and 8 reset synchronizer flops) and 4 clock gates. The standard cells took 8,690 um2 after the scan swap, and the SRAMs 15,401 um2. Sized for 53% this gave a core of 231.55 x 196.56 um (45,513 um2, aspect 1.18).

.. table:: Table 1  Figures by stage
   :align: left

   ==================  ========  ===============  ============  ===========  ==========  ==========
   Stage               Cells     Cell area (um2)  Utilization   Setup WNS    Setup TNS   Hold WNS
   ==================  ========  ===============  ============  ===========  ==========  ==========
   5_global_place      55,039    8,612.5          52.8%         +27.2 ps     0           -8.4 ps
   6_detail_place      55,098    8,622.0          52.8%         +61.3 ps     0           -8.2 ps
   7_repair            55,098    8,622.0          52.8%         +60.9 ps     0           -8.2 ps
   ==================  ========  ===============  ============  ===========  ==========  ==========

Cells and area leave out tap cells and SRAMs; utilization counts both SRAMs and cells. Hold is at the fast corner before any hold repair. Global placement left a routing overflow of 25.7 on 437 tiles (0.30%). All cells are LVT or RVT; no SLVT cell was needed.

2. Paths
--------

Table 2 gives the worst path of each report group after repair. Register-to-register paths are in the group of their clock.

.. table:: Table 2  Worst setup path by group
   :align: left

   ============  ========  ==============================================  ==============================================
   Group         Slack     Start                                           End
   ============  ========  ==============================================  ==============================================
   input         +60.9 ps  s_axis_tvalid                                   u_buffer_manager.sectors_left[6]
   clk           +105.0 ps u_buffer_manager.select_slot[34]                u_buffer_manager.beat_delta[35]
   output        +248.4 ps u_core_reset_sync.u_second_stage                s_axis_tready
   sram_write    +355.3 ps u_column_issue.bank_read_enable[0]              u_sb0.u_macro/ce_in
   sram_read     +557.0 ps u_buf1.u_macro                                  u_buf1.read_data[142]
   path delay    +747.8 ps u_ring_node.ack_result[0]                       u_ring_node.command_outcome[0]
   ============  ========  ==============================================  ==============================================

The stream inputs are not registered at the port. After their 450 ps of input delay, s_axis_tvalid runs through seven gates (the sector down-counter's carry) to ``u_buffer_manager.sectors_left[*]``, and m_axis_tready and s_axis_tuser reach ``stream_slot``, ``stream_index`` and ``s_axis_tready`` inside oce_buffer_manager in the same way. An earlier RTL of the same day missed by 1.0 ps on m_axis_tready to ``u_buffer_manager.stream_slot[5]`` (ten gates). These paths leave little room for the clock tree's skew at the port registers.

3. Fanout
---------

``make check-fanout`` counts the loads of every register output through buffers and inverters. Two registers drive 60 loads against the limit of 32:

.. code-block:: text

      60  u_ring_node.snapshot_request$_SDFFE_PP0P_/QN
      60  u_ring_node.u_snapshot_ack_sync.data_out$_DFF_P_/QN
      32  u_column_issue.g_input\[0\].select_syndromes\[0\]$_DFF_P_/QN
   FAIL fanout: 2 of 11168 register outputs drive more than 32 loads, worst 60

Both are the load enable of the 176-bit ``snapshot_data`` register in oce_ring_node (``!snapshot_request && !snapshot_ack_core``), which synthesis spreads over about 60 gates. Every other register drives 32 loads or fewer.

4. Not done
-----------

The clock tree, hold repair, routing and the shift mode's timing were not run. The scan chains are not stitched; SI hangs on the scan enable leaves.
