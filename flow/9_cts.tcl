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
# SRAM clock taps
# ----------------------------------------------------------------------

proc is_clock_buffer {inst} {
    return [regexp {^(BUF|CKINV|INV)\w*_ASAP7_75t_} [[$inst getMaster] getName]]
}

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

proc driver_of {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            return $iterm
        }
    }
    return NULL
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

# Each SRAM clock pin gets a buffer of its own beside the nearest leaf
# buffer of its clock's tree, fed from the same net. It then sees the
# arrival of the registers at its pins, and no leaf carries its load.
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
    lassign [$leaf_buffer getLocation] x y
    $buffer setLocation [expr {$x + [[$leaf_buffer getMaster] getWidth]}] $y
    $buffer setPlacementStatus PLACED
    [$buffer findITerm A] connect $parent
    set net [odb::dbNet_create $block sram_clock_$tap]
    $net setSigType CLOCK
    [$buffer findITerm Y] connect $net
    $pin connect $net
    utl::info FLW 92 [format "%s clock from %s beside %s, %.1f um away" \
        [$inst getName] [$parent getName] [$leaf_buffer getName] [expr {[lindex $best 0] / double($dbu)}]]
    incr tap
}

estimate_parasitics -placement
report_clock_skew -setup

# ----------------------------------------------------------------------
# Timing repair
# ----------------------------------------------------------------------

# Port budgets count from the tree's mean arrival, so the constraints
# are read again now that it stands.
set ::clock_tree_built 1
read_constraints constraints/func.sdc
estimate_parasitics -placement

repair_timing -setup -setup_margin $setup_margin -verbose
repair_timing -hold -hold_margin $hold_margin -verbose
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
