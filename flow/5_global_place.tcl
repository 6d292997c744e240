# ======================================================================
# 5_global_place.tcl        Timing-driven global placement
# ======================================================================

source [file join [file dirname [info script]] common.tcl]

open_stage $build_dir/4_power.odb
read_constraints constraints/func.sdc
check_constrained

# Port buffers
buffer_ports -inputs -outputs -buffer_cell BUFx2_ASAP7_75t_L

global_placement -density $place_density -timing_driven -routability_driven

# The timing-driven placer keeps the buffers that its repair inserted
global_connect
check_macros
check_supplies

estimate_parasitics -placement
report_stage 5_global_place
write_db $build_dir/5_global_place.odb
