# ======================================================================
# 7_repair.tcl        Setup repair at the slow corner
# ======================================================================

source [file join [file dirname [info script]] common.tcl]

open_stage $build_dir/6_detail_place.odb
read_constraints constraints/func.sdc
estimate_parasitics -placement

# Hold waits for the clock tree, so only setup is repaired here. Both
# corners are loaded and the slow one sets every setup slack.
repair_timing -setup -setup_margin $setup_margin -verbose
global_connect

detailed_placement
check_placement -verbose
check_macros
check_supplies

estimate_parasitics -placement
report_stage 7_repair
write_db $build_dir/7_repair.odb
