# ======================================================================
# common.tcl        Kit loading and checks shared by the stages
# ======================================================================

source [file join [file dirname [info script]] settings.tcl]
set_thread_count $threads

# ----------------------------------------------------------------------
# Kit
# ----------------------------------------------------------------------

proc library_files {corner} {
    global lib_dir vt_tags sram_masters
    set kit_corner [dict get {slow SS fast FF} $corner]
    set files {}
    foreach vt $vt_tags {
        dict for {family release} {AO 211120.lib.gz INVBUF 220122.lib.gz OA 211120.lib.gz
                                   SEQ 220123.lib SIMPLE 211120.lib.gz} {
            lappend files $lib_dir/asap7sc7p5t_${family}_${vt}VT_${kit_corner}_nldm_$release
        }
    }
    # The fakeram views are typical-only, so both corners read the same file
    foreach master $sram_masters {
        lappend files $lib_dir/$master.lib
    }
    return $files
}

proc read_libraries {} {
    # The kit's fast RVT SIMPLE view is a later release whose XOR arcs
    # differ from the slow view's, and the fakeram views are read for
    # both corners.
    suppress_message STA 1111
    suppress_message STA 1140
    suppress_message STA 1212
    define_corners slow fast
    foreach corner {slow fast} {
        foreach file [library_files $corner] {
            read_liberty -corner $corner $file
        }
    }
}

proc read_kit_lefs {} {
    global lef_dir vt_tags sram_masters
    read_lef $lef_dir/asap7_tech_1x_201209.lef
    foreach vt $vt_tags {
        read_lef $lef_dir/asap7sc7p5t_28_${vt}_1x_220121a.lef
    }
    foreach master $sram_masters {
        read_lef $lef_dir/$master.lef
    }
}

proc set_parasitic_estimates {} {
    global platform_dir signal_layers clock_layers
    source $platform_dir/setRC.tcl
    if {[llength [[ord::get_db_block] getTrackGrids]]} {
        set_routing_layers -signal [join $signal_layers -] -clock [join $clock_layers -]
    }
}

proc open_stage {odb} {
    global dont_use
    read_libraries
    read_db $odb
    set_dont_use $dont_use
    set_parasitic_estimates
}

# ----------------------------------------------------------------------
# Hold repair
# ----------------------------------------------------------------------

# The hold buffers go in first. A path whose setup slack cannot take a
# hold buffer's delay is repaired with plain buffers in a second pass.
proc repair_hold {margin args} {
    global hold_buffers
    unset_dont_use $hold_buffers
    repair_timing -hold -hold_margin $margin {*}$args
    set_dont_use $hold_buffers
    repair_timing -hold -hold_margin $margin {*}$args
}

# ----------------------------------------------------------------------
# Constraints
# ----------------------------------------------------------------------

# Every name in the SDC must match, so the read is captured and any
# "not found" warning stops the stage.
proc read_constraints {sdc} {
    utl::teeStringBegin
    set failed [catch {uplevel #0 [list source $sdc]} message]
    set log [utl::teeStringEnd]
    if {$failed} {
        utl::error FLW 1 "$sdc: $message"
    }
    set unmatched [regexp -all -line -inline {^.*STA-\d+.* not found.*$} $log]
    if {[llength $unmatched]} {
        utl::error FLW 2 "$sdc: [llength $unmatched] names match nothing:\n[join $unmatched \n]"
    }
}

proc check_constrained {} {
    utl::teeStringBegin
    check_setup -unconstrained_endpoints -multiple_clock -no_clock -loops -generated_clocks
    set log [utl::teeStringEnd]
    if {[regexp {[1-9]\d* unconstrained endpoints?|register/latch pins? with no clock|multiple clocks|combinational loops?|generated clocks? .*not connected} $log found]} {
        utl::error FLW 3 "check_setup: $found"
    }
}

# ----------------------------------------------------------------------
# Supplies
# ----------------------------------------------------------------------

proc check_supplies {} {
    set block [ord::get_db_block]
    set open {}
    foreach inst [$block getInsts] {
        foreach iterm [$inst getITerms] {
            set type [[$iterm getMTerm] getSigType]
            if {$type ni {POWER GROUND}} continue
            if {[$iterm getNet] eq "NULL"} {
                lappend open [$inst getName]/[[$iterm getMTerm] getName]
            }
        }
    }
    if {[llength $open]} {
        utl::error FLW 4 "[llength $open] supply pins are unconnected, first [lindex $open 0]"
    }
    foreach net {VDD VSS} {
        if {[$block findNet $net] eq "NULL"} {
            utl::error FLW 5 "supply net $net is missing"
        }
    }
}

# ----------------------------------------------------------------------
# Macros
# ----------------------------------------------------------------------

# Each SRAM must be fixed, inside the core, on the row and site grid,
# clear of the others and turned as the floorplan plans it.
proc macro_problems {} {
    global macro_plan sram_masters
    set block [ord::get_db_block]
    set core  [$block getCoreArea]
    set row   [lindex [$block getRows] 0]
    set site  [$row getSite]
    set problems {}
    set placed {}
    foreach inst [$block getInsts] {
        if {[[$inst getMaster] getName] ni $sram_masters} continue
        set name [$inst getName]
        set box  [$inst getBBox]
        if {[$inst getPlacementStatus] ni {FIRM LOCKED COVER}} {
            lappend problems "$name is [$inst getPlacementStatus]"
        }
        if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] ||
            [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
            lappend problems "$name lies outside the core"
        }
        if {([$box xMin] - [$core xMin]) % [$site getWidth] ||
            ([$box yMin] - [$core yMin]) % [$site getHeight]} {
            lappend problems "$name is off the placement grid"
        }
        set orientation ""
        foreach {prefix column row_name planned} $macro_plan {
            if {[regexp "^${prefix}\[./\]" $name]} {
                set orientation $planned
            }
        }
        if {$orientation eq ""} {
            lappend problems "$name has no place in the floorplan"
        } elseif {[$inst getOrient] ne $orientation} {
            lappend problems "$name is [$inst getOrient], planned $orientation"
        }
        foreach other $placed {
            set other_box [$other getBBox]
            if {[$box xMin] < [$other_box xMax] && [$other_box xMin] < [$box xMax] &&
                [$box yMin] < [$other_box yMax] && [$other_box yMin] < [$box yMax]} {
                lappend problems "$name overlaps [$other getName]"
            }
        }
        lappend placed $inst
    }
    if {[llength $placed] != [llength $macro_plan] / 4} {
        lappend problems "[llength $placed] SRAMs found, [expr {[llength $macro_plan] / 4}] planned"
    }
    return $problems
}

proc check_macros {} {
    set problems [macro_problems]
    if {[llength $problems]} {
        utl::error FLW 6 "illegal SRAM placement:\n[join $problems \n]"
    }
}

# ----------------------------------------------------------------------
# Reports
# ----------------------------------------------------------------------

proc report_stage {name} {
    global build_dir sram_masters tap_master
    set block [ord::get_db_block]
    set dbu   [$block getDbUnitsPerMicron]
    set cells 0
    set slvt  0
    set cell_area  0.0
    set macro_area 0.0
    foreach inst [$block getInsts] {
        set master [$inst getMaster]
        set area [expr {[$master getWidth] * [$master getHeight] / double($dbu * $dbu)}]
        if {[$master getName] in $sram_masters} {
            set macro_area [expr {$macro_area + $area}]
        } elseif {[$master getName] ne $tap_master} {
            set cell_area [expr {$cell_area + $area}]
            incr cells
            if {[string match *_SL [$master getName]]} {
                incr slvt
            }
        }
    }
    set core [$block getCoreArea]
    set core_area [expr {[$core dx] * double([$core dy]) / ($dbu * $dbu)}]

    set figures [dict create \
        cells          $cells \
        cell_area_um2  [format %.1f $cell_area] \
        utilization    [format %.4f [expr {($cell_area + $macro_area) / $core_area}]] \
        slvt_pct       [format %.1f [expr {100.0 * $slvt / max(1, $cells)}]] \
        setup_wns_ps   [format %.1f [sta::worst_slack -max -corner slow]] \
        setup_tns_ps   [format %.1f [sta::total_negative_slack -max -corner slow]] \
        hold_wns_ps    [format %.1f [sta::worst_slack -min -corner fast]]]

    file mkdir $build_dir/reports
    set summary [open $build_dir/reports/$name.txt w]
    dict for {key value} $figures {
        puts $summary "$key $value"
    }
    close $summary

    # Report groups by where a path runs; register to register stays in
    # the clock's own group
    set srams [get_cells -filter "ref_name =~ fakeram*"]
    group_path -name input      -from [all_inputs -no_clocks]
    group_path -name output     -to [all_outputs]
    group_path -name sram_read  -from $srams
    group_path -name sram_write -to $srams

    utl::redirectFileBegin $build_dir/reports/$name.rpt
    report_checks -path_delay max -corner slow -group_path_count 10 -endpoint_path_count 1 -format end
    report_checks -path_delay max -corner slow -group_path_count 2 -fields {slew cap fanout}
    report_check_types -max_slew -max_capacitance -violators
    utl::redirectFileEnd
    utl::info FLW 7 "$name: $figures"
}
