# ======================================================================
# hold_classes.tcl        Hold buffers by the endpoint they delay
# ======================================================================

source [file join [file dirname [info script]] .. flow settings.tcl]

read_db $::env(ODB)
set block [ord::get_db_block]

# A hold buffer counts for the first endpoint class that it reaches
# through buffers and logic
proc endpoint_class {iterm} {
    global sram_masters
    set inst [$iterm getInst]
    set master [[$inst getMaster] getName]
    if {$master in $sram_masters} {
        return sram_input
    }
    set pin [[$iterm getMTerm] getName]
    if {$pin eq "SI"} {
        return scan_input
    }
    if {[string match SDF* $master] || [string match DFF* $master] || [string match DLL* $master]} {
        return register_data
    }
    return other
}

set counts {}
set masters {}
foreach inst [$block getInsts] {
    if {![regexp {^hold\d+} [$inst getName]]} continue
    dict incr masters [[$inst getMaster] getName]
    set class ""
    set queue [list [[$inst findITerm Y] getNet]]
    while {$class eq "" && [llength $queue]} {
        set queue [lassign $queue net]
        if {[llength [$net getBTerms]]} {
            set class port
            break
        }
        foreach iterm [$net getITerms] {
            if {![$iterm isInputSignal]} continue
            set load [$iterm getInst]
            set master [$load getMaster]
            if {![$master isSequential] && ![$master isBlock]} {
                foreach output [$load getITerms] {
                    if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
                        lappend queue [$output getNet]
                    }
                }
            } else {
                set class [endpoint_class $iterm]
                break
            }
        }
    }
    dict incr counts [expr {$class eq "" ? "other" : $class}]
}
puts "HOLD_CLASSES [file tail $::env(ODB)] $counts"
puts "HOLD_MASTERS [file tail $::env(ODB)] $masters"
