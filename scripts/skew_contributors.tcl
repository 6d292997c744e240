# ======================================================================
# skew_contributors.tcl        Core clock arrival by branch of the tree
# ======================================================================

source [file join [file dirname [info script]] .. flow common.tcl]
source [file join [file dirname [info script]] .. flow backend_settings.tcl]

# ODB is a database with its clock tree and SPEF its extraction, else
# placement estimates are taken. Every sink of clk gets its slow arrival
# midway between early and late, as check_clock.tcl takes it, and the
# branch that feeds it.
open_stage $::env(ODB)
set ::clock_tree_built 1
read_constraints constraints/func.sdc
if {[info exists ::env(SPEF)]} {
    foreach corner {slow fast} {
        read_spef -corner $corner $::env(SPEF)
    }
} else {
    set_wire_rc -clock -layer $cts_wire_layer
    estimate_parasitics -placement
}
set block [ord::get_db_block]

proc latency {pin side} {
    set vertex [lindex [[sta::get_port_pin_error pin $pin] vertices] 0]
    set found ""
    set paths [$vertex path_iterator rise $side]
    while {[$paths has_next]} {
        set path [$paths next]
        if {![regexp {^\S+ slow \S+ clk \^ \(clock prop} [$path tag]]} continue
        set time [sta::time_sta_ui [$path arrival]]
        if {$found eq "" || ($side eq "max" ? $time > $found : $time < $found)} {
            set found $time
        }
    }
    $paths finish
    return $found
}

proc middle {pin} {
    return [expr {([latency $pin min] + [latency $pin max]) / 2.0}]
}

# Clock cells from a sink's clock input up to the port, nearest first
proc tree_path {iterm} {
    set cells {}
    set net [$iterm getNet]
    while {$net ne "NULL"} {
        set driver ""
        foreach candidate [$net getITerms] {
            if {[$candidate isOutputSignal]} {
                set driver $candidate
            }
        }
        if {$driver eq ""} break
        set inst [$driver getInst]
        lappend cells $inst
        set input [$inst findITerm A]
        if {$input eq "NULL"} {
            set input [$inst findITerm CLK]
        }
        if {$input eq "NULL"} break
        set net [$input getNet]
    }
    return $cells
}

# The branch is named by the nearest designed cell on the way up:
# a clock gate, an SRAM clock buffer, a channel tree or an ECO balance
# buffer, else the tool's free tree
proc branch_of {cells} {
    foreach inst $cells {
        set name [$inst getName]
        if {[string match ICG* [[$inst getMaster] getName]]} {
            return "gated $name"
        }
        if {[regexp {^sram_clock_buffer_\d+} $name]} {
            return "SRAM clock"
        }
        if {[regexp {^(channel_clock_\d+)} $name -> channel]} {
            return "channel $channel"
        }
    }
    return "free tree"
}

sta::worst_slack_cmd max
set sinks {}
foreach pin [all_registers -clock clk -clock_pins -edge_triggered] {
    set inst [sta::sta_to_db_inst [$pin instance]]
    if {[string match ICG* [[$inst getMaster] getName]]} continue
    set iterm [$inst findITerm [get_property $pin lib_pin_name]]
    lappend sinks [list $pin $iterm]
}
foreach inst [$block getInsts] {
    set name [$inst getName]/$sram_clock_pin
    if {[[$inst getMaster] getName] in $sram_masters && [lsearch -exact [lmap entry $sinks {get_full_name [lindex $entry 0]}] $name] < 0} {
        lappend sinks [list [get_pins $name] [$inst findITerm $sram_clock_pin]]
    }
}

set arrivals {}
set branches [dict create]
set sink_pins [dict create]
foreach entry $sinks {
    lassign $entry pin iterm
    dict set sink_pins [get_full_name $pin] $entry
    set time [middle $pin]
    set cells [tree_path $iterm]
    set branch [branch_of $cells]
    set leaf [expr {[llength $cells] ? [[lindex $cells 0] getName] : ""}]
    lappend arrivals [list $time [get_full_name $pin] $branch $leaf [llength $cells]]
    dict lappend branches $branch $time
}
set arrivals [lsort -real -index 0 $arrivals]

puts [format "%-28s %6s %8s %8s %8s" branch sinks earliest mean latest]
foreach branch [lsort [dict keys $branches]] {
    set times [dict get $branches $branch]
    set sum 0.0
    foreach time $times {
        set sum [expr {$sum + $time}]
    }
    puts [format "%-28s %6d %8.1f %8.1f %8.1f" $branch [llength $times] \
        [tcl::mathfunc::min {*}$times] [expr {$sum / [llength $times]}] [tcl::mathfunc::max {*}$times]]
}

puts ""
puts [format "skew %.1f ps, %s at %.1f ps to %s at %.1f ps" \
    [expr {[lindex $arrivals end 0] - [lindex $arrivals 0 0]}] \
    [lindex $arrivals 0 1] [lindex $arrivals 0 0] [lindex $arrivals end 1] [lindex $arrivals end 0]]
foreach {label range} {earliest {0 9} latest {end-9 end}} {
    puts "$label sinks:"
    foreach entry [lrange $arrivals {*}$range] {
        lassign $entry time name branch leaf depth
        puts [format "  %8.1f  %-50s %-22s leaf %s, %d levels" $time $name $branch $leaf $depth]
    }
}

# Levels of the earliest and the latest sink, from the port down
foreach index {0 end} {
    lassign [dict get $sink_pins [lindex $arrivals $index 1]] pin iterm
    puts "tree path to [get_full_name $pin]:"
    foreach inst [lreverse [tree_path $iterm]] {
        set output [get_pins -of_objects [get_cells [$inst getName]] -filter "direction == output"]
        puts [format "  %8.1f  %-40s %s" [middle $output] [$inst getName] [[$inst getMaster] getName]]
    }
    puts [format "  %8.1f  %s" [middle $pin] [get_full_name $pin]]
}
