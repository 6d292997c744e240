# ======================================================================
# slew_classes.tcl        Slew and capacitance buffers by net class
# ======================================================================

source [file join [file dirname [info script]] .. flow common.tcl]
source [file join [file dirname [info script]] .. flow backend_settings.tcl]

read_db $::env(ODB)
set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]
set slew_pattern {^(place|wire|split|max_cap|max_length)\d+}
set repair_pattern {^(place|wire|split|max_cap|max_length|hold|rebuffer|clone|input|output)\d+}

proc is_buffer {inst} {
    return [regexp $::repair_pattern [$inst getName]]
}

# The original driver of a buffered net, found through repair buffers
proc source_of {net} {
    while {1} {
        set driver ""
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} {
                set driver $iterm
            }
        }
        if {$driver eq ""} {
            return [list port [lindex [lmap bterm [$net getBTerms] {$bterm getName}] 0]]
        }
        set inst [$driver getInst]
        if {![is_buffer $inst]} {
            return [list inst $driver]
        }
        set net [[$inst findITerm A] getNet]
    }
}

# Every pin that a net reaches through repair buffers
proc sinks_of {net} {
    set found {}
    set queue [list $net]
    while {[llength $queue]} {
        set queue [lassign $queue net]
        foreach iterm [$net getITerms] {
            if {![$iterm isInputSignal]} continue
            set inst [$iterm getInst]
            if {[is_buffer $inst]} {
                lappend queue [[$inst findITerm Y] getNet]
            } else {
                lappend found $iterm
            }
        }
        foreach bterm [$net getBTerms] {
            lappend found $bterm
        }
    }
    return $found
}

proc point {object} {
    if {[catch {$object getAvgXY} xy] || ![lindex $xy 0]} {
        set box [$object getBBox]
        return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
    }
    return [lrange $xy 1 2]
}

# One class for each tree of slew buffers, from its root net
set classes {}
set done {}
foreach inst [$block getInsts] {
    if {![regexp $slew_pattern [$inst getName]]} continue
    lassign [source_of [[$inst findITerm A] getNet]] kind driver
    if {$kind eq "port"} {
        set key port:$driver
    } else {
        set key [[$driver getInst] getName]/[[$driver getMTerm] getName]
    }
    if {[dict exists $done $key]} {
        dict incr classes [dict get $done $key]
        continue
    }
    set root [expr {$kind eq "port" ? [[$block findBTerm $driver] getNet] : [$driver getNet]}]
    set sinks [sinks_of $root]
    set sram 0
    set scan 0
    set xs {}
    set ys {}
    foreach sink $sinks {
        if {[catch {$sink getInst} sink_inst]} {
            lassign [point $sink] x y
        } else {
            if {[[$sink_inst getMaster] getName] in $sram_masters} {
                incr sram
            }
            if {[[$sink getMTerm] getName] in {SE SI}} {
                incr scan
            }
            lassign [point $sink] x y
        }
        lappend xs $x
        lappend ys $y
    }
    if {$kind eq "inst"} {
        if {[[[$driver getInst] getMaster] getName] in $sram_masters} {
            incr sram
        }
        lassign [point $driver] x y
        lappend xs $x
        lappend ys $y
    }
    set span [expr {([tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] + [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]) / double($dbu)}]
    if {$kind eq "port"} {
        set class port
    } elseif {$sram} {
        set class sram_bus
    } elseif {$scan == [llength $sinks]} {
        set class scan
    } elseif {[llength $sinks] > 16} {
        set class fanout
    } elseif {$span > 60.0} {
        set class long_feed
    } else {
        set class local
    }
    dict set done $key $class
    dict incr classes $class
}
puts "SLEW_CLASSES [file tail $::env(ODB)] $classes"
puts "SLEW_TREES [dict size $done]"
