# ======================================================================
# 3_floorplan.tcl        Core size, SRAM stacks and pins
# ======================================================================

source [file join [file dirname [info script]] common.tcl]

open_stage $build_dir/2_scan.odb
set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]

# ----------------------------------------------------------------------
# Core size
# ----------------------------------------------------------------------

set cell_area  0.0
set macro_area 0.0
set srams      {}
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set area [expr {[$master getWidth] * [$master getHeight] / double($dbu * $dbu)}]
    if {[$master getName] in $sram_masters} {
        set macro_area [expr {$macro_area + $area}]
        lappend srams $inst
    } else {
        set cell_area [expr {$cell_area + $area}]
    }
}
if {[llength $srams] != [llength $macro_plan] / 4} {
    utl::error FLW 20 "found [llength $srams] SRAMs, the floorplan places [expr {[llength $macro_plan] / 4}]"
}

# The frozen core must still hold the north band, the two SRAMs of a
# column and the south band, and the netlist must fill it to the target
# utilization.
set sram_height  [expr {[[[lindex $srams 0] getMaster] getHeight] / double($dbu)}]
set stack_height [expr {2 * $sram_height + $sram_gap}]
set utilization  [expr {($cell_area + $macro_area) / ($core_width * $core_height)}]
if {$core_height < $north_band + $stack_height + $south_band_min + $macro_step_y} {
    utl::error FLW 22 "core height $core_height um does not hold the SRAM stacks and both bands"
}
if {abs($utilization - $target_utilization) > $utilization_margin} {
    utl::error FLW 23 [format "utilization %.1f%% of the frozen core, target %.0f%%" \
        [expr {100 * $utilization}] [expr {100 * $target_utilization}]]
}
if {max($core_width, $core_height) / min($core_width, $core_height) > $max_aspect} {
    utl::error FLW 24 "core aspect above $max_aspect"
}
set die_width   [expr {$core_width + 2 * $core_margin}]
set die_height  [expr {$core_height + 2 * $core_margin}]

utl::info FLW 21 [format "cells %.0f um2, SRAMs %.0f um2, core %.2f x %.2f um, utilization %.1f%%" \
    $cell_area $macro_area $core_width $core_height [expr {100 * $utilization}]]

initialize_floorplan -site $site_name \
    -die_area  [list 0 0 $die_width $die_height] \
    -core_area [list $core_margin $core_margin [expr {$core_margin + $core_width}] [expr {$core_margin + $core_height}]]
source $platform_dir/openRoad/make_tracks.tcl
set_routing_layers -signal [join $signal_layers -] -clock [join $clock_layers -]

# ----------------------------------------------------------------------
# SRAM stacks
# ----------------------------------------------------------------------

# Left edge of each column's widest SRAM, counted from the core edge
# that the column's outer SRAMs stand on
set core_left   $core_margin
set core_right  [expr {$core_margin + $core_width}]
set stack_top   [expr {$core_margin + $core_height - $north_band}]

proc master_width {name} {
    global dbu
    return [expr {[[[ord::get_db] findMaster $name] getWidth] / double($dbu)}]
}
set narrow [master_width fakeram_256x128]
set wide   [master_width fakeram7_256x256]

set column_left [dict create \
    west_outer $core_left \
    west_inner [expr {$core_left + $narrow + $bank_channel}] \
    east_outer [expr {$core_right - $wide}] \
    east_inner [expr {$core_right - 2 * $wide - $buffer_channel}]]
set row_top [dict create \
    north $stack_top \
    south [expr {$stack_top - $sram_height - $sram_gap}]]

foreach {prefix column row orientation} $macro_plan {
    set found {}
    foreach inst $srams {
        if {[regexp "^${prefix}\[./\]" [$inst getName]]} {
            lappend found $inst
        }
    }
    if {[llength $found] != 1} {
        utl::error FLW 22 "$prefix matches [llength $found] SRAMs"
    }
    set inst   [lindex $found 0]
    set width  [expr {[[$inst getMaster] getWidth] / double($dbu)}]
    set height [expr {[[$inst getMaster] getHeight] / double($dbu)}]

    # East columns keep their east edges aligned, so u_fl stands
    # against its channel like u_buf0. Rounding to the grid only ever
    # widens a channel.
    set x [dict get $column_left $column]
    if {[string match west_* $column]} {
        set x [expr {ceil($x / $macro_step_x - 1e-9) * $macro_step_x}]
    } else {
        set x [expr {$x + $wide - $width}]
        set x [expr {floor($x / $macro_step_x + 1e-9) * $macro_step_x}]
    }
    set y [expr {floor(([dict get $row_top $row] - $height) / $macro_step_y + 1e-9) * $macro_step_y}]

    place_macro -macro_name [$inst getName] -location [list $x $y] -orientation $orientation -exact
    $inst setPlacementStatus FIRM
    set halo [expr {round($macro_halo * $dbu)}]
    odb::dbBox_create $inst $halo $halo $halo $halo
}

cut_rows -halo_width_x $macro_halo -halo_width_y $macro_halo
check_macros

# ----------------------------------------------------------------------
# Channel mouths
# ----------------------------------------------------------------------

# Soft blockages over both ends of each channel keep the global placer
# from packing the mouths, where the channel's wires leave.
proc add_mouth_blockages {left right} {
    global dbu mouth_depth stack_top stack_height macro_halo block
    set bottom [expr {$stack_top - $stack_height}]
    foreach {low high} [list $bottom [expr {$bottom + $mouth_depth}] [expr {$stack_top - $mouth_depth}] $stack_top] {
        set blockage [odb::dbBlockage_create $block \
            [expr {round($left * $dbu)}] [expr {round($low * $dbu)}] \
            [expr {round($right * $dbu)}] [expr {round($high * $dbu)}]]
        $blockage setSoft
    }
}
add_mouth_blockages [expr {$core_left + $narrow}] [dict get $column_left west_inner]
add_mouth_blockages [expr {[dict get $column_left east_inner] + $wide}] [dict get $column_left east_outer]

# ----------------------------------------------------------------------
# Pins
# ----------------------------------------------------------------------

# Bus bits in index order, each port group spread evenly over its span
suppress_message PPL 70

proc ports_of {names} {
    set ports {}
    foreach name $names {
        set bits [lsort -dictionary [lmap term [[ord::get_db_block] getBTerms] {
            set term_name [$term getName]
            if {![regexp "^${name}(\\\[\\d+\\\])?$" $term_name]} continue
            set term_name
        }]]
        if {![llength $bits]} {
            utl::error FLW 23 "no port $name"
        }
        lappend ports {*}$bits
    }
    return $ports
}

proc place_row {ports left right y} {
    global pin_layer pin_size
    set step [expr {($right - $left) / max(1, [llength $ports])}]
    set x [expr {$left + $step / 2}]
    foreach port $ports {
        place_pin -pin_name $port -layer $pin_layer -location [list $x $y] -pin_size $pin_size -force_to_die_boundary
        set x [expr {$x + $step}]
    }
}

set centre [expr {$die_width / 2}]
place_row [ports_of $north_pins_west] $core_left [expr {$centre - $centre_gap}] $die_height
place_row [ports_of $north_pins_centre] [expr {$centre - $centre_gap}] [expr {$centre + $centre_gap}] $die_height
place_row [ports_of $north_pins_east] [expr {$centre + $centre_gap}] $core_right $die_height
place_row [ports_of $south_pins] [expr {$centre - 0.25 * $core_width}] [expr {$centre + 0.25 * $core_width}] 0

set unplaced [lmap term [$block getBTerms] {
    if {[$term getFirstPinPlacementStatus] ne "NONE" || [[$term getNet] getSigType] in {POWER GROUND}} continue
    $term getName
}]
if {[llength $unplaced]} {
    utl::error FLW 24 "pins without a side: $unplaced"
}

write_db $build_dir/3_floorplan.odb
