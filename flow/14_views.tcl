# ======================================================================
# 14_views.tcl        Abstract, constraints and clock arrival for integration
# ======================================================================

source [file join [file dirname [info script]] common.tcl]

set corner $::env(VIEW_CORNER)
set mode   $::env(VIEW_MODE)
set views  $build_dir/views
file mkdir $views

# One corner a session
suppress_message STA 1111
suppress_message STA 1140
suppress_message STA 1212
define_corners $corner
foreach file [library_files $corner] {
    read_liberty -corner $corner $file
}
read_db $build_dir/final.odb
set_parasitic_estimates

# The constraints are read as sign-off reads them, driver included, so
# that the written constraints and the clock arrival below are the ones
# that the port budgets count from.
set ::clock_tree_built 1
read_constraints constraints/$mode.sdc
read_spef $build_dir/final.spef
write_sdc -no_timestamp $views/${design_name}_${mode}_$corner.sdc

# Mean arrival at the registers and the register that the budgets
# reference, for each clock of the mode
source /opt/signoff/sdc.tcl
set report [open $views/${design_name}_${mode}_$corner.latency w]
foreach clock [lsort [lmap clock [all_clocks] {get_name $clock}]] {
    set mean [mean_clock_arrival $clock]
    set pin [lindex [at_mean_arrival $clock] 3]
    set arrival [sta::time_sta_ui [dict get [::clock_arrival::at_vertex [lindex [$pin vertices] 0] rise 1] $clock $corner]]
    set line [format "%s mean %.1f ps, reference %s at %.1f ps" $clock $mean [get_full_name $pin] $arrival]
    utl::info FLW 140 "$mode $corner: $line"
    puts $report $line
}
close $report

if {$mode eq "func" && $corner eq "slow"} {
    write_abstract_lef -bloat_occupied_layers $views/$design_name.lef
}
