# ======================================================================
# eco_hold_need.tcl        Extracted hold slack at FF by class and band
# ======================================================================

source [file join [file dirname [info script]] .. flow common.tcl]
source [file join [file dirname [info script]] .. flow backend_settings.tcl]

# ODB is a routed database and SPEF its extraction. Endpoints are
# counted by class and by band of hold slack at FF, so that the bands
# below the ECO's margin show what its repair has to move.
open_stage $::env(ODB)
set ::clock_tree_built 1
foreach corner {slow fast} {
    read_spef -corner $corner $::env(SPEF)
}
read_constraints constraints/func.sdc

proc endpoint_class {pin} {
    global sram_masters
    set inst [sta::sta_to_db_inst [$pin instance]]
    set master [[$inst getMaster] getName]
    if {$master in $sram_masters} {
        return sram_input
    }
    if {[string match *lockup* [$inst getName]]} {
        return lockup
    }
    if {[get_property $pin lib_pin_name] eq "SI"} {
        return scan_input
    }
    return register_data
}

# With DUMP set, every endpoint below 40 ps is also written with its
# slack and class, so that two extractions can be compared
set bands {0 3 5 10}
set counts [dict create]
set dump [expr {[info exists ::env(DUMP)] ? [open $::env(DUMP) w] : ""}]
foreach end [find_timing_paths -path_delay min -corner fast -group_path_count 100000 \
                 -endpoint_path_count 1 -slack_max 40] {
    set slack [sta::time_sta_ui [$end slack]]
    if {$dump ne ""} {
        puts $dump [format "%s %.2f %s" [get_full_name [$end pin]] $slack [endpoint_class [$end pin]]]
    }
    set band ""
    foreach limit $bands {
        if {$slack < $limit} {
            set band "below $limit"
            break
        }
    }
    if {$band ne ""} {
        dict incr counts [list [endpoint_class [$end pin]] $band]
    }
}
if {$dump ne ""} {
    close $dump
}

puts [format "%-14s %10s %10s %10s %10s" class "below 0" "0 to 3" "3 to 5" "5 to 10"]
foreach class {sram_input scan_input register_data lockup} {
    set row {}
    foreach limit $bands {
        set key [list $class "below $limit"]
        lappend row [expr {[dict exists $counts $key] ? [dict get $counts $key] : 0}]
    }
    puts [format "%-14s %10d %10d %10d %10d" $class {*}$row]
}
puts [format "worst %.1f ps" [sta::worst_slack -min -corner fast]]
