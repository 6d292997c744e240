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
estimate_parasitics -global_routing
# scan_en is constant under the case analysis of both modes, which
# hides its tree from repair_design, but sign-off still judges its slew.
# The case analysis is lifted for the repair.
unset_case_analysis [get_ports scan_en]
repair_design -slew_margin $slew_margin -cap_margin $slew_margin
set_case_analysis 0 [get_ports scan_en]
global_route -start_incremental
detailed_placement
global_route -end_incremental -congestion_report_file $build_dir/reports/10_congestion_repair_design.rpt

estimate_parasitics -global_routing
repair_timing -setup -setup_margin $setup_margin
repair_timing -hold -hold_margin $hold_margin
global_route -start_incremental
detailed_placement
global_route -end_incremental -congestion_report_file $build_dir/reports/10_congestion_repair_timing.rpt

global_connect
check_placement -verbose
check_supplies

estimate_parasitics -global_routing
report_stage 10_global_route
write_db $build_dir/10_global_route.odb
