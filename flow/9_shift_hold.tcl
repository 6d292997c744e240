# ======================================================================
# 9_shift_hold.tcl        Hold repair in scan shift mode
# ======================================================================

source [file join [file dirname [info script]] common.tcl]
source [file join [file dirname [info script]] backend_settings.tcl]

# In shift mode one tester clock reaches both domains, the resets and
# scan ports carry input delays, and no crossing has a hold exception.
# Those hold checks exist in no functional path, so they are repaired
# in a session of their own after the functional repair.
open_stage $build_dir/9_cts_func.odb
set ::clock_tree_built 1
read_constraints constraints/shift.sdc

# With scan_en held at 1 by case analysis, OpenSTA leaves the scan
# inputs of the chain heads behind clock gates untimed, while sign-off
# times them (scan_in[2] missed by 32.7 ps at SS). The case analysis is
# lifted here, and scan_en, a constant in each mode, is not timed.
unset_case_analysis [get_ports scan_en]
set_false_path -from [get_ports scan_en]

set_wire_rc -clock -layer $cts_wire_layer
estimate_parasitics -placement

# After routing, the first run missed shift hold at scan_in[2] by 20 ps
# at SS. The port paths alone are repaired 40 ps early, by moving the
# minimum port delays in this session only, because a wide margin on
# every path put a buffer on most chain hops (10,307 of them).
set_input_delay  {*}$tester_arrival -min -$port_hold_margin [all_inputs -no_clocks]
set_output_delay {*}$tester_arrival -min $port_hold_margin [all_outputs]

repair_hold $hold_margin -verbose
global_connect

detailed_placement
check_placement -verbose
check_macros
check_supplies

estimate_parasitics -placement
report_stage 9_shift_hold
write_db $build_dir/9_cts.odb
