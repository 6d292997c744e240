# ======================================================================
# check_scan.tcl        Scan chains traced through the netlist
# ======================================================================

source [file join [file dirname [info script]] .. flow settings.tcl]
source [file join [file dirname [info script]] .. flow backend_settings.tcl]

if {![info exists ::env(ODB)] || ![file exists $::env(ODB)]} {
    puts "FAIL input: set ODB to a stitched database"
    exit 1
}
read_db $::env(ODB)
set block [ord::get_db_block]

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

# ----------------------------------------------------------------------
# Netlist tracing
# ----------------------------------------------------------------------

proc master_name {inst} {
    return [[$inst getMaster] getName]
}

proc is_repeater {inst} {
    return [regexp {^(BUF|INV|HB)\w*_ASAP7_75t_} [master_name $inst]]
}

proc is_scan_flop {inst} {
    return [regexp {^SDF[HL]x\d_ASAP7_75t_} [master_name $inst]]
}

proc is_lockup {inst} {
    return [string match DLL* [master_name $inst]]
}

proc output_net {inst} {
    foreach iterm [$inst getITerms] {
        if {[$iterm isOutputSignal]} {
            return [$iterm getNet]
        }
    }
    return NULL
}

# Clock port behind a clock pin, through the tree and clock gates
proc clock_root {iterm} {
    set net [$iterm getNet]
    while {$net ne "NULL"} {
        foreach bterm [$net getBTerms] {
            if {[$bterm getIoType] eq "INPUT"} {
                return [$bterm getName]
            }
        }
        set next NULL
        foreach driver [$net getITerms] {
            if {![$driver isOutputSignal]} continue
            foreach input [[$driver getInst] getITerms] {
                if {[$input isInputSignal] && [[$input getMTerm] getName] in {CLK A}} {
                    set next [$input getNet]
                }
            }
        }
        set net $next
    }
    return ""
}

# Scan elements a net reaches through repeaters: {kind object}, kind
# being flop (an SI pin), lockup (a latch D pin) or port (scan_out)
proc scan_loads {net} {
    set found {}
    foreach bterm [$net getBTerms] {
        if {[$bterm getIoType] eq "OUTPUT" && [string match scan_out* [$bterm getName]]} {
            lappend found [list port $bterm]
        }
    }
    foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} continue
        set inst [$iterm getInst]
        set pin  [[$iterm getMTerm] getName]
        if {[is_repeater $inst]} {
            set next [output_net $inst]
            if {$next ne "NULL"} {
                lappend found {*}[scan_loads $next]
            }
        } elseif {[is_scan_flop $inst] && $pin eq "SI"} {
            lappend found [list flop $inst]
        } elseif {[is_lockup $inst] && $pin eq "D"} {
            lappend found [list lockup $inst]
        }
    }
    return $found
}

# ----------------------------------------------------------------------
# Chains
# ----------------------------------------------------------------------

set flops {}
foreach inst [$block getInsts] {
    if {[is_scan_flop $inst]} {
        lappend flops $inst
    }
}

set trace_problems {}
set chains {}
set seen [dict create]
for {set k 0} {$k < $scan_chains} {incr k} {
    set port [$block findBTerm "scan_in\[$k\]"]
    if {$port eq "NULL" || [$port getNet] eq "NULL"} {
        lappend trace_problems "scan_in\[$k\] is not connected"
        continue
    }
    set net [$port getNet]
    set chain {}
    set lockups {}
    set end ""
    while {1} {
        set loads [scan_loads $net]
        if {[llength $loads] != 1} {
            lappend trace_problems "chain $k splits or stops after [llength $chain] flops ([llength $loads] scan loads)"
            break
        }
        lassign [lindex $loads 0] kind object
        if {$kind eq "port"} {
            set end [$object getName]
            break
        }
        if {[dict exists $seen $object]} {
            lappend trace_problems "chain $k reaches [$object getName] twice"
            break
        }
        dict set seen $object $k
        if {$kind eq "lockup"} {
            lappend lockups [list [llength $chain] $object]
            set net [output_net $object]
        } else {
            lappend chain $object
            set net [[$object findITerm QN] getNet]
        }
        if {$net eq "NULL"} {
            lappend trace_problems "chain $k stops at [$object getName]"
            break
        }
    }
    if {$end ne "" && $end ne "scan_out\[$k\]"} {
        lappend trace_problems "chain $k ends at $end"
    }
    lappend chains [list $chain $lockups]
}
set missing [expr {[llength $flops] - [dict size [dict filter $seen script {object chain} {is_scan_flop $object}]]}]
if {$missing} {
    lappend trace_problems "$missing of [llength $flops] scan flops are in no chain"
}
result chains $trace_problems "$scan_chains chains from scan_in to scan_out hold all [llength $flops] scan flops"

set lengths [lmap entry $chains {llength [lindex $entry 0]}]
set problems {}
if {[llength $lengths] != $scan_chains} {
    lappend problems "[llength $lengths] chains traced"
} elseif {[tcl::mathfunc::max {*}$lengths] - [tcl::mathfunc::min {*}$lengths] > 1} {
    lappend problems "lengths $lengths"
}
result balance $problems "lengths $lengths"

# ----------------------------------------------------------------------
# Synchronizers and lockups
# ----------------------------------------------------------------------

set problems {}
set k 0
foreach entry $chains {
    set last [lindex $entry 0 end]
    if {$last ne "" && [string match $sync_first_stage [$last getName]]} {
        lappend problems "chain $k ends on [$last getName]"
    }
    incr k
}
result synchronizer_ends $problems

set problems {}
set changes 0
set k 0
foreach entry $chains {
    lassign $entry chain lockups
    set latch_at [dict create]
    foreach lockup $lockups {
        dict set latch_at [lindex $lockup 0] [lindex $lockup 1]
    }
    for {set position 1} {$position < [llength $chain]} {incr position} {
        set before [lindex $chain [expr {$position - 1}]]
        set after  [lindex $chain $position]
        set from   [clock_root [$before findITerm CLK]]
        set to     [clock_root [$after findITerm CLK]]
        if {$from ne $to} {
            incr changes
            if {![dict exists $latch_at $position]} {
                lappend problems "chain $k passes from $from to $to at [$after getName] with no lockup"
                continue
            }
            set latch [dict get $latch_at $position]
            if {[clock_root [$latch findITerm CLK]] ne $from} {
                lappend problems "[$latch getName] is not clocked by $from"
            }
        } elseif {[dict exists $latch_at $position]} {
            lappend problems "[[dict get $latch_at $position] getName] sits within $from"
        }
    }
    incr k
}
result lockups $problems "$changes clock changes, each with a lockup latch"

# ----------------------------------------------------------------------
# Scan enable
# ----------------------------------------------------------------------

proc enable_root {iterm} {
    set net [$iterm getNet]
    while {$net ne "NULL"} {
        foreach bterm [$net getBTerms] {
            return [$bterm getName]
        }
        set next NULL
        foreach driver [$net getITerms] {
            if {[$driver isOutputSignal] && [regexp {^(BUF|HB)} [master_name [$driver getInst]]]} {
                set next [[[$driver getInst] findITerm A] getNet]
            }
        }
        set net $next
    }
    return ""
}

set problems {}
foreach inst $flops {
    if {[enable_root [$inst findITerm SE]] ne "scan_en"} {
        lappend problems "[$inst getName] SE is not driven from scan_en"
    }
}
result scan_enable $problems

puts "check_scan: $passed passed, $failed failed"
exit [expr {$failed > 0}]
