# ======================================================================
# 11_detail_route.tcl        Detailed route and antenna check
# ======================================================================

source [file join [file dirname [info script]] backend_common.tcl]

open_stage $build_dir/10_global_route.odb
set block [ord::get_db_block]

if {![grt::have_routes]} {
    utl::error FLW 110 "10_global_route.odb holds no global routes"
}

# ----------------------------------------------------------------------
# Detailed route
# ----------------------------------------------------------------------

file mkdir $build_dir/reports
route_details $build_dir/reports/11_route_drc.rpt

# ----------------------------------------------------------------------
# Antennas
# ----------------------------------------------------------------------

# The kit states no antenna rules, so a violation here would come from
# a changed technology file. Jumpers need no diode cell, which the kit
# lacks.
set round 0
while {[check_antennas -report_file $build_dir/reports/11_antennas.rpt] && $round < $antenna_iterations} {
    repair_antennas -jumper_only
    route_details $build_dir/reports/11_route_drc.rpt
    incr round
}

# ----------------------------------------------------------------------
# Result
# ----------------------------------------------------------------------

utl::info FLW 111 "router violations: [drt::detailed_route_num_drvs]"
if {![design_is_routed]} {
    utl::error FLW 112 "nets are left unrouted"
}

write_db $build_dir/11_detail_route.odb
