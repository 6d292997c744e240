# ======================================================================
# 6_detail_place.tcl        Electrical repair and legal placement
# ======================================================================

source [file join [file dirname [info script]] common.tcl]

open_stage $build_dir/5_global_place.odb
read_constraints constraints/func.sdc
estimate_parasitics -placement

# ----------------------------------------------------------------------
# Slew, capacitance and wire length
# ----------------------------------------------------------------------

repair_design
global_connect

# ----------------------------------------------------------------------
# Legal placement
# ----------------------------------------------------------------------

detailed_placement
optimize_mirroring
check_placement -verbose
check_macros
check_supplies

estimate_parasitics -placement
report_stage 6_detail_place
write_db $build_dir/6_detail_place.odb
