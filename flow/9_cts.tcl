# ======================================================================
# 9_cts.tcl        Clock tree, SRAM clock taps and timing repair
# ======================================================================

source [file join [file dirname [info script]] common.tcl]
source [file join [file dirname [info script]] backend_settings.tcl]

open_stage $build_dir/8_scan_stitch.odb
read_constraints constraints/func.sdc
set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]

# ----------------------------------------------------------------------
# SRAM clock pins
# ----------------------------------------------------------------------

# The tree builder would give the SRAMs a macro tree of their own,
# clocked well ahead of the registers. Their clock pins are taken off
# the net here and joined to the register tree once it stands.
set sram_clocks {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ni $sram_masters} continue
    set pin [$inst findITerm $sram_clock_pin]
    if {[$pin getNet] eq "NULL"} {
        utl::error FLW 90 "[$inst getName] has no clock"
    }
    lappend sram_clocks [list $inst [[$pin getNet] getName]]
    $pin disconnect
}

# ----------------------------------------------------------------------
# Channel registers
# ----------------------------------------------------------------------

# A channel is the gap between two SRAM columns of a stack, found from
# the placed macros: two SRAMs side by side with less than
# max_channel_width between them and overlapping rows.
proc sram_channels {} {
    global block dbu sram_masters max_channel_width
    set srams {}
    foreach inst [$block getInsts] {
        if {[[$inst getMaster] getName] in $sram_masters} {
            lappend srams [$inst getBBox]
        }
    }
    set channels [dict create]
    foreach west $srams {
        foreach east $srams {
            set gap [expr {[$east xMin] - [$west xMax]}]
            if {$gap <= 0 || $gap > $max_channel_width * $dbu} continue
            if {[$east yMin] >= [$west yMax] || [$west yMin] >= [$east yMax]} continue
            set key [list [$west xMax] [$east xMin]]
            set bottom [expr {max([$west yMin], [$east yMin])}]
            set top    [expr {min([$west yMax], [$east yMax])}]
            if {[dict exists $channels $key]} {
                lassign [dict get $channels $key] old_bottom old_top
                set bottom [expr {min($bottom, $old_bottom)}]
                set top    [expr {max($top, $old_top)}]
            }
            dict set channels $key [list $bottom $top]
        }
    }
    # Columns of macros of unequal width give one channel per row, a
    # fraction of a site apart: those are merged
    set core [$block getCoreArea]
    set boxes {}
    foreach key [lsort -integer -index 0 [dict keys $channels]] {
        lassign $key left right
        lassign [dict get $channels $key] bottom top
        set previous [lindex $boxes end]
        if {[llength $previous] && $left < [lindex $previous 2] && $right > [lindex $previous 0]} {
            lassign $previous old_left old_bottom old_right old_top
            lset boxes end [list [expr {max($left, $old_left)}] [expr {min($bottom, $old_bottom)}] \
                                 [expr {min($right, $old_right)}] [expr {max($top, $old_top)}]]
        } else {
            lappend boxes [list $left $bottom $right $top]
        }
    }

    # The mouths, out to the core edges, hold registers of the same pins
    set boxes [lmap box $boxes {lreplace $box 1 3 [$core yMin] [lindex $box 2] [$core yMax]}]
    return $boxes
}

# The registers in the SRAM channels are taken off the root clock net
# and get trees of their own after the tool's tree stands. Registers
# behind a clock gate stay on the tool's tree: a channel tree below a
# gate's output arrived 120 to 160 ps late on placement estimates, and
# a gated tree cannot be fed from higher up. Left to the
# tool, the east channel hung below a branch copied to the far side of
# the inner column and arrived 50 to 65 ps after the mean, the west
# channel 30 ps before it.
set clock_net [[$block findBTerm $clock_port] getNet]
set channel_sinks {}
foreach box [sram_channels] {
    lassign $box left bottom right top
    set sinks {}
    foreach iterm [$clock_net getITerms] {
        set inst [$iterm getInst]
        if {![[$inst getMaster] isSequential] || [string match ICG* [[$inst getMaster] getName]]} continue
        lassign [$iterm getAvgXY] found x y
        if {!$found || $x < $left || $x > $right || $y < $bottom || $y > $top} continue
        lappend sinks $iterm
    }
    if {![llength $sinks]} continue
    foreach iterm $sinks {
        $iterm disconnect
    }
    lappend channel_sinks [list $box $clock_net $sinks]
    utl::info FLW 96 [format "channel x %.1f to %.1f, y %.1f to %.1f: %d registers off the tool's tree" \
        [expr {$left / double($dbu)}] [expr {$right / double($dbu)}] \
        [expr {$bottom / double($dbu)}] [expr {$top / double($dbu)}] [llength $sinks]]
}

# ----------------------------------------------------------------------
# Clock tree
# ----------------------------------------------------------------------

# The platform's clock wire estimate is 51 ohm/um; the trunks run on M5
set_wire_rc -clock -layer $cts_wire_layer

clock_tree_synthesis \
    -buf_list $cts_buffers \
    -root_buf $cts_root_buffer \
    -sink_clustering_enable \
    -sink_clustering_size $cts_cluster_size \
    -repair_clock_nets

# ----------------------------------------------------------------------
# Tree buffers over the SRAMs
# ----------------------------------------------------------------------

# A branch point of the tree that falls on an SRAM is legalized to the
# macro's nearest edge, which can be the far side from its loads: a
# branch west of u_buf0 fed 16 leaves in the east channel over 120 um of
# wire. Each branch buffer, deepest first, is moved to the middle of its
# loads, and out of any SRAM halo there by the shortest step.
proc load_centre {iterms} {
    set xs {}
    set ys {}
    foreach load $iterms {
        lassign [$load getAvgXY] found x y
        if {$found} {
            lappend xs $x
            lappend ys $y
        }
    }
    if {![llength $xs]} {
        return {}
    }
    return [list [expr {[tcl::mathop::+ {*}$xs] / [llength $xs]}] [expr {[tcl::mathop::+ {*}$ys] / [llength $ys]}]]
}

proc loads_of {inst} {
    set loads {}
    set net [[$inst findITerm Y] getNet]
    if {$net ne "NULL"} {
        foreach iterm [$net getITerms] {
            if {[$iterm isInputSignal]} {
                lappend loads $iterm
            }
        }
    }
    return $loads
}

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

proc clear_of_srams {x y} {
    global macro_halo dbu
    set halo [expr {round(($macro_halo + 1.0) * $dbu)}]
    foreach box [sram_boxes] {
        lassign $box left bottom right top
        set left   [expr {$left - $halo}]
        set right  [expr {$right + $halo}]
        set bottom [expr {$bottom - $halo}]
        set top    [expr {$top + $halo}]
        if {$x <= $left || $x >= $right || $y <= $bottom || $y >= $top} continue
        set steps [list [expr {$x - $left}] [list $left $y] [expr {$right - $x}] [list $right $y] \
                        [expr {$y - $bottom}] [list $x $bottom] [expr {$top - $y}] [list $x $top]]
        lassign [lindex [lsort -integer -stride 2 -index 0 $steps] 1] x y
    }
    return [list $x $y]
}

proc centre_branches {} {
    global block dbu
    set branches {}
    foreach inst [$block getInsts] {
        if {[regexp {^clkbuf_(\d+)_} [$inst getName] -> level]} {
            lappend branches [list $level $inst]
        }
    }
    set moved 0
    foreach entry [lsort -integer -decreasing -index 0 $branches] {
        set inst [lindex $entry 1]
        set centre [load_centre [loads_of $inst]]
        if {![llength $centre]} continue
        lassign [clear_of_srams {*}$centre] x y
        lassign [$inst getLocation] old_x old_y
        if {abs($x - $old_x) + abs($y - $old_y) > 20 * $dbu} {
            $inst setLocation [expr {round($x)}] [expr {round($y)}]
            incr moved
        }
    }
    return $moved
}

utl::info FLW 93 "[centre_branches] tree buffers moved to the middle of their loads"

# A load that both L-shaped routes from its branch buffer would reach
# only across an SRAM is on the far side. The router took such wires
# around the macro: after routing, the east channel's branch had 195 um
# of wire and 166 ps of slew at its far loads, and those registers came
# 100 ps late. The far loads of a branch get a copy of its buffer in the
# middle of them, fed from the same net, so only one wire crosses. Leaf
# buffers are split last, because a leaf that straddled u_fl put its far
# registers 60 ps behind the near ones.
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

set boxes [sram_boxes]
set branches {}
foreach inst [$block getInsts] {
    if {[regexp {^clkbuf_(\d+)_} [$inst getName] -> level]} {
        lappend branches [list $level $inst]
    } elseif {[string match clkbuf_leaf_* [$inst getName]]} {
        lappend branches [list 99 $inst]
    }
}
set copies 0
foreach entry [lsort -integer -increasing -index 0 $branches] {
    set inst [lindex $entry 1]
    set loads [loads_of $inst]
    lassign [[$inst findITerm Y] getAvgXY] found x y
    set far {}
    foreach load $loads {
        lassign [$load getAvgXY] found load_x load_y
        if {$found && [far_side [list $x $y] [list $load_x $load_y] $boxes]} {
            lappend far $load
        }
    }
    if {![llength $far] || [llength $far] == [llength $loads]} continue

    set copy [odb::dbInst_create $block [$inst getMaster] [$inst getName]_far]
    lassign [clear_of_srams {*}[load_centre $far]] copy_x copy_y
    $copy setLocation [expr {round($copy_x)}] [expr {round($copy_y)}]
    $copy setPlacementStatus PLACED
    [$copy findITerm A] connect [[$inst findITerm A] getNet]
    set net [odb::dbNet_create $block [[[$inst findITerm Y] getNet] getName]_far]
    $net setSigType CLOCK
    [$copy findITerm Y] connect $net
    foreach load $far {
        $load disconnect
        $load connect $net
    }
    incr copies
}
utl::info FLW 94 "$copies branch buffers copied to the far side of an SRAM"
utl::info FLW 95 "[centre_branches] tree buffers moved again"

# ----------------------------------------------------------------------
# Channel trees
# ----------------------------------------------------------------------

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

proc new_buffer {name x y} {
    global block cts_root_buffer
    set inst [odb::dbInst_create $block [[ord::get_db] findMaster $cts_root_buffer] $name]
    lassign [clear_of_srams $x $y] x y
    $inst setLocation [expr {round($x)}] [expr {round($y)}]
    $inst setPlacementStatus PLACED
    set net [odb::dbNet_create $block ${name}_net]
    $net setSigType CLOCK
    [$inst findITerm Y] connect $net
    return $inst
}

proc point_of {iterm} {
    lassign [$iterm getAvgXY] found x y
    return [list $x $y]
}

# The registers of a channel are split along it into four groups of
# equal count, and each group again, down to leaves of at most
# cts_cluster_size. Every buffer sits in the middle of its loads, so
# the buffers of one level see equal wire.
proc channel_tree {sinks name} {
    global cts_cluster_size
    if {[llength $sinks] <= $cts_cluster_size} {
        set loads $sinks
    } else {
        set sorted [lsort -integer -index 1 [lmap iterm $sinks {list $iterm [lindex [point_of $iterm] 1]}]]
        set parts [expr {min(4, int(ceil([llength $sinks] / double($cts_cluster_size))))}]
        set loads {}
        for {set part 0} {$part < $parts} {incr part} {
            set first [expr {$part * [llength $sorted] / $parts}]
            set last  [expr {($part + 1) * [llength $sorted] / $parts - 1}]
            set child [channel_tree [lmap entry [lrange $sorted $first $last] {lindex $entry 0}] ${name}_$part]
            lappend loads [$child findITerm A]
        }
    }
    lassign [load_centre $loads] x y
    set buffer [new_buffer $name $x $y]
    set net [[$buffer findITerm Y] getNet]
    foreach load $loads {
        $load connect $net
    }
    return $buffer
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

proc update_arrivals {} {
    estimate_parasitics -placement
    sta::worst_slack_cmd max
}

# Nets of the register tree by depth below the clock port
proc tree_levels {net depth} {
    set levels [list [list $net $depth]]
    foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal] || ![is_clock_buffer [$iterm getInst]]} continue
        set output [[$iterm getInst] findITerm Y]
        if {[$output getNet] ne "NULL"} {
            lappend levels {*}[tree_levels [$output getNet] [expr {$depth + 1}]]
        }
    }
    return $levels
}

set_wire_rc -clock -layer $cts_wire_layer
set_propagated_clock [all_clocks]
set trunk_rule [[lindex [lindex [tree_levels $clock_net 0] 1] 0] getNonDefaultRule]

# Every fourth register of the tool's tree, gated branches included,
# gives its mean arrival
set main_sinks {}
set count 0
foreach pin [all_registers -clock clk -clock_pins -edge_triggered] {
    set inst [sta::sta_to_db_inst [$pin instance]]
    if {[[$inst getMaster] isBlock] || [string match ICG* [[$inst getMaster] getName]]} continue
    if {[incr count] % 4 == 0} {
        lappend main_sinks [$inst findITerm [get_property $pin lib_pin_name]]
    }
}

set channel 0
foreach entry $channel_sinks {
    lassign $entry box clock sinks
    lassign $box left bottom right top
    set tree_nets [tree_levels $clock 0]
    set root [channel_tree $sinks channel_clock_$channel]

    # The trunk enters at the channel's mouth nearer the clock port, on
    # the spaced rule of the tool's upper tree levels
    set port_box [[$block findBTerm $clock_port] getBBox]
    set port_y [expr {([$port_box yMin] + [$port_box yMax]) / 2}]
    set mouth_y [expr {abs($top - $port_y) < abs($bottom - $port_y) ? $top : $bottom}]
    set mouth_x [expr {($left + $right) / 2}]
    set feed [new_buffer channel_clock_${channel}_feed $mouth_x $mouth_y]
    [$root findITerm A] connect [[$feed findITerm Y] getNet]
    foreach net [list [[$feed findITerm Y] getNet] [[$root findITerm Y] getNet]] {
        if {$trunk_rule ne "NULL"} {
            $net setNonDefaultRule $trunk_rule
        }
    }

    # The feed is taken off the deepest level of the register tree whose
    # arrival still lets the channel meet the mean, at that level's net
    # nearest the mouth, trying the levels from the root down. Buffers
    # are then added ahead of the feed until the channel's mean arrival
    # meets the tree's.
    set candidates {}
    foreach level_entry $tree_nets {
        lassign $level_entry net depth
        set driver [driver_of $net]
        if {$driver eq "NULL"} continue
        lassign [point_of $driver] x y
        set distance [expr {abs($x - $mouth_x) + abs($y - $mouth_y)}]
        if {![dict exists $candidates $depth] || $distance < [lindex [dict get $candidates $depth] 1]} {
            dict set candidates $depth [list $net $distance]
        }
    }
    set chosen {}
    foreach depth [lsort -integer -increasing [dict keys $candidates]] {
        set net [lindex [dict get $candidates $depth] 0]
        [$feed findITerm A] connect $net
        update_arrivals
        set main_mean    [mean_arrival $main_sinks]
        set channel_mean [mean_arrival $sinks]
        utl::info FLW 97 [format "channel %d fed from %s (depth %d): %.1f ps against the tree's %.1f ps" \
            $channel [$net getName] $depth $channel_mean $main_mean]
        if {$channel_mean > $main_mean + $channel_tolerance_ps} {
            if {[llength $chosen]} {
                [$feed findITerm A] disconnect
                lassign $chosen net channel_mean main_mean
                [$feed findITerm A] connect $net
            }
            break
        }
        set chosen [list $net $channel_mean $main_mean]
        [$feed findITerm A] disconnect
    }
    if {[[$feed findITerm A] getNet] eq "NULL"} {
        lassign $chosen net channel_mean main_mean
        [$feed findITerm A] connect $net
    }
    # A buffer that would leave the channel further from the mean than
    # before, which one step of 18 ps can, is taken out again
    set pads 0
    while {$channel_mean < $main_mean - $channel_tolerance_ps && $pads < $max_channel_pads} {
        set input_net [[$feed findITerm A] getNet]
        lassign [point_of [$feed findITerm A]] x y
        set pad [new_buffer channel_clock_${channel}_pad_$pads $x $y]
        [$pad findITerm A] connect $input_net
        [$feed findITerm A] disconnect
        [$feed findITerm A] connect [[$pad findITerm Y] getNet]
        update_arrivals
        set padded_mean [mean_arrival $sinks]
        if {abs($padded_mean - $main_mean) >= abs($channel_mean - $main_mean)} {
            set pad_net [[$pad findITerm Y] getNet]
            [$feed findITerm A] disconnect
            [$feed findITerm A] connect $input_net
            odb::dbInst_destroy $pad
            odb::dbNet_destroy $pad_net
            update_arrivals
            break
        }
        set channel_mean $padded_mean
        incr pads
        utl::info FLW 98 [format "channel %d with %d pad buffers: %.1f ps against %.1f ps" $channel $pads $channel_mean $main_mean]
    }
    incr channel
}

# ----------------------------------------------------------------------
# SRAM clock taps
# ----------------------------------------------------------------------


# Leaf nets below a root net: driven by a tree buffer, loading registers
proc tree_leaves {net} {
    set leaves {}
    set registers 0
    foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} continue
        set inst [$iterm getInst]
        if {[is_clock_buffer $inst]} {
            foreach output [$inst getITerms] {
                if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
                    lappend leaves {*}[tree_leaves [$output getNet]]
                }
            }
        } elseif {[[$inst getMaster] isSequential] && ![string match ICG* [[$inst getMaster] getName]]} {
            incr registers
        }
    }
    if {$registers} {
        lappend leaves $net
    }
    return $leaves
}


proc pin_point {iterm} {
    lassign [$iterm getAvgXY] found x y
    if {!$found} {
        set box [[$iterm getInst] getBBox]
        set x [$box xMin]
        set y [$box yMin]
    }
    return [list $x $y]
}

# Each SRAM clock pin gets a buffer of its own at the pin, fed from the
# input net of the nearest leaf buffer of its clock's tree. It then sees
# the arrival of the registers at its pins, and no leaf carries its
# load. The pin takes 25 fF, so a buffer beside the leaf, up to 19 um
# away, put the SRAMs 25 to 35 ps after their registers.
set tap 0
foreach entry $sram_clocks {
    lassign $entry inst root_name
    set pin [$inst findITerm $sram_clock_pin]
    lassign [pin_point $pin] pin_x pin_y
    set best ""
    foreach leaf [tree_leaves [$block findNet $root_name]] {
        set driver [driver_of $leaf]
        if {$driver eq "NULL" || [[$driver getInst] findITerm A] eq "NULL"} continue
        lassign [pin_point $driver] x y
        set distance [expr {abs($x - $pin_x) + abs($y - $pin_y)}]
        if {$best eq "" || $distance < [lindex $best 0]} {
            set best [list $distance [$driver getInst]]
        }
    }
    if {$best eq ""} {
        utl::error FLW 91 "no leaf of $root_name for [$inst getName]"
    }
    set leaf_buffer [lindex $best 1]
    set parent [[$leaf_buffer findITerm A] getNet]

    set buffer [odb::dbInst_create $block [$leaf_buffer getMaster] sram_clock_buffer_$tap]
    lassign [clear_of_srams $pin_x $pin_y] x y
    $buffer setLocation [expr {round($x)}] [expr {round($y)}]
    $buffer setPlacementStatus PLACED
    [$buffer findITerm A] connect $parent
    set net [odb::dbNet_create $block sram_clock_$tap]
    $net setSigType CLOCK
    [$buffer findITerm Y] connect $net
    $pin connect $net
    utl::info FLW 92 [format "%s clock from %s, the input of %s, %.1f um from the pin" \
        [$inst getName] [$parent getName] [$leaf_buffer getName] [expr {[lindex $best 0] / double($dbu)}]]
    incr tap
}

# ----------------------------------------------------------------------
# Gated branches and SRAM clocks
# ----------------------------------------------------------------------

# The tool balances the branches behind the clock gates against the
# free tree only coarsely: the accumulator's registers arrived 30 ps
# after the free tree and the lanes' 30 to 40 ps before it. Each clock
# gate whose registers arrive more than balance_tolerance_ps from the
# mean of all registers is fed one level higher when late, or gets a
# buffer ahead of its clock pin when early.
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
        } elseif {[[$inst getMaster] isSequential] && ![string match ICG* [[$inst getMaster] getName]]} {
            lappend sinks $iterm
        }
    }
    return $sinks
}

proc register_clock_pins {} {
    set pins {}
    foreach pin [all_registers -clock clk -clock_pins -edge_triggered] {
        set inst [sta::sta_to_db_inst [$pin instance]]
        if {![[$inst getMaster] isBlock] && ![string match ICG* [[$inst getMaster] getName]]} {
            lappend pins [$inst findITerm [get_property $pin lib_pin_name]]
        }
    }
    return $pins
}

proc every_fourth {items} {
    set kept {}
    for {set index 0} {$index < [llength $items]} {incr index 4} {
        lappend kept [lindex $items $index]
    }
    return $kept
}

set gates {}
set sram_buffers {}
foreach inst [$block getInsts] {
    if {[string match ICG* [[$inst getMaster] getName]] && [[$inst findITerm GCLK] getNet] ne "NULL"} {
        lappend gates $inst
    } elseif {[string match sram_clock_buffer_* [$inst getName]]} {
        lappend sram_buffers $inst
    }
}
for {set pass 1} {$pass <= $balance_passes} {incr pass} {
    update_arrivals
    set target [mean_arrival [every_fourth [register_clock_pins]]]
    set moved 0
    foreach gate $gates {
        set clock_pin [$gate findITerm CLK]
        set arrival [mean_arrival [every_fourth [tree_sinks [[$gate findITerm GCLK] getNet]]]]
        set action ""
        if {$arrival > $target + $balance_tolerance_ps} {
            set parent [driver_of [$clock_pin getNet]]
            if {$parent ne "NULL" && [is_clock_buffer [$parent getInst]]} {
                set higher [[[$parent getInst] findITerm A] getNet]
                $clock_pin disconnect
                $clock_pin connect $higher
                set action "fed from [$higher getName]"
            }
        } elseif {$arrival < $target - $balance_tolerance_ps} {
            lassign [$gate getLocation] x y
            set pad [new_buffer [$gate getName]_delay_$pass $x $y]
            [$pad findITerm A] connect [$clock_pin getNet]
            $clock_pin disconnect
            $clock_pin connect [[$pad findITerm Y] getNet]
            set action "delayed"
        }
        utl::info FLW 89 [format "pass %d: %s at %.1f ps against %.1f ps %s" $pass [$gate getName] $arrival $target $action]
        if {$action ne ""} {
            incr moved
        }
    }

    if {!$moved} break
}

# An SRAM's 50 ps of hold at every input made the hold repair add
# buffers on its buses while its clock came late, as a 25 fF pin
# behind its own buffer does. The SRAM clocks are aimed sram_clock_lead
# before the registers' mean, inside the registers' own spread. Each
# SRAM clock buffer later than that is fed one level higher, and fed
# back where it was if that took the SRAM further from its aim: a
# second step up put u_sb0 18 ps early on placement estimates and
# 48 ps early after routing.
for {set pass 1} {$pass <= $balance_passes} {incr pass} {
    update_arrivals
    set target [expr {[mean_arrival [every_fourth [register_clock_pins]]] - $sram_clock_lead}]
    set moved 0
    set raised {}
    foreach buffer $sram_buffers {
        set pin [lindex [loads_of $buffer] 0]
        set arrival [mean_arrival [list $pin]]
        set parent [driver_of [[$buffer findITerm A] getNet]]
        if {$arrival > $target && $parent ne "NULL" && [is_clock_buffer [$parent getInst]]} {
            set lower [[$buffer findITerm A] getNet]
            [$buffer findITerm A] disconnect
            [$buffer findITerm A] connect [[[$parent getInst] findITerm A] getNet]
            lappend raised [list $buffer $pin $lower $arrival]
        }
    }
    if {[llength $raised]} {
        update_arrivals
    }
    foreach entry $raised {
        lassign $entry buffer pin lower before
        set after [mean_arrival [list $pin]]
        if {abs($after - $target) < abs($before - $target)} {
            utl::info FLW 88 [format "pass %d: %s from %.1f to %.1f ps against %.1f ps, fed from %s" \
                $pass [[$pin getInst] getName] $before $after $target [[[$buffer findITerm A] getNet] getName]]
            incr moved
        } else {
            [$buffer findITerm A] disconnect
            [$buffer findITerm A] connect $lower
            utl::info FLW 88 [format "pass %d: %s stays at %.1f ps against %.1f ps" \
                $pass [[$pin getInst] getName] $before $target]
        }
    }
    if {!$moved} break
}

# ----------------------------------------------------------------------
# Ring clock
# ----------------------------------------------------------------------

# In shift mode one tester clock drives both clock ports and the port
# budgets count from the mean arrival of all registers, which the core
# sets. The ring tree alone came out about 170 ps shorter than the core's
# and missed output hold at the ring ports by 34 ps, so buffers are added
# at its root, one at a time, until its mean arrival meets the core's.
set ring_sinks {}
foreach pin [all_registers -clock ring_clk -clock_pins -edge_triggered] {
    set inst [sta::sta_to_db_inst [$pin instance]]
    lappend ring_sinks [$inst findITerm [get_property $pin lib_pin_name]]
}
set ring_net [[$block findBTerm $ring_clock_port] getNet]
set ring_box [[$block findBTerm $ring_clock_port] getBBox]
update_arrivals
set core_mean [mean_arrival $main_sinks]
set ring_mean [mean_arrival $ring_sinks]
set pads 0
while {$ring_mean < $core_mean - $ring_tolerance_ps && $pads < $max_ring_pads} {
    set pad [odb::dbInst_create $block [[ord::get_db] findMaster $ring_pad_buffer] ring_clock_pad_$pads]
    $pad setLocation [expr {[$ring_box xMin] + $pads * [[$pad getMaster] getWidth]}] [expr {[$ring_box yMax] + 2 * $dbu}]
    $pad setPlacementStatus PLACED
    set net [odb::dbNet_create $block ring_clock_pad_${pads}_net]
    $net setSigType CLOCK
    foreach iterm [$ring_net getITerms] {
        $iterm disconnect
        $iterm connect $net
    }
    [$pad findITerm A] connect $ring_net
    [$pad findITerm Y] connect $net
    incr pads
    update_arrivals
    set ring_mean [mean_arrival $ring_sinks]
}
utl::info FLW 99 [format "ring tree with %d pad buffers: %.1f ps against the core's %.1f ps" $pads $ring_mean $core_mean]

# ----------------------------------------------------------------------
# Timing repair
# ----------------------------------------------------------------------

# Port budgets count from the tree's mean arrival, so the constraints
# are read again now that it stands.
set ::clock_tree_built 1
read_constraints constraints/func.sdc
estimate_parasitics -placement

repair_timing -setup -setup_margin $setup_margin -verbose
repair_hold $hold_margin -verbose
global_connect

detailed_placement
check_placement -verbose
check_macros
check_supplies

estimate_parasitics -placement
report_clock_skew -setup
report_stage 9_cts
write_db $build_dir/9_cts_func.odb

# ----------------------------------------------------------------------
# Shift mode
# ----------------------------------------------------------------------

exec openroad -exit -no_init -threads $threads [file join [file dirname [info script]] 9_shift_hold.tcl] >@ stdout 2>@ stderr
