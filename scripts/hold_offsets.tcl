# ======================================================================
# hold_offsets.tcl        Estimated against extracted hold slack by class
# ======================================================================

source [file join [file dirname [info script]] .. flow common.tcl]
source [file join [file dirname [info script]] .. flow backend_settings.tcl]

# ODB is a routed database and SPEF its extraction. Hold slack at FF is
# taken on placement estimates (as the clock stage repairs), on global
# route estimates where the database has guides, and on the extraction.
open_stage $::env(ODB)
set ::clock_tree_built 1
read_constraints constraints/func.sdc
set corner fast
set window 40.0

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
    if {[string match SDF* $master] || [string match DFF* $master]} {
        return register_data
    }
    return other
}

proc hold_slacks {} {
    global corner
    set found {}
    foreach end [find_timing_paths -path_delay min -corner $corner -group_path_count 100000 \
                     -endpoint_path_count 1 -slack_max 100] {
        dict set found [get_full_name [$end pin]] [list [sta::time_sta_ui [$end slack]] [$end pin]]
    }
    return $found
}

set_wire_rc -clock -layer $cts_wire_layer
estimate_parasitics -placement
set placed [hold_slacks]

foreach name {slow fast} {
    read_spef -corner $name $::env(SPEF)
}
set extracted [hold_slacks]

# Offset is extracted slack less estimated slack, per endpoint below the
# window at either side
set offsets {}
dict for {name entry} $placed {
    lassign $entry estimate pin
    if {![dict exists $extracted $name]} continue
    set actual [lindex [dict get $extracted $name] 0]
    if {$estimate > $window && $actual > $window} continue
    dict lappend offsets [endpoint_class $pin] [expr {$actual - $estimate}]
}
proc percentile {values fraction} {
    set sorted [lsort -real $values]
    return [lindex $sorted [expr {int($fraction * ([llength $sorted] - 1))}]]
}
puts [format "%-14s %6s %8s %8s %8s %8s %8s" class count min p10 median p90 max]
dict for {class values} $offsets {
    puts [format "%-14s %6d %+8.1f %+8.1f %+8.1f %+8.1f %+8.1f" $class [llength $values] \
        [percentile $values 0.0] [percentile $values 0.1] [percentile $values 0.5] \
        [percentile $values 0.9] [percentile $values 1.0]]
}
