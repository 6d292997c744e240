# ======================================================================
# check_floorplan.tcl        Floorplan and scan targets on a database
# ======================================================================

source [file join [file dirname [info script]] .. flow common.tcl]

if {![info exists ::env(ODB)] || ![file exists $::env(ODB)]} {
    puts "FAIL input: set ODB to a placed database"
    exit 1
}
read_db $::env(ODB)
set block [ord::get_db_block]
set tech  [[ord::get_db] getTech]
set dbu   [$block getDbUnitsPerMicron]
set core  [$block getCoreArea]
set die   [$block getDieArea]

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

proc microns {value} {
    global dbu
    return [expr {$value / double($dbu)}]
}

# ----------------------------------------------------------------------
# Utilization and aspect
# ----------------------------------------------------------------------

# Tap cells are left out: they come after the core is sized
set cell_area 0.0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master getName] eq $tap_master} continue
    set cell_area [expr {$cell_area + [microns [$master getWidth]] * [microns [$master getHeight]]}]
}
set core_area   [expr {[microns [$core dx]] * [microns [$core dy]]}]
set utilization [expr {$cell_area / $core_area}]
set problems {}
if {abs($utilization - $target_utilization) > $utilization_margin} {
    lappend problems [format "%.1f%% against %.0f%% +- %.0f" [expr {100 * $utilization}] \
        [expr {100 * $target_utilization}] [expr {100 * $utilization_margin}]]
}
result utilization $problems [format "%.1f%%" [expr {100 * $utilization}]]

set problems {}
foreach {name box} [list core $core die $die] {
    set aspect [expr {max([$box dx], [$box dy]) / double(min([$box dx], [$box dy]))}]
    if {$aspect > $max_aspect} {
        lappend problems [format "%s aspect %.2f" $name $aspect]
    }
}
result aspect $problems [format "%.2f" [expr {[$core dx] / double([$core dy])}]]

# ----------------------------------------------------------------------
# SRAMs
# ----------------------------------------------------------------------

set problems {}
foreach problem [macro_problems] {
    if {[string match "*planned*" $problem]} {
        lappend problems $problem
    }
}
result orientation $problems

set problems {}
foreach problem [macro_problems] {
    if {![string match "*planned*" $problem]} {
        lappend problems $problem
    }
}
result macro_legality $problems

# Halo on every SRAM, and no row inside it
set halo [expr {round($macro_halo * $dbu)}]
set problems {}
set srams {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ni $sram_masters} continue
    lappend srams $inst
    set box [$inst getHalo]
    if {$box eq "NULL" || min([$box xMin], [$box yMin], [$box xMax], [$box yMax]) < $halo} {
        lappend problems "[$inst getName] has no $macro_halo um halo"
    }
    set body [$inst getBBox]
    foreach row [$block getRows] {
        set row_box [$row getBBox]
        if {[$row_box xMin] < [$body xMax] + $halo && [$body xMin] - $halo < [$row_box xMax] &&
            [$row_box yMin] < [$body yMax] + $halo && [$body yMin] - $halo < [$row_box yMax]} {
            lappend problems "row [$row getName] enters the halo of [$inst getName]"
            break
        }
    }
}
set soft 0
foreach blockage [$block getBlockages] {
    if {[$blockage isSoft]} {
        incr soft
    }
}
if {$soft < 4} {
    lappend problems "$soft soft blockages at the channel mouths, 4 planned"
}
result keep_outs $problems "$soft mouth blockages"

# Stacks flush with the core edges, channels at least as planned
set problems {}
set columns {}
foreach inst $srams {
    foreach {prefix column row orientation} $macro_plan {
        if {[regexp "^${prefix}\[./\]" [$inst getName]]} {
            dict lappend columns $column [$inst getBBox]
        }
    }
}
proc column_edge {boxes side} {
    set edges [lmap box $boxes {$box $side}]
    return [expr {$side in {xMin yMin} ? [tcl::mathfunc::min {*}$edges] : [tcl::mathfunc::max {*}$edges]}]
}
if {[dict size $columns] == 4} {
    set step [expr {round($macro_step_x * $dbu)}]
    if {[column_edge [dict get $columns west_outer] xMin] != [$core xMin]} {
        lappend problems "west stack is not on the core edge"
    }
    if {[$core xMax] - [column_edge [dict get $columns east_outer] xMax] >= $step} {
        lappend problems "east stack is not on the core edge"
    }
    set west [microns [expr {[column_edge [dict get $columns west_inner] xMin] - [column_edge [dict get $columns west_outer] xMax]}]]
    set east [microns [expr {[column_edge [dict get $columns east_outer] xMin] - [column_edge [dict get $columns east_inner] xMax]}]]
    if {$west < $bank_channel} {
        lappend problems "bank channel $west um"
    }
    if {$east < $buffer_channel} {
        lappend problems "buffer channel $east um"
    }
    set detail [format "channels %.2f and %.2f um" $west $east]
} else {
    lappend problems "stack columns [dict keys $columns]"
    set detail ""
}
result stacks $problems $detail

# ----------------------------------------------------------------------
# Pins
# ----------------------------------------------------------------------

proc pin_box {term} {
    foreach pin [$term getBPins] {
        foreach box [$pin getBoxes] {
            return $box
        }
    }
    return NULL
}

set centre [expr {([$die xMin] + [$die xMax]) / 2}]
set gap    [expr {round($centre_gap * $dbu)}]
set problems {}
foreach term [$block getBTerms] {
    set name [$term getName]
    if {[[$term getNet] getSigType] in {POWER GROUND}} continue
    regsub {\[\d+\]$} $name {} port
    set box [pin_box $term]
    if {$box eq "NULL"} {
        lappend problems "$name has no pin"
        continue
    }
    set x [expr {([$box xMin] + [$box xMax]) / 2}]
    set north [expr {[$box yMax] == [$die yMax]}]
    set south [expr {[$box yMin] == [$die yMin]}]
    if {$port in $north_pins_west} {
        set good [expr {$north && $x < $centre - $gap}]
    } elseif {$port in $north_pins_centre} {
        set good [expr {$north && abs($x - $centre) <= $gap}]
    } elseif {$port in $north_pins_east} {
        set good [expr {$north && $x > $centre + $gap}]
    } elseif {$port in $south_pins} {
        set good $south
    } else {
        set good 0
    }
    if {!$good} {
        lappend problems "$name at [format %.2f [microns $x]] um on the wrong side"
    }
}
result pin_sides $problems

# ----------------------------------------------------------------------
# Routing layers
# ----------------------------------------------------------------------

set top_signal [$tech findLayer [lindex $signal_layers end]]
set problems {}
if {[lindex $signal_layers end] ne "M7" || $supply_layers ne {M8 M9} || $supply_pin_layer ni $supply_layers} {
    lappend problems "settings: signals $signal_layers, supplies $supply_layers, supply pins $supply_pin_layer"
}
if {[$block getMaxRoutingLayer] != [$top_signal getRoutingLevel]} {
    lappend problems "block routes signals up to level [$block getMaxRoutingLayer]"
}
foreach term [$block getBTerms] {
    set supply [expr {[[$term getNet] getSigType] in {POWER GROUND}}]
    foreach pin [$term getBPins] {
        foreach box [$pin getBoxes] {
            set layer [[$box getTechLayer] getName]
            if {$supply && $layer ne $supply_pin_layer} {
                lappend problems "[$term getName] pin on $layer"
            } elseif {!$supply && [[$box getTechLayer] getRoutingLevel] > [$top_signal getRoutingLevel]} {
                lappend problems "[$term getName] pin on $layer"
            }
        }
    }
}
foreach net {VDD VSS} {
    set layers {}
    foreach swire [[$block findNet $net] getSWires] {
        foreach box [$swire getWires] {
            if {![$box isVia]} {
                dict set layers [[$box getTechLayer] getName] 1
            }
        }
    }
    foreach layer $supply_layers {
        if {![dict exists $layers $layer]} {
            lappend problems "$net has no $layer mesh"
        }
    }
}
result routing_layers $problems "signals to [lindex $signal_layers end], supplies on $supply_layers"

# ----------------------------------------------------------------------
# Scan flops
# ----------------------------------------------------------------------

# Every flop but the reset synchronizers, which have no scan twin, is a
# scan flop whose SE reaches scan_en through buffers only.
proc from_scan_enable {net} {
    while {$net ne "NULL"} {
        if {[$net getName] eq "scan_en"} {
            return 1
        }
        set driver NULL
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} {
                set driver [$iterm getInst]
            }
        }
        if {$driver eq "NULL" || ![string match BUF* [[$driver getMaster] getName]]} {
            return 0
        }
        set net [[$driver findITerm A] getNet]
    }
    return 0
}

set problems {}
set scan 0
foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    if {[regexp {^DFF[HL]Q} $master]} {
        lappend problems "[$inst getName] is $master"
    } elseif {[regexp {^SDF} $master]} {
        incr scan
        if {![from_scan_enable [[$inst findITerm SE] getNet]]} {
            lappend problems "[$inst getName] SE does not reach scan_en"
        }
    }
}
result scan_flops $problems "$scan scan flops"

puts "check_floorplan: $passed passed, $failed failed"
exit [expr {$failed > 0}]
