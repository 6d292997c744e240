# ======================================================================
# 14_timing_model.tcl        Liberty timing model from flat timing
# ======================================================================

source [file join [file dirname [info script]] common.tcl]

set corner $::env(VIEW_CORNER)
set views  $build_dir/views
file mkdir $views

# One corner a session, so that each model sees its own corner's delays
suppress_message STA 1111
suppress_message STA 1140
suppress_message STA 1212
define_corners $corner
foreach file [library_files $corner] {
    read_liberty -corner $corner $file
}
read_db $build_dir/final.odb
set_parasitic_estimates
read_spef $build_dir/final.spef

# The constraints are read before the clocks are propagated, so every
# budget counts from the clock port, which is where the SoC's clock meets
# the model. The derates, case analysis and exceptions stay as read. The
# SoC applies its own uncertainty and drives the ports with its own cells.
set ::timing_view 1
read_constraints constraints/func.sdc
set_propagated_clock [all_clocks]
set_clock_uncertainty 0 [all_clocks]

set clock_ports [get_ports {clk ring_clk}]
set data_inputs {}
foreach port [get_ports -filter "direction == input"] {
    if {[get_full_name $port] ni {clk ring_clk}} {
        lappend data_inputs $port
    }
}
set outputs [get_ports -filter "direction == output"]

# Table axes, in ps and fF
set clock_slews {5 30 80}
set data_slews  {5 30 80}
set loads       {1.44 2.88 5.76 11.52 23.04 46.08 92.16}

# ----------------------------------------------------------------------
# Combinational paths
# ----------------------------------------------------------------------

# The model has no arc from an input to an output, so such a path must
# not exist.
utl::teeStringBegin
report_checks -from [all_inputs] -to [all_outputs] -unconstrained -format end
set log [utl::teeStringEnd]
if {![string match "*No paths found*" $log]} {
    utl::error FLW 150 "an input reaches an output without a register:\n$log"
}

# ----------------------------------------------------------------------
# Measurement
# ----------------------------------------------------------------------

proc ps {seconds} {
    return [sta::time_sta_ui $seconds]
}

# Launch clock of a path from its tag, with rising edges only
proc launch_clock {path} {
    if {![regexp {^\S+ \S+ [v^](?:max|min) (\S+) (\S) } [$path tag] -> clock edge]} {
        utl::error FLW 151 "unexpected path tag [$path tag]"
    }
    if {$edge ne "^"} {
        utl::error FLW 152 "a port path starts at a falling edge of $clock"
    }
    return $clock
}

# Check values of every input, as {port {type clock rf} ps}. A setup or
# recovery value is the data delay from the port plus the check's margin
# less the early clock latency, and a hold or removal value is the late
# clock latency plus the margin less the data delay, so the model's
# check against an ideal clock pin gives the flat slack. A path under
# set_max_delay -ignore_clock_latency has no latency term.
proc input_checks {} {
    global data_inputs
    set found {}
    foreach port $data_inputs {
        set name [get_full_name $port]
        foreach rf {rise fall} {
            foreach side {max min} {
                foreach end [find_timing_paths -${rf}_from $port -path_delay $side \
                                 -group_path_count 1000 -endpoint_path_count 1] {
                    if {![$end is_check] && ![$end is_path_delay]} continue
                    set clock [get_name [$end target_clk]]
                    if {[[$end target_clk_edge] transition] ne "^"} {
                        utl::error FLW 153 "$name is captured at a falling edge of $clock"
                    }
                    set delay [expr {[ps [$end data_arrival_time]] - [ps [[[$end path] start_path] arrival]]}]
                    set margin [ps [$end margin]]
                    set latency [expr {[$end is_path_delay] ? 0.0 : [ps [$end target_clk_delay]]}]
                    set role [$end check_role]
                    if {$side eq "max"} {
                        set type [expr {$role eq "recovery" ? "recovery" : "setup"}]
                        set value [expr {$delay + $margin - $latency}]
                    } else {
                        set type [expr {$role eq "removal" ? "removal" : "hold"}]
                        set value [expr {$latency + $margin - $delay}]
                    }
                    set key [list $type $clock $rf]
                    if {![dict exists $found $name $key] || $value > [dict get $found $name $key]} {
                        dict set found $name $key $value
                    }
                }
            }
        }
    }
    return $found
}

# Clock to output delays and output slews, as {port {side clock rf} {ps slew}}
proc output_delays {} {
    global outputs
    set found {}
    foreach port $outputs {
        set name [get_full_name $port]
        foreach rf {rise fall} {
            foreach side {max min} {
                foreach end [find_timing_paths -${rf}_to $port -path_delay $side -group_path_count 1] {
                    set clock [launch_clock [[$end path] start_path]]
                    set slew [get_property $port slew_${side}_$rf]
                    dict set found $name [list $side $clock $rf] [list [ps [$end data_arrival_time]] $slew]
                }
            }
        }
    }
    return $found
}

# Every input and check, then every output, for each point of the tables
set checks {}
foreach clock_slew $clock_slews {
    set_input_transition $clock_slew $clock_ports
    foreach data_slew $data_slews {
        set_input_transition $data_slew $data_inputs
        dict set checks $clock_slew $data_slew [input_checks]
    }
}
set_input_transition [lindex $data_slews 0] $data_inputs

# A load set after the parasitics are read is timed as if the port's
# net kept its old load (5 ps short at 40 fF), so they are read again.
set delays {}
foreach load $loads {
    set_load $load $outputs
    read_spef $build_dir/final.spef
    foreach clock_slew $clock_slews {
        set_input_transition $clock_slew $clock_ports
        dict set delays $clock_slew $load [output_delays]
    }
}

# Insertion delay from the clock port, earliest and latest register
set_input_transition [lindex $clock_slews 0] $clock_ports
source /opt/signoff/sdc.tcl
set tree {}
foreach clock {clk ring_clk} {
    foreach rf {rise fall} {
        set earliest ""
        set latest ""
        foreach pin [all_registers -clock $clock -clock_pins] {
            if {[[[sta::sta_to_db_inst [$pin instance]] getMaster] isBlock]} continue
            set vertex [lindex [$pin vertices] 0]
            foreach side {min max} {
                dict for {key time} [::clock_arrival::edges $vertex $rf $side] {
                    if {[lindex $key 0] ne $clock || [lindex $key 2] ne $rf} continue
                    set time [ps $time]
                    if {$side eq "min" && ($earliest eq "" || $time < $earliest)} { set earliest $time }
                    if {$side eq "max" && ($latest eq "" || $time > $latest)} { set latest $time }
                }
            }
        }
        dict set tree $clock $rf [list $earliest $latest]
    }
}

# Capacitance of each port's net at this corner, in fF. The late model
# takes the net's total, and the early model the pins' alone, so that
# the SoC's driver is never faster in the first or slower in the second
# than on the routed net.
proc port_capacitance {port side} {
    utl::teeStringBegin
    report_net -corner $::corner [get_full_name $port]
    set log [utl::teeStringEnd]
    set field [expr {$side eq "max" ? "Total" : "Pin"}]
    if {![regexp "$field capacitance: (\[0-9.\]+)(?:-(\[0-9.\]+))?" $log -> low high]} {
        utl::error FLW 154 "no capacitance for [get_full_name $port]"
    }
    return [expr {$side eq "max" && $high ne "" ? $high : $low}]
}

# ----------------------------------------------------------------------
# Liberty
# ----------------------------------------------------------------------

proc row {values} {
    return "\"[join [lmap value $values {format %.3f $value}] {, }]\""
}

# Table of one arc over two axes, from a lookup on each point. An arc
# is left out when its first point has no path, and a gap elsewhere
# stops the model.
proc table {kind template first second lookup} {
    set rows {}
    foreach a $first {
        set row {}
        foreach b $second {
            set value [apply $lookup $a $b]
            if {$value eq ""} {
                if {![llength $rows] && ![llength $row]} {
                    return ""
                }
                utl::error FLW 156 "$kind has no path at $a ps and $b"
            }
            lappend row $value
        }
        lappend rows [row $row]
    }
    return [join [list \
        "          $kind ($template) \{" \
        "            index_1 ([row $first]);" \
        "            index_2 ([row $second]);" \
        "            values ([join $rows ", \\\n                    "]);" \
        "          \}"] \n]
}

set die [[ord::get_db_block] getDieArea]
set area [expr {[$die dx] * [$die dy] / 1e6}]

# Buses and their bits
set buses {}
foreach port [concat $data_inputs $outputs] {
    if {[regexp {^(\w+)\[(\d+)\]$} [get_full_name $port] -> bus bit]} {
        dict lappend buses $bus $bit
    }
}

# One pin group, with its arcs
proc write_pin {out name direction side} {
    global checks delays clock_slews data_slews loads
    puts $out "    pin (\"$name\") \{"
    puts $out "      direction : $direction;"
    if {$direction eq "input"} {
        puts $out "      capacitance : [format %.4f [port_capacitance [get_ports $name] $side]];"
        set first [dict get $checks [lindex $clock_slews 0] [lindex $data_slews 0]]
        set arcs {}
        if {[dict exists $first $name]} {
            foreach key [dict keys [dict get $first $name]] {
                dict set arcs [lrange $key 0 1] 1
            }
        }
        foreach arc [dict keys $arcs] {
            lassign $arc type clock
            puts $out "      timing () \{"
            puts $out "        related_pin : \"$clock\";"
            puts $out "        timing_type : ${type}_rising;"
            foreach rf {rise fall} {
                set lookup [list {a b} [format {
                    set key [list %s %s %s]
                    set values [dict get $::checks $a $b]
                    if {![dict exists $values %s $key]} { return "" }
                    return [dict get $values %s $key]
                } $type $clock $rf $name $name]]
                set text [table ${rf}_constraint check_template $clock_slews $data_slews $lookup]
                if {$text ne ""} {
                    puts $out $text
                }
            }
            puts $out "      \}"
        }
    } else {
        set first [dict get $delays [lindex $clock_slews 0] [lindex $loads 0]]
        set clocks {}
        if {[dict exists $first $name]} {
            foreach key [dict keys [dict get $first $name]] {
                dict set clocks [lindex $key 1] 1
            }
        }
        foreach clock [dict keys $clocks] {
            puts $out "      timing () \{"
            puts $out "        related_pin : \"$clock\";"
            puts $out "        timing_type : rising_edge;"
            foreach rf {rise fall} {
                foreach field {0 1} kind [list cell_$rf ${rf}_transition] {
                    set lookup [list {a b} [format {
                        set key [list %s %s %s]
                        set values [dict get $::delays $a $b]
                        if {![dict exists $values %s $key]} { return "" }
                        return [lindex [dict get $values %s $key] %d]
                    } $side $clock $rf $name $name $field]]
                    set text [table $kind delay_template $clock_slews $loads $lookup]
                    if {$text ne ""} {
                        puts $out $text
                    }
                }
            }
            puts $out "      \}"
        }
    }
    puts $out "    \}"
}

# The late model serves setup and the early one hold, read by the
# timer with read_liberty -max and -min.
foreach side {max min} {
    set library ${design_name}_${corner}_$side
    set out [open $views/$library.lib w]
    puts $out "/* Generated by flow/14_timing_model.tcl from the final database, SPEF and func constraints */"
    puts $out "/* [dict get {max {Late delays, for setup} min {Early delays, for hold}} $side] */"
    puts $out "library ($library) \{"
    puts $out "  delay_model : table_lookup;"
    puts $out "  time_unit : \"1ps\";"
    puts $out "  voltage_unit : \"1V\";"
    puts $out "  current_unit : \"1mA\";"
    puts $out "  pulling_resistance_unit : \"1kohm\";"
    puts $out "  leakage_power_unit : \"1pW\";"
    puts $out "  capacitive_load_unit (1, ff);"
    foreach {attribute value} {input_threshold_pct_rise 50 input_threshold_pct_fall 50
                               output_threshold_pct_rise 50 output_threshold_pct_fall 50
                               slew_lower_threshold_pct_rise 10 slew_lower_threshold_pct_fall 10
                               slew_upper_threshold_pct_rise 90 slew_upper_threshold_pct_fall 90} {
        puts $out "  $attribute : $value;"
    }
    set conditions [dict get {slow {1.0 0.63 100.0} fast {1.0 0.77 0.0}} $corner]
    puts $out "  nom_process : [lindex $conditions 0];"
    puts $out "  nom_voltage : [lindex $conditions 1];"
    puts $out "  nom_temperature : [lindex $conditions 2];"
    puts $out "  voltage_map (VDD, [lindex $conditions 1]);"
    puts $out "  voltage_map (VSS, 0.0);"
    puts $out "  lu_table_template (check_template) \{"
    puts $out "    variable_1 : related_pin_transition;"
    puts $out "    variable_2 : constrained_pin_transition;"
    puts $out "    index_1 ([row $clock_slews]);"
    puts $out "    index_2 ([row $data_slews]);"
    puts $out "  \}"
    puts $out "  lu_table_template (delay_template) \{"
    puts $out "    variable_1 : input_net_transition;"
    puts $out "    variable_2 : total_output_net_capacitance;"
    puts $out "    index_1 ([row $clock_slews]);"
    puts $out "    index_2 ([row $loads]);"
    puts $out "  \}"
    dict for {bus bits} $buses {
        set high [tcl::mathfunc::max {*}$bits]
        set low [tcl::mathfunc::min {*}$bits]
        puts $out "  type ($bus) \{"
        puts $out "    base_type : array;"
        puts $out "    data_type : bit;"
        puts $out "    bit_width : [expr {$high - $low + 1}];"
        puts $out "    bit_from : $high;"
        puts $out "    bit_to : $low;"
        puts $out "  \}"
    }

    puts $out "  cell ($design_name) \{"
    puts $out "    area : [format %.3f $area];"
    puts $out "    is_macro_cell : true;"
    puts $out "    dont_use : true;"
    puts $out "    dont_touch : true;"
    puts $out "    interface_timing : true;"
    foreach {supply type} {VDD primary_power VSS primary_ground} {
        puts $out "    pg_pin ($supply) \{"
        puts $out "      voltage_name : $supply;"
        puts $out "      pg_type : $type;"
        puts $out "    \}"
    }

    # Clock pins, with the earliest and latest register latency
    foreach clock {clk ring_clk} {
        puts $out "    pin (\"$clock\") \{"
        puts $out "      direction : input;"
        puts $out "      clock : true;"
        puts $out "      capacitance : [format %.4f [port_capacitance [get_ports $clock] $side]];"
        foreach path {min max} index {0 1} {
            puts $out "      timing () \{"
            puts $out "        timing_sense : positive_unate;"
            puts $out "        timing_type : ${path}_clock_tree_path;"
            foreach rf {rise fall} {
                puts $out "        cell_$rf (scalar) \{"
                puts $out "          values (\"[format %.3f [lindex [dict get $tree $clock $rf] $index]]\");"
                puts $out "        \}"
            }
            puts $out "      \}"
        }
        puts $out "    \}"
    }

    # Single pins, then buses bit by bit
    foreach port [concat $data_inputs $outputs] {
        set name [get_full_name $port]
        if {[regexp {^\w+\[\d+\]$} $name]} continue
        write_pin $out $name [get_property $port direction] $side
    }
    dict for {bus bits} $buses {
        set direction [get_property [get_ports "$bus\[[lindex $bits 0]\]"] direction]
        puts $out "    bus ($bus) \{"
        puts $out "      bus_type : $bus;"
        puts $out "      direction : $direction;"
        foreach bit [lsort -integer -decreasing $bits] {
            write_pin $out "$bus\[$bit\]" $direction $side
        }
        puts $out "    \}"
    }
    puts $out "  \}"
    puts $out "\}"
    close $out
}

set channel [open $views/${design_name}_${corner}_max.lib]
set arcs [regexp -all {timing \(\)} [read $channel]]
close $channel
utl::info FLW 155 "$corner models: $arcs timing groups each, [llength $data_inputs] inputs, [llength $outputs] outputs"
