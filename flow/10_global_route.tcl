# ======================================================================
# 10_global_route.tcl        Global route and repair on its parasitics
# ======================================================================

source [file join [file dirname [info script]] common.tcl]
source [file join [file dirname [info script]] backend_settings.tcl]

open_stage $build_dir/9_cts.odb
set ::clock_tree_built 1
read_constraints constraints/func.sdc
set block [ord::get_db_block]

# ----------------------------------------------------------------------
# Global route
# ----------------------------------------------------------------------

# Signals keep to M2 to M7, so M8 and M9 carry the supply mesh alone
set_routing_layers -signal [join $signal_layers -] -clock [join $clock_layers -]
set_global_routing_layer_adjustment [join $signal_layers -] $route_adjustment

file mkdir $build_dir/reports
pin_access
global_route -congestion_report_file $build_dir/reports/10_congestion.rpt -verbose

# ----------------------------------------------------------------------
# Repair on global-route parasitics
# ----------------------------------------------------------------------

# Extracted slews came out above the global-route estimates on the long
# channel nets, so slew and capacitance keep a margin here.
#
# scan_en is constant under the case analysis of both modes, which
# hides its tree from repair_design, but sign-off still judges its slew.
# The case analysis is lifted for the repair.
#
# repair_design estimates the nets it splits by their Steiner trees.
# Nets that cross the inner column of the east stack are then routed
# around or over the macros at two to three times that length, and 24
# of them reached 345 to 445 ps after routing. The repair is repeated
# on each new global route until none is left.
proc design_misses {} {
    unset_case_analysis [get_ports scan_en]
    set count [expr {[sta::max_slew_violation_count] + [sta::max_capacitance_violation_count]}]
    set_case_analysis 0 [get_ports scan_en]
    return $count
}

estimate_parasitics -global_routing
set round 0
while {[design_misses] && $round < $repair_rounds} {
    incr round
    utl::info FLW 100 "repair_design round $round: [design_misses] slew and capacitance violations"
    unset_case_analysis [get_ports scan_en]
    repair_design -slew_margin $slew_margin -cap_margin $slew_margin
    set_case_analysis 0 [get_ports scan_en]
    global_route -start_incremental
    detailed_placement
    global_route -end_incremental -congestion_report_file $build_dir/reports/10_congestion_repair_design.rpt
    estimate_parasitics -global_routing
}

estimate_parasitics -global_routing
repair_timing -setup -setup_margin $setup_margin
repair_hold $hold_margin
global_route -start_incremental
detailed_placement
global_route -end_incremental -congestion_report_file $build_dir/reports/10_congestion_repair_timing.rpt

global_connect
check_placement -verbose
check_supplies

estimate_parasitics -global_routing
utl::info FLW 101 "[design_misses] slew and capacitance violations on the global route"
report_stage 10_global_route
write_db $build_dir/10_global_route.odb
