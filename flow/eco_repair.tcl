# ======================================================================
# eco_repair.tcl        One ECO repair on extracted parasitics
# ======================================================================

source [file join [file dirname [info script]] backend_common.tcl]

set mode $::env(ECO_MODE)
open_stage $::env(ECO_IN)
set ::clock_tree_built 1
set block [ord::get_db_block]

# ----------------------------------------------------------------------
# Parasitics
# ----------------------------------------------------------------------

# The functional session extracts the round's routed database, and the
# shift session that follows reads the same file. Every net is first
# estimated from placement, so that the repair estimates each net it
# changes again. Without an estimate source the repair kept the
# extracted parasitics of a net it had split (19.1 fF on a scan hop
# that drove 1.4 fF once split), saw 31 ps of hold slack, and the
# routed hop missed by 7.8 ps.
if {$mode eq "func"} {
    extract_to $::env(ECO_IN) $::env(ECO_SPEF)
}
estimate_parasitics -placement
read_extracted $::env(ECO_SPEF)

# The functional session took the wires off every net it changed, and
# those nets are estimated again over their extracted values
set estimated 0
foreach net [$block getNets] {
    if {[$net getSigType] in {POWER GROUND} || [$net isSpecial] || [$net getWire] ne "NULL"} continue
    est::estimate_parasitic_net [sta::find_net [$net getName]]
    incr estimated
}
utl::info FLW 143 "$estimated unrouted nets estimated from placement"

# The SDC comes after the parasitics, as in sign-off, because the port
# budgets take the register whose clock arrives nearest the mean
read_constraints constraints/$mode.sdc

# With scan_en held at 1 by case analysis, OpenSTA leaves the scan
# inputs of the chain heads behind clock gates untimed, while sign-off
# times them. In shift mode the case analysis is lifted, and scan_en,
# a constant in each mode, is not timed.
if {$mode eq "shift"} {
    unset_case_analysis [get_ports scan_en]
    set_false_path -from [get_ports scan_en]
}

# ----------------------------------------------------------------------
# Misses
# ----------------------------------------------------------------------

# scan_en is held by case analysis in both modes, which hides its tree
# from repair_design and from the slew count, but sign-off judges it.
# Shift hold is judged at both corners, because its worst path, a scan
# port into its chain head, is worst at SS.
if {$mode eq "func"} {
    unset_case_analysis [get_ports scan_en]
    set misses [dict create \
        setup_ps     [sta::worst_slack -max -corner slow] \
        hold_ps      [sta::worst_slack -min -corner fast] \
        slew         [sta::max_slew_violation_count] \
        capacitance  [sta::max_capacitance_violation_count]]
    set_case_analysis 0 [get_ports scan_en]
    report_stage [file rootname [file tail $::env(ECO_SPEF)]]
} else {
    set misses [dict create \
        setup_ps     [sta::worst_slack -max -corner slow] \
        hold_ps      [expr {min([sta::worst_slack -min -corner fast], [sta::worst_slack -min -corner slow])}] \
        slew         0 \
        capacitance  0]
}
utl::info FLW 120 "$mode, extracted: $misses"
set timing_clean [expr {[dict get $misses setup_ps] >= 0 && [dict get $misses hold_ps] >= 0 &&
                        ![dict get $misses slew] && ![dict get $misses capacitance]}]
if {$::env(ECO_OUT) eq ""} {
    exit [expr {$timing_clean ? 3 : 0}]
}

# ----------------------------------------------------------------------
# Clock balance on extracted parasitics
# ----------------------------------------------------------------------

# The clock stage balances its tree on placement estimates. Routed and
# extracted, the channel trees came 15 to 33 ps before the mean of all
# registers and four SRAM clocks about 21 ps before it, while the latest
# registers, the buffer manager's in the east channel, came 46 ps after
# it. Each channel feed, clock gate and SRAM clock buffer that leads the
# mean gets buffers ahead of its clock input, as many as its lead holds
# whole buffer delays. Feeding the late leaves from higher up was tried
# and left out: 32 leaves qualified, and their load on the upper nets
# would have moved the rest of the tree. This runs once, ahead of the
# repair, which then times the new tree.
set clock_pad_master BUFx16f_ASAP7_75t_L
set clock_pad_ps     18.0

proc is_clock_buffer {inst} {
    return [regexp {^(BUF|CKINV|INV)\w*_ASAP7_75t_} [[$inst getMaster] getName]]
}

proc driver_of {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            return $iterm
        }
    }
    return NULL
}

# A point is on the far side of an SRAM when both L-shaped routes to it
# cross one, as the clock stage judges it
proc sram_boxes {} {
    global block sram_masters
    set boxes {}
    foreach inst [$block getInsts] {
        if {[[$inst getMaster] getName] in $sram_masters} {
            set box [$inst getBBox]
            lappend boxes [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
        }
    }
    return $boxes
}

proc crosses {x0 y0 x1 y1 boxes} {
    foreach box $boxes {
        lassign $box left bottom right top
        if {$y0 == $y1 && $y0 > $bottom && $y0 < $top &&
            min($x0, $x1) < $right && max($x0, $x1) > $left} {
            return 1
        }
        if {$x0 == $x1 && $x0 > $left && $x0 < $right &&
            min($y0, $y1) < $top && max($y0, $y1) > $bottom} {
            return 1
        }
    }
    return 0
}

proc far_side {from to boxes} {
    lassign $from x0 y0
    lassign $to x1 y1
    set across_first [expr {[crosses $x0 $y0 $x1 $y0 $boxes] || [crosses $x1 $y0 $x1 $y1 $boxes]}]
    set up_first     [expr {[crosses $x0 $y0 $x0 $y1 $boxes] || [crosses $x0 $y1 $x1 $y1 $boxes]}]
    return [expr {$across_first && $up_first}]
}

# Registers below a net, through clock buffers
proc tree_sinks {net} {
    set sinks {}
    foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} continue
        set inst [$iterm getInst]
        if {[is_clock_buffer $inst]} {
            set output [[$inst findITerm Y] getNet]
            if {$output ne "NULL"} {
                lappend sinks {*}[tree_sinks $output]
            }
        } elseif {[[$inst getMaster] isSequential] || [[$inst getMaster] isBlock]} {
            lappend sinks $iterm
        }
    }
    return $sinks
}

# Mean of the rising clock arrival at the slow corner, midway between
# the early and late latency as the port budgets take it
proc clock_latency {pin side} {
    set vertex [lindex [[sta::get_port_pin_error pin $pin] vertices] 0]
    set found ""
    set paths [$vertex path_iterator rise $side]
    while {[$paths has_next]} {
        set path [$paths next]
        if {![regexp {^\S+ slow \S+ \S+ \^ \(clock prop} [$path tag]]} continue
        set time [sta::time_sta_ui [$path arrival]]
        if {$found eq "" || ($side eq "max" ? $time > $found : $time < $found)} {
            set found $time
        }
    }
    $paths finish
    return $found
}

proc mean_arrival {iterms} {
    set sum 0.0
    set count 0
    foreach iterm $iterms {
        set pin [get_pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]]
        set early [clock_latency $pin min]
        set late  [clock_latency $pin max]
        if {$early ne "" && $late ne ""} {
            set sum [expr {$sum + ($early + $late) / 2.0}]
            incr count
        }
    }
    return [expr {$count ? $sum / $count : 0.0}]
}

# The resizer inserts the buffers, which it names clock_balance, so that
# it estimates the net it splits from placement again as it does for its
# own repairs
proc pads_ahead {input count} {
    global clock_pad_master
    set inst [$input getInst]
    set pin [get_pins [$inst getName]/[[$input getMTerm] getName]]
    set dbu [[ord::get_db_block] getDbUnitsPerMicron]
    lassign [$inst getLocation] x y
    set width [[[ord::get_db] findMaster $clock_pad_master] getWidth]
    for {set index 0} {$index < $count} {incr index} {
        set location [list [expr {($x + ($index + 1) * $width) / double($dbu)}] [expr {$y / double($dbu)}]]
        insert_buffer -buffer_cell $clock_pad_master -load_pins $pin -location $location -buffer_name clock_balance
    }
}

set planned {}
set clock_edits 0
# The first round's functional session balances the clock once, ahead
# of its repair. A later round balancing again rounded two leads of just
# over half a buffer delay up to one buffer each, which moved those
# branches from 9 ps early to 10 ps late and cost 377 hold repairs and a
# second route.
if {$mode eq "func" && $::env(ECO_BALANCE)} {
    sta::worst_slack_cmd max
    set registers {}
    set count 0
    foreach pin [all_registers -clock clk -clock_pins -edge_triggered] {
        set inst [sta::sta_to_db_inst [$pin instance]]
        if {![[$inst getMaster] isBlock] && ![string match ICG* [[$inst getMaster] getName]] && [incr count] % 4 == 0} {
            lappend registers [$inst findITerm [get_property $pin lib_pin_name]]
        }
    }
    set target [mean_arrival $registers]

    # Each edit is decided on the arrivals as extracted, before any other
    set pad_plan {}
    set bypass_plan {}
    foreach inst [$block getInsts] {
        set name [$inst getName]
        if {[regexp {^(channel_clock_\d+_feed|sram_clock_buffer_\d+)$} $name]} {
            set input [$inst findITerm A]
            set output [[$inst findITerm Y] getNet]
        } elseif {[string match ICG* [[$inst getMaster] getName]]} {
            set input [$inst findITerm CLK]
            set output [[$inst findITerm GCLK] getNet]
        } else {
            continue
        }
        set aim [expr {[string match sram_clock_buffer_* $name] ? $target - $sram_clock_lead : $target}]
        set arrival [mean_arrival [tree_sinks $output]]
        set pads [expr {max(0, int(round(($aim - $arrival) / $clock_pad_ps)))}]
        utl::info FLW 140 [format "%s at %.1f ps against %.1f ps: %d buffers ahead" $name $arrival $aim $pads]
        if {$pads > 0} {
            lappend pad_plan [list $input $pads]
        }

        # The clock stage delays an early gate on placement estimates.
        # Routed, the buffer manager's gate came 19.7 ps late behind its
        # own delay buffer, and its port registers 33 ps after the mean.
        set late [expr {int(round(($arrival - $aim) / $clock_pad_ps))}]
        set driver [driver_of [$input getNet]]
        while {$late > 0 && $driver ne "NULL" && [string first ${name}_delay_ [[$driver getInst] getName]] == 0} {
            lappend bypass_plan [$driver getInst]
            set driver [driver_of [[[$driver getInst] findITerm A] getNet]]
            incr late -1
        }
    }

    # An SRAM clock buffer below a channel feed moves with the feed's buffers
    set padded [dict create]
    foreach entry $pad_plan {
        dict set padded [[[lindex $entry 0] getInst] getName] [lindex $entry 1]
    }
    foreach entry $pad_plan {
        lassign $entry input pads
        set inst [$input getInst]
        set net [$input getNet]
        while {[string match sram_clock_buffer_* [$inst getName]] && $net ne "NULL"} {
            set driver [driver_of $net]
            if {$driver eq "NULL"} break
            set above [$driver getInst]
            if {[dict exists $padded [$above getName]]} {
                set pads [expr {$pads - [dict get $padded [$above getName]]}]
                break
            }
            if {[$above findITerm A] eq "NULL"} break
            set net [[$above findITerm A] getNet]
        }
        if {$pads > 0} {
            lappend planned [list $input $pads]
            incr clock_edits $pads
        }
    }
    utl::info FLW 142 "$clock_edits buffers to add to the clock tree"

    # The clock stage copies a branch buffer to the far side of an SRAM
    # from its loads there. Where it copied a leaf below such a copy, the
    # leaf's copy sat back on the first side, and its input wire crossed
    # the SRAM twice: 74 ps to the copy of the branch and 59 ps to the
    # leaf, the latest registers of the design at 344 ps. Such a leaf is
    # fed from the original branch buffer instead.
    set boxes [sram_boxes]
    set refeed_plan {}
    foreach inst [$block getInsts] {
        if {![string match clkbuf_*_far [$inst getName]]} continue
        set input [$inst findITerm A]
        set driver [driver_of [$input getNet]]
        if {$driver eq "NULL" || ![string match clkbuf_*_far [[$driver getInst] getName]]} continue
        set original [$block findInst [string range [[$driver getInst] getName] 0 end-4]]
        if {$original eq "NULL" || [[$original findITerm Y] getNet] eq "NULL"} continue
        lassign [$driver getAvgXY] found driver_x driver_y
        lassign [[$original findITerm Y] getAvgXY] found original_x original_y
        lassign [$input getAvgXY] found x y
        if {[far_side [list $driver_x $driver_y] [list $x $y] $boxes] &&
            ![far_side [list $original_x $original_y] [list $x $y] $boxes]} {
            lappend refeed_plan [list $input [[$original findITerm Y] getNet]]
        }
    }
    utl::info FLW 144 "[llength $bypass_plan] delay buffers to take out ahead of late gates, [llength $refeed_plan] far leaves to feed again"
    incr clock_edits [expr {[llength $bypass_plan] + [llength $refeed_plan]}]
}

if {$timing_clean && !$clock_edits} {
    exit 3
}

# ----------------------------------------------------------------------
# Repair
# ----------------------------------------------------------------------

# A net's pins, and the master and place of each cell on it
proc net_signature {net} {
    set pins {}
    foreach iterm [$net getITerms] {
        set inst [$iterm getInst]
        lappend pins [list [$inst getName] [[$iterm getMTerm] getName] [[$inst getMaster] getName] [$inst getLocation]]
    }
    return [lsort $pins]
}

set before [dict create]
foreach inst [$block getInsts] {
    dict set before [$inst getName] [[$inst getMaster] getName]
}
set signatures [dict create]
foreach net [$block getNets] {
    if {[$net getSigType] ni {POWER GROUND}} {
        dict set signatures [$net getName] [net_signature $net]
    }
}

global_route -start_incremental
if {$mode eq "func"} {
    foreach entry $planned {
        pads_ahead {*}$entry
    }
    if {$::env(ECO_BALANCE)} {
        set rewired {}
        foreach pad $bypass_plan {
            set above [[$pad findITerm A] getNet]
            set below [[$pad findITerm Y] getNet]
            foreach iterm [$below getITerms] {
                if {[$iterm isInputSignal]} {
                    $iterm disconnect
                    $iterm connect $above
                }
            }
            utl::info FLW 145 "[$pad getName] taken out"
            odb::dbInst_destroy $pad
            odb::dbNet_destroy $below
            lappend rewired $above
        }
        foreach entry $refeed_plan {
            lassign $entry input net
            set old [$input getNet]
            $input disconnect
            $input connect $net
            utl::info FLW 145 "[[$input getInst] getName] fed from [$net getName]"
            lappend rewired $old $net
        }
        foreach net $rewired {
            if {[$net getWire] ne "NULL"} {
                odb::dbWire_destroy [$net getWire]
            }
            est::estimate_parasitic_net [sta::find_net [$net getName]]
        }
    }
    unset_case_analysis [get_ports scan_en]
    repair_design -slew_margin $slew_margin -cap_margin $slew_margin
    set_case_analysis 0 [get_ports scan_en]
    # Setup is repaired to its margin in the first round, and later only
    # where it misses. In a second round repair_timing stopped on
    # GRT-0703 at an SRAM data pin while it raised a met path to the
    # margin.
    if {$::env(ECO_ROUND) == 1 || [dict get $misses setup_ps] < 0} {
        repair_timing -setup -setup_margin $eco_setup_margin
    }
    repair_hold $eco_hold_margin
} else {
    repair_hold $eco_hold_margin
}

# ----------------------------------------------------------------------
# Legalization
# ----------------------------------------------------------------------

# Unchanged cells are locked, so that only new and resized cells move.
# Those keep one site from their neighbours: an inserted buffer that
# abutted a scan flop left its SI pin without an access point.
set locked {}
set changed_cells {}
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[dict exists $before $name] && [dict get $before $name] eq [[$inst getMaster] getName]} {
        if {[$inst getPlacementStatus] eq "PLACED"} {
            $inst setPlacementStatus LOCKED
            lappend locked $inst
        }
    } else {
        lappend changed_cells $inst
    }
}
foreach inst $changed_cells {
    dpl::set_padding_inst $inst $eco_padding_sites $eco_padding_sites
}
detailed_placement
foreach inst $locked {
    $inst setPlacementStatus PLACED
}
utl::info FLW 121 "[llength $changed_cells] new or resized cells"

# ----------------------------------------------------------------------
# Changed nets
# ----------------------------------------------------------------------

# A net whose pins changed, or whose cells were resized or moved, loses
# its wires and is routed again. Pin swaps and removed buffers change a
# net without touching a cell's master or place.
set changed 0
foreach net [$block getNets] {
    if {[$net getSigType] in {POWER GROUND}} continue
    set name [$net getName]
    if {[dict exists $signatures $name] && [dict get $signatures $name] eq [net_signature $net]} continue
    if {[$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
    }
    incr changed
}
utl::info FLW 122 "$changed nets to route again"

global_route -end_incremental
global_connect
check_placement -verbose
check_supplies
write_db $::env(ECO_OUT)
