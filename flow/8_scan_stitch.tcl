# ======================================================================
# 8_scan_stitch.tcl        Scan chains stitched by location
# ======================================================================

source [file join [file dirname [info script]] common.tcl]
source [file join [file dirname [info script]] backend_settings.tcl]

open_stage $build_dir/7_repair.odb
read_constraints constraints/func.sdc
set block [ord::get_db_block]
set db    [ord::get_db]
set dbu   [$block getDbUnitsPerMicron]

# ----------------------------------------------------------------------
# Netlist tracing
# ----------------------------------------------------------------------

proc is_repeater {inst} {
    return [regexp {^(BUF|INV|HB)\w*_ASAP7_75t_} [[$inst getMaster] getName]]
}

proc driver_of {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            return $iterm
        }
    }
    return NULL
}

# The clock port behind a clock net, through buffers and clock gates
proc clock_root {net} {
    while {$net ne "NULL"} {
        foreach bterm [$net getBTerms] {
            if {[$bterm getIoType] eq "INPUT"} {
                return [$bterm getName]
            }
        }
        set driver [driver_of $net]
        if {$driver eq "NULL"} {
            return ""
        }
        set next NULL
        foreach iterm [[$driver getInst] getITerms] {
            if {[$iterm isInputSignal] && [[$iterm getMTerm] getName] in {CLK A}} {
                set next [$iterm getNet]
            }
        }
        set net $next
    }
    return ""
}

# Flops whose D the net reaches through buffers and inverters
proc flops_fed_by {net} {
    set found {}
    foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} continue
        set inst [$iterm getInst]
        if {[is_repeater $inst]} {
            foreach output [$inst getITerms] {
                if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
                    lappend found {*}[flops_fed_by [$output getNet]]
                }
            }
        } elseif {[[$iterm getMTerm] getName] eq "D" && [[$inst getMaster] isSequential]} {
            lappend found $inst
        }
    }
    return $found
}

proc centre {inst} {
    global dbu
    set box [$inst getBBox]
    return [list [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}] [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]]
}

# ----------------------------------------------------------------------
# Scan flops and their domains
# ----------------------------------------------------------------------

set flops {}
foreach inst [$block getInsts] {
    if {[regexp {^SDF[HL]x\d_ASAP7_75t_} [[$inst getMaster] getName]]} {
        lappend flops $inst
    }
}
set flop_count [llength $flops]
if {$flop_count < $scan_chains} {
    utl::error FLW 80 "$flop_count scan flops for $scan_chains chains"
}

set domain [dict create]
foreach inst $flops {
    set root [clock_root [[$inst findITerm CLK] getNet]]
    if {$root eq ""} {
        utl::error FLW 81 "[$inst getName] has no clock port behind its clock pin"
    }
    dict set domain $inst $root
}

# A synchronizer's first stage is stitched straight into its second
# stage. Its output then feeds that flop alone in every mode, and no
# chain can end on it.
set second_of [dict create]
foreach inst $flops {
    if {![string match $sync_first_stage [$inst getName]]} continue
    set next [lsort -unique [flops_fed_by [[$inst findITerm QN] getNet]]]
    if {[llength $next] != 1 || [lsearch -exact $flops [lindex $next 0]] < 0} {
        utl::error FLW 82 "[$inst getName] feeds [llength $next] flops, expected its second stage alone"
    }
    if {[dict get $domain $inst] ne [dict get $domain [lindex $next 0]]} {
        utl::error FLW 83 "[$inst getName] and its second stage are on different clocks"
    }
    dict set second_of $inst [lindex $next 0]
}
set seconds [dict values $second_of]

# Each unit is one flop, or a first stage with its second stage
set units {}
foreach inst $flops {
    if {$inst in $seconds} continue
    set members [list $inst]
    if {[dict exists $second_of $inst]} {
        lappend members [dict get $second_of $inst]
    }
    lappend units [list {*}[centre $inst] $members [dict get $domain $inst]]
}

# ----------------------------------------------------------------------
# Chain order
# ----------------------------------------------------------------------

# Chains take stripes of equal flop count from west to east. In its
# stripe a chain starts on the ring-clock flops of the south band, then
# climbs the west half of its core flops and comes down the east half,
# so that it starts and ends near the scan ports on the south edge.
proc flop_count_of {units} {
    set count 0
    foreach unit $units {
        incr count [llength [lindex $unit 2]]
    }
    return $count
}

proc serpentine {units upward} {
    if {[llength $units] < 2} {
        return $units
    }
    set xs [lmap unit $units {lindex $unit 0}]
    set ys [lmap unit $units {lindex $unit 1}]
    set width  [expr {max(1.0, [tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs])}]
    set height [expr {max(1.0, [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys])}]
    set band   [expr {max(1.0, sqrt(3.0 * $width * $height / [llength $units]))}]
    set bottom [tcl::mathfunc::min {*}$ys]
    set bands  [expr {int($height / $band) + 1}]
    set keyed {}
    foreach unit $units {
        set index [expr {int(([lindex $unit 1] - $bottom) / $band)}]
        if {!$upward} {
            set index [expr {$bands - 1 - $index}]
        }
        set along [expr {$index % 2 ? -[lindex $unit 0] : [lindex $unit 0]}]
        lappend keyed [list $index $along $unit]
    }
    set keyed [lsort -integer -index 0 [lsort -real -index 1 $keyed]]
    return [lmap entry $keyed {lindex $entry 2}]
}

proc order_chain {units} {
    set ring {}
    set core {}
    foreach unit $units {
        if {[lindex $unit 3] eq "clk"} {
            lappend core $unit
        } else {
            lappend ring $unit
        }
    }
    set core [lsort -real -index 0 $core]
    set half [expr {[llength $core] / 2}]
    return [concat [serpentine $ring 1] \
                   [serpentine [lrange $core 0 [expr {$half - 1}]] 1] \
                   [serpentine [lrange $core $half end] 0]]
}

set units [lsort -real -index 0 $units]
set chains {}
set remaining $flop_count
for {set k 0} {$k < $scan_chains} {incr k} {
    set target [expr {$remaining / ($scan_chains - $k)}]
    set taken {}
    while {[llength $units] && ([flop_count_of $taken] < $target || $k == $scan_chains - 1)} {
        lappend taken [lindex $units 0]
        set units [lrange $units 1 end]
    }
    incr remaining -[flop_count_of $taken]
    lappend chains [order_chain $taken]
}

set lengths [lmap chain $chains {flop_count_of $chain}]
if {[tcl::mathfunc::max {*}$lengths] - [tcl::mathfunc::min {*}$lengths] > 1} {
    utl::error FLW 84 "chains of $lengths flops are not balanced within one"
}

# ----------------------------------------------------------------------
# Stitching
# ----------------------------------------------------------------------

proc new_net {name} {
    global block
    return [odb::dbNet_create $block $name]
}

proc new_cell {master_name name location} {
    global block db dbu
    set inst [odb::dbInst_create $block [$db findMaster $master_name] $name]
    $inst setLocation [expr {round([lindex $location 0] * $dbu)}] [expr {round([lindex $location 1] * $dbu)}]
    $inst setPlacementStatus PLACED
    return $inst
}

proc port_location {bterm} {
    global dbu block
    set box  [$bterm getBBox]
    set core [$block getCoreArea]
    set x [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}]
    set y [expr {min(max(([$box yMin] + [$box yMax]) / 2.0, [$core yMin]), [$core yMax] - 300) / $dbu}]
    return [list $x $y]
}

# Reconnection on a dont_touch cell is refused, so the mark is lifted
# for the edit and put back.
proc reconnect {iterm net} {
    set inst [$iterm getInst]
    set held [$inst isDoNotTouch]
    $inst setDoNotTouch 0
    $iterm disconnect
    if {$net ne "NULL"} {
        $iterm connect $net
    }
    $inst setDoNotTouch $held
}

# Repeaters left without loads once SI leaves its placeholder net
proc remove_dead_repeaters {names} {
    global block
    while {[llength $names]} {
        set net [$block findNet [lindex $names 0]]
        set names [lrange $names 1 end]
        if {$net eq "NULL" || [llength [$net getBTerms]] || [llength [$net getITerms]] != 1} continue
        set driver [driver_of $net]
        if {$driver eq "NULL" || ![is_repeater [$driver getInst]]} continue
        set inst [$driver getInst]
        foreach iterm [$inst getITerms] {
            if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
                lappend names [[$iterm getNet] getName]
            }
        }
        odb::dbInst_destroy $inst
        odb::dbNet_destroy $net
    }
}

set released {}
set lockups 0
set chain_file [open $build_dir/$scan_chain_file w]
for {set k 0} {$k < $scan_chains} {incr k} {
    set chain [lindex $chains $k]

    # scan_in[k] through a port buffer
    set in_port [$block findBTerm "scan_in\[$k\]"]
    if {$in_port eq "NULL"} {
        utl::error FLW 85 "no port scan_in\[$k\]"
    }
    set port_net [$in_port getNet]
    if {$port_net eq "NULL"} {
        set port_net [new_net "scan_in\[$k\]"]
        $in_port connect $port_net
    }
    set buffer [new_cell $scan_port_buffer scan_in_buffer_$k [port_location $in_port]]
    [$buffer findITerm A] connect $port_net
    set previous_net [new_net scan_chain_${k}_in]
    [$buffer findITerm Y] connect $previous_net

    set previous ""
    set position 0
    set chain_lockups 0
    foreach unit $chain {
        foreach inst [lindex $unit 2] {
            if {$previous ne "" && [dict get $domain $previous] ne [dict get $domain $inst]} {
                # Lockup latch, open while the launching clock is low
                set latch [new_cell $scan_lockup_master scan_lockup_${k}_$chain_lockups [centre $previous]]
                [$latch findITerm CLK] connect [[$previous findITerm CLK] getNet]
                [$latch findITerm D] connect $previous_net
                set previous_net [new_net scan_lockup_${k}_${chain_lockups}_q]
                [$latch findITerm Q] connect $previous_net
                puts $chain_file "lockup $k $position [$latch getName] [dict get $domain $previous] [dict get $domain $inst]"
                incr chain_lockups
            }

            set si [$inst findITerm SI]
            if {[$si getNet] ne "NULL"} {
                lappend released [$si getNet]
            }
            reconnect $si $previous_net

            set qn [$inst findITerm QN]
            if {[$qn getNet] eq "NULL"} {
                set net [new_net scan_chain_${k}_$position]
                reconnect $qn $net
            }
            set previous_net [$qn getNet]
            set previous $inst
            puts $chain_file "flop $k $position [$inst getName] [dict get $domain $inst]"
            incr position
        }
    }
    incr lockups $chain_lockups

    # scan_out[k] takes the port buffer that held it low
    set out_port [$block findBTerm "scan_out\[$k\]"]
    if {$out_port eq "NULL" || [$out_port getNet] eq "NULL"} {
        utl::error FLW 86 "no driven port scan_out\[$k\]"
    }
    set out_net [$out_port getNet]
    set driver [driver_of $out_net]
    if {$driver ne "NULL" && [string match BUF* [[[$driver getInst] getMaster] getName]]} {
        set tie_input [[$driver getInst] findITerm A]
    } else {
        if {$driver ne "NULL"} {
            reconnect $driver NULL
        }
        set buffer [new_cell $scan_port_buffer scan_out_buffer_$k [port_location $out_port]]
        [$buffer findITerm Y] connect $out_net
        set tie_input [$buffer findITerm A]
    }
    if {[$tie_input getNet] ne "NULL"} {
        lappend released [$tie_input getNet]
    }
    reconnect $tie_input $previous_net
    puts $chain_file "chain $k length $position lockups $chain_lockups"
    utl::info FLW 87 "chain $k: $position flops, $chain_lockups lockup latches, [[lindex [lindex $chain 0] 2 0] getName] to [$previous getName]"
}
close $chain_file

# A tie cell whose last load was a scan_out buffer goes too
set dead {}
foreach net [lsort -unique $released] {
    set driver [driver_of $net]
    if {[llength [$net getITerms]] == 1 && ![llength [$net getBTerms]] &&
        $driver ne "NULL" && [string match TIE* [[[$driver getInst] getMaster] getName]]} {
        odb::dbInst_destroy [$driver getInst]
        odb::dbNet_destroy $net
    } else {
        lappend dead [$net getName]
    }
}
remove_dead_repeaters $dead
utl::info FLW 88 "$flop_count scan flops in $scan_chains chains of [lsort -integer -unique $lengths], $lockups lockup latches"

# ----------------------------------------------------------------------
# Scan enable and chain nets
# ----------------------------------------------------------------------

# scan_en is held by case analysis in the functional constraints, so no
# earlier repair has judged its tree, and the stitched nets are new. The
# case analysis is lifted for this session, and those nets alone are
# repaired for slew, capacitance and a fanout of max_fanout, while every
# other net is held untouched.
unset_case_analysis [get_ports scan_en]
set_max_fanout $max_fanout [current_design]
set stitched [dict create]
foreach inst $flops {
    foreach pin {SI QN} {
        dict set stitched [[[$inst findITerm $pin] getNet] getName] 1
    }
    set net [[$inst findITerm SE] getNet]
    while {$net ne "NULL" && ![dict exists $stitched [$net getName]]} {
        dict set stitched [$net getName] 1
        set driver [driver_of $net]
        set net [expr {$driver eq "NULL" ? "NULL" : [[[$driver getInst] findITerm A] getNet]}]
    }
}
set held {}
foreach net [$block getNets] {
    if {![dict exists $stitched [$net getName]] && ![$net isDoNotTouch] && [$net getSigType] ni {POWER GROUND}} {
        $net setDoNotTouch 1
        lappend held $net
    }
}
estimate_parasitics -placement
repair_design
foreach net $held {
    $net setDoNotTouch 0
}
set_case_analysis 0 [get_ports scan_en]

# ----------------------------------------------------------------------
# Legal placement
# ----------------------------------------------------------------------

global_connect
detailed_placement
check_placement -verbose
check_macros
check_supplies

estimate_parasitics -placement
report_stage 8_scan_stitch
write_db $build_dir/8_scan_stitch.odb
