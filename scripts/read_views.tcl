# ======================================================================
# read_views.tcl        Hand-off views read back in a fresh session
# ======================================================================

source [file join [file dirname [info script]] .. flow common.tcl]

set views  $::env(VIEWS)
set corner $::env(VIEW_CORNER)
set kind   $::env(VIEW_KIND)

proc fail {message} {
    puts "FAIL $message"
    exit 1
}

# ----------------------------------------------------------------------
# Model or flat netlist
# ----------------------------------------------------------------------

suppress_message STA 1111
suppress_message STA 1140
suppress_message STA 1212
define_corners $corner
if {$kind eq "model"} {
    read_lef $lef_dir/asap7_tech_1x_201209.lef
    read_lef $views/$design_name.lef
    set master [[ord::get_db] findMaster $design_name]
    if {$master eq "NULL" || ![$master isBlock]} {
        fail "the abstract holds no block $design_name"
    }
    set lef_pins 0
    foreach mterm [$master getMTerms] {
        if {[$mterm getSigType] ni {POWER GROUND}} {
            incr lef_pins
        }
    }
    foreach file [library_files $corner] {
        if {[string match *INVBUF_L* $file]} {
            read_liberty -corner $corner $file
        }
    }
    # The late model for setup and the early one for hold
    read_liberty -corner $corner -max $views/${design_name}_${corner}_max.lib
    read_liberty -corner $corner -min $views/${design_name}_${corner}_min.lib
    set lib_pins {}
    foreach side {max min} {
        set library ${design_name}_${corner}_$side
        if {[get_lib_cells -quiet $library/$design_name] eq ""} {
            fail "$library holds no cell $design_name"
        }
        # Buses are pins of the model too, beside their bits
        set names [lmap pin [get_lib_pins $library/$design_name/*] {get_name $pin}]
        set count [llength [lsearch -all -inline -glob $names {*\[*}]]
        foreach name $names {
            if {![string match {*\[*} $name] && [lsearch -glob $names "$name\\\[*"] < 0} {
                incr count
            }
        }
        lappend lib_pins $count
    }
    puts [format "LEF %s: %.2f x %.2f um, %d signal pins; Liberty %s: %d and %d pins" $design_name \
        [expr {[$master getWidth] / 1000.0}] [expr {[$master getHeight] / 1000.0}] $lef_pins $corner {*}$lib_pins]
    if {[lindex $lib_pins 0] != $lef_pins || [lindex $lib_pins 1] != $lef_pins} {
        fail "the LEF has $lef_pins pins and the $corner models [join $lib_pins { and }]"
    }
    read_verilog $::env(WRAPPER)
    link_design ${design_name}_wrapper
    source [file join [file dirname [info script]] view_compare.sdc]
} else {
    foreach file [library_files $corner] {
        read_liberty -corner $corner $file
    }
    read_kit_lefs
    read_verilog $::env(NETLIST)
    link_design $design_name

    # The block's own constraints, read before the clocks are propagated
    # so that the budgets count from the clock ports
    set ::timing_view 1
    read_constraints constraints/func.sdc
}

# Both sides see the same drive: the constraints' buffer on every data
# input and a 20 ps edge at the clock ports, between the model's table
# points. The loads and drives are set before the parasitics are read.
set clock_ports [get_ports {clk ring_clk}]
set data_inputs {}
foreach port [get_ports -filter "direction == input"] {
    if {[get_full_name $port] ni {clk ring_clk}} {
        lappend data_inputs $port
    }
}
set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin Y $data_inputs
set_input_transition 20 $clock_ports
if {$kind eq "flat"} {
    read_spef $::env(SPEF)
}
set_propagated_clock [all_clocks]

# ----------------------------------------------------------------------
# Every port arc
# ----------------------------------------------------------------------

# Worst slack of each arc, by port, check, data edge and clock. Recovery
# and max delay checks count as setup, removal as hold.
proc launch_clock {path} {
    regexp {^\S+ \S+ [v^](?:max|min) (\S+) } [$path tag] -> clock
    return $clock
}

set worst {}
foreach port [get_ports -filter "direction == input || direction == output"] {
    set name [get_full_name $port]
    if {$name in {clk ring_clk}} continue
    set direction [get_property $port direction]
    foreach rf {rise fall} {
        foreach side {max min} {
            set type [expr {$side eq "max" ? "setup" : "hold"}]
            if {$direction eq "input"} {
                set ends [find_timing_paths -${rf}_from $port -path_delay $side \
                              -group_path_count 1000 -endpoint_path_count 4]
            } else {
                set ends [find_timing_paths -${rf}_to $port -path_delay $side -group_path_count 1]
            }
            foreach end $ends {
                if {$direction eq "input"} {
                    if {![$end is_check] && ![$end is_path_delay]} continue
                    set clock [get_name [$end target_clk]]
                } else {
                    set clock [launch_clock [[$end path] start_path]]
                }
                set key [list $name $direction $type $rf $clock]
                set slack [sta::time_sta_ui [$end slack]]
                if {![dict exists $worst $key] || $slack < [dict get $worst $key]} {
                    dict set worst $key $slack
                }
            }
        }
    }
}
dict for {key slack} $worst {
    puts [format "ARC %s %s %s %s %s %s %s %.2f" $kind $corner {*}$key $slack]
}
puts "ARCS $kind $corner [dict size $worst]"
