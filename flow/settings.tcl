# ======================================================================
# settings.tcl        Physical flow settings by stage
# ======================================================================

set design_name  tunny_oce
set build_dir    [expr {[info exists ::env(FLOW_BUILD)] ? $::env(FLOW_BUILD) : "build/flow"}]
set threads      [expr {[info exists ::env(FLOW_THREADS)] ? $::env(FLOW_THREADS) : 8}]

# ----------------------------------------------------------------------
# Kit
# ----------------------------------------------------------------------

set platform_dir $::env(FLOW_HOME)/platforms/asap7
set lib_dir      $platform_dir/lib/NLDM
set lef_dir      $platform_dir/lef
set site_name    asap7sc7p5t
set vt_tags      {L R}
set sram_masters {fakeram_256x128 fakeram7_256x256}
set tap_master   TAPCELL_ASAP7_75t_L
set dont_use     {*x1p*_ASAP7* *xp*_ASAP7* DFFHQx4_* ICG*}

# The xp pattern keeps weak drives out of setup repair and also bars the
# kit's hold buffers, which give 2.4 times a BUFx2's delay per area.
# Hold repair frees them for itself alone.
set hold_buffers {HB1xp67_ASAP7_75t_* HB2xp67_ASAP7_75t_* HB3xp67_ASAP7_75t_* HB4xp67_ASAP7_75t_*}

# ----------------------------------------------------------------------
# Floorplan
# ----------------------------------------------------------------------

set target_utilization   0.53
set utilization_margin   0.01
set max_aspect           1.5

# Core frozen with the outline at RTL freeze, from 53% of that netlist's
# cells and SRAMs. A later netlist keeps it while its utilization stays
# within the margin, so that the LEF outline handed over does not move.
set core_width           231.984
set core_height          196.56
set core_margin          2.16
set north_band           12.0
set south_band_min       12.0
set bank_channel         12.0
set buffer_channel       14.0
set macro_halo           2.0
set sram_gap             2.16
set mouth_depth          8.0
set tap_distance         25.0

# Macro grid: rows (0.27 um), M4 tracks (0.048 um) and sites (0.054 um)
# meet every 2.16 um in y and 0.432 um in x.
set macro_step_x         0.432
set macro_step_y         2.16

# Instance prefix, column and orientation of each SRAM
set macro_plan {
    u_sb0  west_outer  north  MY
    u_sb1  west_outer  south  MY
    u_sb2  west_inner  north  MY
    u_sb3  west_inner  south  MY
    u_buf1 east_outer  north  R0
    u_buf2 east_outer  south  R0
    u_buf0 east_inner  north  R0
    u_fl   east_inner  south  R0
}

# ----------------------------------------------------------------------
# Pins
# ----------------------------------------------------------------------

set pin_layer            M5
set pin_size             {0.024 0.4}
set centre_gap           4.0
set north_pins_west      {s_axis_tdata s_axis_tuser s_axis_tlast s_axis_tvalid s_axis_tready}
set north_pins_centre    {clk rst_n}
set north_pins_east      {m_axis_tready m_axis_tvalid m_axis_tlast m_axis_tuser m_axis_tdata}
set south_pins           {scan_in ring_clk ring_rst_n ring_in_valid ring_in_data
                          ring_out_valid ring_out_data irq scan_en scan_out}

# ----------------------------------------------------------------------
# Power grid
# ----------------------------------------------------------------------

set supply_pin_layer     M9
set mesh_width           1.6
set mesh_pitch           21.6

# ----------------------------------------------------------------------
# Routing
# ----------------------------------------------------------------------

set signal_layers        {M2 M7}
set clock_layers         {M4 M7}
set supply_layers        {M8 M9}

# ----------------------------------------------------------------------
# Placement and repair
# ----------------------------------------------------------------------

set place_density        0.62
set setup_margin         0.0
set max_fanout           32
