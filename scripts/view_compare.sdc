# ======================================================================
# view_compare.sdc        Port budgets for comparing the model with flat timing
# ======================================================================

# Budgets count from the clock edge at the block's clock ports, which
# the timing model and the flat netlist both see the same way. The
# figures are those of the functional constraints.

# ----------------------------------------------------------------------
# Clocks
# ----------------------------------------------------------------------

create_clock -name clk      -period 1000  [get_ports clk]
create_clock -name ring_clk -period 10000 [get_ports ring_clk]

set_clock_uncertainty -setup 30 [all_clocks]
set_clock_uncertainty -hold  8  [all_clocks]

# ----------------------------------------------------------------------
# clk: streams and scan outputs
# ----------------------------------------------------------------------

set stream_inputs  [get_ports {s_axis_tvalid s_axis_tdata[*] s_axis_tuser[*] s_axis_tlast m_axis_tready}]
set stream_outputs [get_ports {s_axis_tready m_axis_tvalid m_axis_tdata[*] m_axis_tuser[*] m_axis_tlast scan_out[*]}]

set_input_delay  -clock clk -max 450 $stream_inputs
set_input_delay  -clock clk -min 0   $stream_inputs
set_output_delay -clock clk -max 400 $stream_outputs
set_output_delay -clock clk -min 0   $stream_outputs

# ----------------------------------------------------------------------
# ring_clk: register ring and interrupt
# ----------------------------------------------------------------------

set ring_inputs  [get_ports {ring_rst_n ring_in_valid ring_in_data[*]}]
set ring_outputs [get_ports {ring_out_valid ring_out_data[*] irq}]

set_input_delay  -clock ring_clk -max 4500 $ring_inputs
set_input_delay  -clock ring_clk -min 0    $ring_inputs
set_output_delay -clock ring_clk -max 4500 $ring_outputs
set_output_delay -clock ring_clk -min 0    $ring_outputs

# ----------------------------------------------------------------------
# Resets
# ----------------------------------------------------------------------

# rst_n is bounded by one core period from the port to its synchronizers,
# with no hold check, as in the functional constraints.
set_max_delay 1000 -ignore_clock_latency -from [get_ports rst_n]
set_false_path -hold -from [get_ports rst_n]

# ring_rst_n reaches the core only at its synchronizer there, so its
# bound to clk endpoints is that synchronizer's.
set_max_delay 5500 -ignore_clock_latency -from [get_ports ring_rst_n] -to [get_clocks clk]
set_false_path -hold -from [get_ports ring_rst_n] -to [get_clocks clk]

set_load 5 [all_outputs]
