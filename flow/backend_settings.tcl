# ======================================================================
# backend_settings.tcl        Back-end settings by stage
# ======================================================================

# ----------------------------------------------------------------------
# Scan
# ----------------------------------------------------------------------

set scan_chains          8
set scan_lockup_master   DLLx1_ASAP7_75t_L
set scan_port_buffer     BUFx2_ASAP7_75t_L
set sync_first_stage     {*_sync.first_stage*}
set scan_chain_file      scan_chains.txt

# ----------------------------------------------------------------------
# Clock tree
# ----------------------------------------------------------------------

set cts_buffers          {BUFx12_ASAP7_75t_L BUFx12f_ASAP7_75t_L BUFx16f_ASAP7_75t_L}
set cts_root_buffer      BUFx16f_ASAP7_75t_L
set cts_wire_layer       M5
set cts_cluster_size     20
set sram_clock_pin       clk
set clock_port           clk
set max_channel_width    20.0
set channel_tolerance_ps 5.0
set max_channel_pads     6
set ring_clock_port      ring_clk
set ring_pad_buffer      BUFx4_ASAP7_75t_L
set ring_tolerance_ps    10.0
set max_ring_pads        16
set balance_tolerance_ps 12.0
# The SRAM clocks lead the registers' mean by this much, which takes
# hold delay off their 1,488 inputs and leaves them inside the spread
# of the registers' arrivals, so the skew does not grow.
set sram_clock_lead      15.0
set balance_passes       3
# Placement estimates stand within 3 ps of the extraction at nine hold
# endpoints in ten, and the ECO repairs the rest on the extraction.
set hold_margin          3
set port_hold_margin     40

# Limits that scripts/check_clock.tcl and check_vt.tcl hold the design to
set max_insertion_ps     350
set max_skew_ps          80
set port_window_ps       30
set stream_ports         {s_axis_* m_axis_*}
set max_slvt_pct         25

# ----------------------------------------------------------------------
# Routing
# ----------------------------------------------------------------------

set route_adjustment     0.25
set slew_margin          20
set repair_rounds        3
set route_iterations     64
set antenna_iterations   3

# ----------------------------------------------------------------------
# ECO
# ----------------------------------------------------------------------

# A reroute of every net has moved the worst setup slack by 37 ps, so
# the ECO repairs setup on the extraction up to 30 ps.
set eco_rounds           2
set eco_setup_margin     30
set eco_hold_margin      10
set eco_padding_sites    1

# ----------------------------------------------------------------------
# Finish
# ----------------------------------------------------------------------

set fill_cells           {DECAPx10 DECAPx6 DECAPx4 DECAPx2 DECAPx1 FILLER FILLERxp5}
set rcx_rules            $platform_dir/rcx_patterns.rules

# Ohms per cut, the platform's setRC.tcl values; the extraction rules
# carry none.
set via_resistance       {V1 17.2 V2 17.2 V3 17.2 V4 11.8 V5 11.8 V6 8.2 V7 8.2 V8 6.3 V9 6.3}
