# ======================================================================
# 12_eco.tcl        Timing ECO rounds on the routed database
# ======================================================================

source [file join [file dirname [info script]] backend_common.tcl]

# ----------------------------------------------------------------------
# Rounds
# ----------------------------------------------------------------------

# Each round repairs on freshly extracted parasitics in one session and
# routes in another, so that the router starts from the written database.
proc run_stage {script args} {
    global threads flow_dir
    foreach {name value} $args {
        set ::env($name) $value
    }
    set status [catch {exec openroad -exit -no_init -threads $threads [file join $flow_dir $script] >@ stdout 2>@ stderr} message options]
    if {$status} {
        set code [lindex [dict get $options -errorcode] 2]
        return [expr {$code eq "" ? 1 : $code}]
    }
    return 0
}

# A session that finds nothing to repair exits with status 3 and writes
# nothing, and the next one starts from its input
proc repair_session {mode input output spef round} {
    set status [run_stage eco_repair.tcl ECO_MODE $mode ECO_IN $input ECO_OUT $output ECO_SPEF $spef \
                    ECO_BALANCE [expr {$round == 1 && $mode eq "func"}] ECO_ROUND $round]
    if {$status ni {0 3}} {
        utl::error FLW 124 "$mode repair stopped"
    }
    return $status
}

# Shift mode is repaired after the functional mode, on the same
# extraction, because its hold checks at the scan ports and across the
# two clock domains exist in no functional path
set current $build_dir/11_detail_route.odb
for {set round 1} {$round <= $eco_rounds} {incr round} {
    set spef   $build_dir/12_eco_[expr {$round - 1}].spef
    set func   $build_dir/12_eco_func_$round.odb
    set edit   $build_dir/12_eco_edit_$round.odb
    set routed $build_dir/12_eco_routed_$round.odb

    set func_status [repair_session func $current $func $spef $round]
    if {$func_status == 3} {
        set func $current
    }
    set shift_status [repair_session shift $func $edit $spef $round]
    if {$shift_status == 3} {
        set edit $func
    }
    if {$func_status == 3 && $shift_status == 3} {
        utl::info FLW 123 "round $round: nothing to repair"
        set checked $current
        break
    }

    if {[run_stage eco_route.tcl ECO_IN $edit ECO_OUT $routed ECO_REPORT $build_dir/reports/12_route_drc_$round.rpt]} {
        utl::error FLW 125 "round $round: detailed route failed"
    }
    set current $routed
}

# A round that finds nothing to repair has checked the routed database
# already. When the rounds run out, the last route is checked here.
set clean 1
if {![info exists checked]} {
    set spef $build_dir/12_eco_final.spef
    foreach mode {func shift} {
        set status [run_stage eco_repair.tcl ECO_MODE $mode ECO_IN $current ECO_OUT "" ECO_SPEF $spef ECO_BALANCE 0 ECO_ROUND 0]
        if {$status ni {0 3}} {
            utl::error FLW 126 "the $mode check of the routed database stopped"
        }
        if {$status != 3} {
            set clean 0
        }
    }
}
file copy -force $current $build_dir/12_eco.odb
if {!$clean} {
    utl::warn FLW 127 "misses are left after $eco_rounds rounds"
}
