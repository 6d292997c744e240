# ======================================================================
# 12_eco.tcl        Timing ECO on the routed database
# ======================================================================

source [file join [file dirname [info script]] backend_common.tcl]

open_stage $build_dir/11_detail_route.odb
set ::clock_tree_built 1
read_constraints constraints/func.sdc
set block [ord::get_db_block]

# ----------------------------------------------------------------------
# Extracted parasitics
# ----------------------------------------------------------------------

proc misses {} {
    set found [dict create \
        setup_ps     [sta::worst_slack -max -corner slow] \
        hold_ps      [sta::worst_slack -min -corner fast] \
        slew         [sta::max_slew_violation_count] \
        capacitance  [sta::max_capacitance_violation_count]]
    utl::info FLW 120 "extracted: $found"
    return [expr {[dict get $found setup_ps] < 0 || [dict get $found hold_ps] < 0 ||
                  [dict get $found slew] || [dict get $found capacitance]}]
}

# ----------------------------------------------------------------------
# Repair rounds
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

extract_to $build_dir/11_detail_route.odb $build_dir/12_eco_0.spef
read_extracted $build_dir/12_eco_0.spef

# The repair sees wire-load estimates on the nets it adds, which came out
# optimistic against extraction, so each round repairs with margins and
# is judged again on a fresh extraction.
#
# No round runs for now. In both routed runs the router stopped in the
# first round on a pin without an access point (DRT-1231), and after the
# retry it ended with 186 markers, shorts among them, so the routed
# database is written through unchanged and its misses stay listed.
set eco_rounds 0
set round 0
while {[misses] && $round < $eco_rounds} {
    incr round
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
    unset_case_analysis [get_ports scan_en]
    repair_design -slew_margin $slew_margin -cap_margin $slew_margin
    set_case_analysis 0 [get_ports scan_en]
    repair_timing -setup -setup_margin $setup_margin
    repair_timing -hold -hold_margin $eco_hold_margin

    # Unchanged cells are locked, so that only new and resized cells
    # move in legalization.
    set locked {}
    foreach inst [$block getInsts] {
        set name [$inst getName]
        if {[dict exists $before $name] && [dict get $before $name] eq [[$inst getMaster] getName] &&
            [$inst getPlacementStatus] eq "PLACED"} {
            $inst setPlacementStatus LOCKED
            lappend locked $inst
        }
    }
    detailed_placement
    foreach inst $locked {
        $inst setPlacementStatus PLACED
    }

    # A net whose pins changed, or whose cells were resized or moved,
    # loses its wires and is routed again. Pin swaps and removed buffers
    # change a net without touching a cell's master or place.
    set changed 0
    foreach net [$block getNets] {
        if {[$net getSigType] in {POWER GROUND} || [$net getWire] eq "NULL"} continue
        set name [$net getName]
        if {[dict exists $signatures $name] && [dict get $signatures $name] eq [net_signature $net]} continue
        odb::dbWire_destroy [$net getWire]
        incr changed
    }
    utl::info FLW 121 "round $round: $changed nets to route again"

    global_route -end_incremental
    route_changed $build_dir/reports/12_route_drc_$round.rpt
    global_connect
    check_placement -verbose
    check_supplies
    write_db $build_dir/12_eco.odb

    extract_to $build_dir/12_eco.odb $build_dir/12_eco_$round.spef
    read_extracted $build_dir/12_eco_$round.spef
}
if {!$round} {
    utl::info FLW 122 "no repair round, misses: [misses]"
    write_db $build_dir/12_eco.odb
}

report_stage 12_eco
