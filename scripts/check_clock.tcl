# ======================================================================
# check_clock.tcl        Core clock insertion, skew and port registers
# ======================================================================

source [file join [file dirname [info script]] .. flow common.tcl]
source [file join [file dirname [info script]] .. flow backend_settings.tcl]

if {![info exists ::env(ODB)] || ![file exists $::env(ODB)]} {
    puts "FAIL input: set ODB to a database with a clock tree"
    exit 1
}
open_stage $::env(ODB)
set ::clock_tree_built 1
read_constraints constraints/func.sdc
if {[info exists ::env(SPEF)]} {
    if {![file exists $::env(SPEF)]} {
        puts "FAIL input: no parasitics $::env(SPEF)"
        exit 1
    }
    foreach corner {slow fast} {
        read_spef -corner $corner $::env(SPEF)
    }
    set source "extracted parasitics"
} else {
    set_wire_rc -clock -layer $cts_wire_layer
    estimate_parasitics -placement
    set source "placement estimates"
}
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
# Arrivals
# ----------------------------------------------------------------------

# Latency of the rising clock edge at a pin, in ps, for one corner and
# one side (max late, min early)
proc latency {pin corner side} {
    set vertex [lindex [[sta::get_port_pin_error pin $pin] vertices] 0]
    set found ""
    set paths [$vertex path_iterator rise $side]
    while {[$paths has_next]} {
        set path [$paths next]
        if {![regexp {^\S+ (\S+) \S+ (\S+) \^ \(clock prop} [$path tag] -> path_corner clock]} continue
        if {$path_corner ne $corner || $clock ne "clk"} continue
        set time [sta::time_sta_ui [$path arrival]]
        if {$found eq "" || ($side eq "max" ? $time > $found : $time < $found)} {
            set found $time
        }
    }
    $paths finish
    return $found
}

# Arrivals are searched once before the paths are walked
sta::worst_slack_cmd max
set registers {}
foreach pin [all_registers -clock clk -clock_pins -edge_triggered] {
    set inst [sta::sta_to_db_inst [$pin instance]]
    if {[[$inst getMaster] isBlock] || [string match ICG* [[$inst getMaster] getName]]} continue
    lappend registers $pin
}
set srams {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] in $sram_masters} {
        lappend srams [get_pins [$inst getName]/$sram_clock_pin]
    }
}

# Each pin's arrival is taken midway between its early and late latency,
# as the port budgets take it, so the 5% derates of the constraints are
# not counted as tree delay. The late arrival is printed beside it.
set problems {}
set arrival {}
set late {}
foreach pin [concat $registers $srams] {
    set early_time [latency $pin slow min]
    set late_time  [latency $pin slow max]
    if {$early_time eq "" || $late_time eq ""} {
        lappend problems "[get_full_name $pin] has no propagated clk arrival"
    } else {
        dict set arrival [get_full_name $pin] [expr {($early_time + $late_time) / 2.0}]
        lappend late $late_time
    }
}
if {![llength $registers] || [llength $srams] != [llength $macro_plan] / 4} {
    lappend problems "[llength $registers] registers and [llength $srams] SRAM clock pins on clk"
}
result arrivals $problems "[llength $registers] registers and [llength $srams] SRAMs on clk, $source"
if {[llength $problems]} {
    puts "check_clock: $passed passed, $failed failed"
    exit 1
}

# ----------------------------------------------------------------------
# Insertion delay and skew at the slow corner
# ----------------------------------------------------------------------

set times    [dict values $arrival]
set latest   [tcl::mathfunc::max {*}$times]
set earliest [tcl::mathfunc::min {*}$times]
set ranked   [lsort -real -stride 2 -index 1 $arrival]
set problems {}
if {$latest > $max_insertion_ps} {
    lappend problems [format "%.1f ps at %s, limit %d" $latest [lindex $ranked end-1] $max_insertion_ps]
}
result insertion $problems [format "%.1f ps latest, %.1f ps earliest, %.1f ps latest with the late derate" \
    $latest $earliest [tcl::mathfunc::max {*}$late]]

set problems {}
set skew [expr {$latest - $earliest}]
if {$skew > $max_skew_ps} {
    lappend problems [format "%.1f ps from %s to %s, limit %d" $skew [lindex $ranked 0] [lindex $ranked end-1] $max_skew_ps]
}
set sram_times [lmap pin $srams {dict get $arrival [get_full_name $pin]}]
result skew $problems [format "%.1f ps, SRAM clock pins %.1f to %.1f ps" $skew \
    [tcl::mathfunc::min {*}$sram_times] [tcl::mathfunc::max {*}$sram_times]]

# ----------------------------------------------------------------------
# Stream port registers
# ----------------------------------------------------------------------

# The port budgets count from the mean arrival over the registers, each
# taken midway between its early and late latency, at every corner. The
# mean is the one the constraints use: over every register and latch of
# clk, clock gates and SRAMs aside, with the constraints' driver on the
# clock port.
set inputs  [get_ports -filter "direction == input" $stream_ports]
set outputs [get_ports -filter "direction == output" $stream_ports]
set port_registers [dict create]
foreach pin [get_fanout -from $inputs -endpoints_only -flat] {
    foreach clock_pin [get_pins -of_objects [get_cells [get_full_name [$pin instance]]]] {
        if {[get_property $clock_pin is_register_clock]} {
            dict set port_registers [get_full_name $clock_pin] $clock_pin
        }
    }
}
foreach pin [get_fanin -to $outputs -startpoints_only -flat] {
    if {[get_property $pin is_register_clock]} {
        dict set port_registers [get_full_name $pin] $pin
    }
}
# Sign-off and the views read the constraints one corner a session, so
# each corner's budgets reference the register nearest that corner's
# mean, with ties taken by name as the constraints take them.
proc reference_register {clock corner} {
    lassign [::clock_arrival::measure $clock] name pins means
    set mean [dict get $means $corner]
    set ranked {}
    dict for {pin corners} $pins {
        set rising [::clock_arrival::at_vertex [lindex [$pin vertices] 0] rise 1]
        if {![dict exists $rising $clock $corner]} continue
        lappend ranked [list [expr {abs([dict get $rising $clock $corner] - $mean)}] [get_full_name $pin]]
    }
    return [lindex [lsort -real -index 0 [lsort -index 1 $ranked]] 0 1]
}

set problems {}
set details {}
foreach corner {slow fast} {
    set middle {}
    foreach pin $registers {
        set early [latency $pin $corner min]
        set late_time [latency $pin $corner max]
        dict set middle [get_full_name $pin] [expr {($early + $late_time) / 2.0}]
    }
    set mean [mean_clock_arrival clk $corner]
    set worst 0.0
    set worst_pin ""
    dict for {name pin} $port_registers {
        if {![dict exists $middle $name]} continue
        set off [expr {[dict get $middle $name] - $mean}]
        if {abs($off) > abs($worst)} {
            set worst $off
            set worst_pin $name
        }
        if {abs($off) > $port_window_ps} {
            lappend problems [format "%s %+.1f ps from the %s mean" $name $off $corner]
        }
    }
    lappend details [format "%s mean %.1f ps, worst %+.1f ps, reference %s" $corner $mean $worst \
        [reference_register clk $corner]]
}
if {![dict size $port_registers]} {
    lappend problems "no register found on the stream ports"
}
result port_registers $problems "[dict size $port_registers] registers, [join $details {; }]"

puts "check_clock: $passed passed, $failed failed"
exit [expr {$failed > 0}]
