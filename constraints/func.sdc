# ======================================================================
# func.sdc        Functional mode constraints for tunny_oce
# ======================================================================

# ----------------------------------------------------------------------
# Clocks
# ----------------------------------------------------------------------

create_clock -name clk      -period 1000  [get_ports clk]
create_clock -name ring_clk -period 10000 [get_ports ring_clk]

set_clock_uncertainty -setup 30 [all_clocks]
set_clock_uncertainty -hold  8  [all_clocks]

# ----------------------------------------------------------------------
# Mode
# ----------------------------------------------------------------------

# Scan shift is off in functional mode
set_case_analysis 0 [get_ports scan_en]

# ----------------------------------------------------------------------
# Drive, load and derates
# ----------------------------------------------------------------------

# The integration timing views are written without the driving cell,
# which would otherwise be counted into every input arc of the model.
if {![info exists ::timing_view]} {
    set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin Y [all_inputs]
}
set_load 5 [all_outputs]

set_timing_derate -early 0.95 -cell_delay -net_delay
set_timing_derate -late  1.05 -cell_delay -net_delay

# The fakeram views are typical-only, so they carry twice the derate
set_timing_derate -early 0.90 -cell_delay [get_lib_cells {*/fakeram_256x128 */fakeram7_256x256}]
set_timing_derate -late  1.10 -cell_delay [get_lib_cells {*/fakeram_256x128 */fakeram7_256x256}]

# ----------------------------------------------------------------------
# clk: streams
# ----------------------------------------------------------------------

source /opt/signoff/sdc.tcl
set core_arrival [at_mean_arrival clk]

set stream_inputs  [get_ports {s_axis_tvalid s_axis_tdata[*] s_axis_tuser[*] s_axis_tlast m_axis_tready}]
set stream_outputs [get_ports {s_axis_tready m_axis_tvalid m_axis_tdata[*] m_axis_tuser[*] m_axis_tlast}]

set_input_delay  {*}$core_arrival -max 450 $stream_inputs
set_input_delay  {*}$core_arrival -min 0   $stream_inputs
set_output_delay {*}$core_arrival -max 400 $stream_outputs
set_output_delay {*}$core_arrival -min 0   $stream_outputs

# ----------------------------------------------------------------------
# clk: scan ports
# ----------------------------------------------------------------------

# The SoC's test controller holds scan_in at 0 while scan_en is low, so
# the chain heads take no data from the ports in functional mode.
set scan_inputs  [get_ports {scan_in[*]}]
set_case_analysis 0 $scan_inputs

# scan_out follows the last flop of each chain in functional mode. It is
# not sampled there, but keeps the stream outputs' budget so that the
# chain tails stay near the mean arrival like any port register.
set scan_outputs [get_ports {scan_out[*]}]
set_input_delay  {*}$core_arrival -max 450 $scan_inputs
set_input_delay  {*}$core_arrival -min 0   $scan_inputs
set_output_delay {*}$core_arrival -max 400 $scan_outputs
set_output_delay {*}$core_arrival -min 0   $scan_outputs

# ----------------------------------------------------------------------
# ring_clk: register ring and interrupt
# ----------------------------------------------------------------------

set ring_arrival [at_mean_arrival ring_clk]

set ring_inputs  [get_ports {ring_rst_n ring_in_valid ring_in_data[*]}]
set ring_outputs [get_ports {ring_out_valid ring_out_data[*] irq}]

set_input_delay  {*}$ring_arrival -max 4500 $ring_inputs
set_input_delay  {*}$ring_arrival -min 0    $ring_inputs
set_output_delay {*}$ring_arrival -max 4500 $ring_outputs
set_output_delay {*}$ring_arrival -min 0    $ring_outputs

# ----------------------------------------------------------------------
# Resets
# ----------------------------------------------------------------------

# rst_n is asserted asynchronously and released through one reset
# synchronizer in each domain, so it has no clock. Its paths to their
# preset and clear pins are bounded by one core period instead.
set_max_delay 1000 -ignore_clock_latency -from [get_ports rst_n]
set_false_path -hold -from [get_ports rst_n]

# ring_rst_n is timed against ring_clk, and its synchronizer in the core
# domain is a crossing. The bound on that synchronizer's preset and clear
# pins is the port's 4500 ps of input delay plus one core period on the
# die, and there is no hold check.
set ring_reset_core [get_pins {u_ring_reset_core_sync.*/SETN u_ring_reset_core_sync.*/RESETN}]
set_max_delay 5500 -ignore_clock_latency -from [get_ports ring_rst_n] -to $ring_reset_core
set_false_path -hold -from [get_ports ring_rst_n] -to $ring_reset_core

# ----------------------------------------------------------------------
# Ring node crossings
# ----------------------------------------------------------------------

# The clocks are asynchronous. A crossing ends either on an oce_sync
# first stage or on handshake data, which is held stable from before its
# request rises until the acknowledge returns.
set ring_to_core [get_pins {u_ring_node.u_command_request_sync.first_stage*/D
                            u_ring_node.u_snapshot_ack_sync.first_stage*/D
                            u_ring_node.u_core_reset_clocked_sync.first_stage*/D
                            u_ring_node.command_code[*]*/D
                            u_ring_node.command_count[*]*/D}]
set core_to_ring [get_pins {u_ring_node.u_command_ack_sync.first_stage*/D
                            u_ring_node.u_snapshot_request_sync.first_stage*/D
                            u_ring_node.command_outcome[*]*/D
                            u_ring_node.mirror[*]*/D}]

# Command request, snapshot acknowledge and command data into the core
# are bounded by one core period, which keeps the data ahead of its
# synchronized request, and have no hold check.
set_max_delay 1000 -ignore_clock_latency -from [get_clocks ring_clk] -to $ring_to_core
set_false_path -hold -from [get_clocks ring_clk] -to $ring_to_core

# Command acknowledge, snapshot request, outcome and status mirror into
# the ring node are bounded in the same way, without a hold check.
set_max_delay 1000 -ignore_clock_latency -from [get_clocks clk] -to $core_to_ring
set_false_path -hold -from [get_clocks clk] -to $core_to_ring
