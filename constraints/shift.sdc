# ======================================================================
# shift.sdc        Scan shift mode constraints for tunny_oce
# ======================================================================

# ----------------------------------------------------------------------
# Clock
# ----------------------------------------------------------------------

# The tester drives both clock ports with one clock in shift mode, so
# the core and ring domains are timed as one.
create_clock -name tester_clock -period 10000 [get_ports {clk ring_clk}]

set_clock_uncertainty -setup 30 [all_clocks]
set_clock_uncertainty -hold  8  [all_clocks]

# ----------------------------------------------------------------------
# Mode
# ----------------------------------------------------------------------

# Scan shift is on
set_case_analysis 1 [get_ports scan_en]

# ----------------------------------------------------------------------
# Drive, load and derates
# ----------------------------------------------------------------------

set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin Y [all_inputs]
set_load 5 [all_outputs]

set_timing_derate -early 0.95 -cell_delay -net_delay
set_timing_derate -late  1.05 -cell_delay -net_delay

# The fakeram views are typical-only, so they carry twice the derate
set_timing_derate -early 0.90 -cell_delay [get_lib_cells {*/fakeram_256x128 */fakeram7_256x256}]
set_timing_derate -late  1.10 -cell_delay [get_lib_cells {*/fakeram_256x128 */fakeram7_256x256}]

# ----------------------------------------------------------------------
# tester_clock: every port
# ----------------------------------------------------------------------

source /opt/signoff/sdc.tcl
set tester_arrival [at_mean_arrival tester_clock]

set_input_delay  {*}$tester_arrival -max 4000 [all_inputs -no_clocks]
set_input_delay  {*}$tester_arrival -min 0    [all_inputs -no_clocks]
set_output_delay {*}$tester_arrival -max 4000 [all_outputs]
set_output_delay {*}$tester_arrival -min 0    [all_outputs]
