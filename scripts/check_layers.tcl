# ======================================================================
# check_layers.tcl        Signal and supply routing layers
# ======================================================================

source [file join [file dirname [info script]] .. flow settings.tcl]

if {![info exists ::env(ODB)] || ![file exists $::env(ODB)]} {
    puts "FAIL input: set ODB to a routed database"
    exit 1
}
read_db $::env(ODB)
set block [ord::get_db_block]
set tech  [[ord::get_db] getTech]
set top   [[$tech findLayer [lindex $signal_layers end]] getRoutingLevel]

set passed 0
set failed 0
proc result {item problems {detail ""}} {
    global passed failed
    if {[llength $problems]} {
        incr failed
        puts "FAIL $item: [join [lrange $problems 0 9] {; }]"
    } else {
        incr passed
        puts "PASS $item $detail"
    }
}

# Highest routing level that a net's wire reaches, vias included
proc wire_top {wire} {
    set decoder [odb::dbWireDecoder]
    $decoder begin $wire
    set top 0
    while {[set code [$decoder next]] != $odb::dbWireDecoder_END_DECODE} {
        if {$code == $odb::dbWireDecoder_TECH_VIA} {
            set layer [[$decoder getTechVia] getTopLayer]
        } elseif {$code == $odb::dbWireDecoder_VIA} {
            set layer [[$decoder getVia] getTopLayer]
        } else {
            set layer [$decoder getLayer]
        }
        if {$layer ne "NULL" && [$layer getRoutingLevel] > $top} {
            set top [$layer getRoutingLevel]
        }
    }
    return $top
}

# ----------------------------------------------------------------------
# Signal wires
# ----------------------------------------------------------------------

set problems {}
set routed 0
set levels [dict create]
foreach net [$block getNets] {
    if {[$net getSigType] in {POWER GROUND}} continue
    set wire [$net getWire]
    if {$wire ne "NULL"} {
        incr routed
        set level [wire_top $wire]
        dict incr levels $level
        if {$level > $top} {
            lappend problems "[$net getName] reaches level $level"
        }
    }
    foreach swire [$net getSWires] {
        foreach box [$swire getWires] {
            if {![$box isVia]} {
                set layer [$box getTechLayer]
            } elseif {[$box getTechVia] ne "NULL"} {
                set layer [[$box getTechVia] getTopLayer]
            } else {
                set layer [[$box getBlockVia] getTopLayer]
            }
            if {[$layer getRoutingLevel] > $top} {
                lappend problems "[$net getName] special wire on [$layer getName]"
                break
            }
        }
    }
    foreach term [$net getBTerms] {
        foreach pin [$term getBPins] {
            foreach box [$pin getBoxes] {
                if {[[$box getTechLayer] getRoutingLevel] > $top} {
                    lappend problems "port [$term getName] on [[$box getTechLayer] getName]"
                }
            }
        }
    }
}
if {!$routed} {
    lappend problems "no routed signal net"
}
set used [lsort -integer [dict keys $levels]]
result signal_layers $problems "$routed routed nets, highest level [lindex $used end], limit $top"

# ----------------------------------------------------------------------
# Supply mesh
# ----------------------------------------------------------------------

set problems {}
foreach name {VDD VSS} {
    set net [$block findNet $name]
    if {$net eq "NULL"} {
        lappend problems "no $name net"
        continue
    }
    set layers [dict create]
    foreach swire [$net getSWires] {
        foreach box [$swire getWires] {
            if {![$box isVia]} {
                dict set layers [[$box getTechLayer] getName] 1
            }
        }
    }
    foreach layer $supply_layers {
        if {![dict exists $layers $layer]} {
            lappend problems "$name has no wires on $layer"
        }
    }
    foreach term [$net getBTerms] {
        foreach pin [$term getBPins] {
            foreach box [$pin getBoxes] {
                if {[[$box getTechLayer] getName] ni $supply_layers} {
                    lappend problems "$name pin on [[$box getTechLayer] getName]"
                }
            }
        }
    }
}
result supply_layers $problems "VDD and VSS meshes on $supply_layers"

puts "check_layers: $passed passed, $failed failed"
exit [expr {$failed > 0}]
