# ======================================================================
# check_fanout.tcl        Register loads through buffers and inverters
# ======================================================================

source [file join [file dirname [info script]] .. flow settings.tcl]

if {![info exists ::env(ODB)] || ![file exists $::env(ODB)]} {
    puts "FAIL input: set ODB to a placed database"
    exit 1
}
read_db $::env(ODB)
set block [ord::get_db_block]

# Buffers, inverters and delay cells pass a load on to their own loads
proc is_repeater {master} {
    return [regexp {^(BUF|INV|CKINV|HB)\w*_ASAP7_75t_} [$master getName]]
}

proc count_loads {net} {
    set loads [llength [$net getBTerms]]
    foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} continue
        set inst [$iterm getInst]
        if {[is_repeater [$inst getMaster]]} {
            foreach output [$inst getITerms] {
                if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
                    incr loads [count_loads [$output getNet]]
                }
            }
        } else {
            incr loads
        }
    }
    return $loads
}

# ----------------------------------------------------------------------
# Registers
# ----------------------------------------------------------------------

# Clock gates drive clock pins only and are not registers here
set counts {}
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {![$master isSequential] || [$master isBlock] || [string match ICG* [$master getName]]} continue
    foreach iterm [$inst getITerms] {
        if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
            lappend counts [list [count_loads [$iterm getNet]] [$inst getName]/[[$iterm getMTerm] getName]]
        }
    }
}
set counts [lsort -integer -decreasing -index 0 $counts]

puts "Registers by loads, counted through buffers and inverters:"
foreach entry [lrange $counts 0 19] {
    puts [format "  %5d  %s" {*}$entry]
}

set over {}
foreach entry $counts {
    if {[lindex $entry 0] > $max_fanout} {
        lappend over $entry
    }
}
set worst [lindex $counts 0 0]
if {[llength $over]} {
    puts "Registers over the limit:"
    foreach entry $over {
        puts [format "  %5d  %s" {*}$entry]
    }
    puts "FAIL fanout: [llength $over] of [llength $counts] register outputs drive more than $max_fanout loads, worst $worst"
    puts "check_fanout: 0 passed, 1 failed"
    exit 1
}
puts "PASS fanout: [llength $counts] register outputs, worst $worst loads against $max_fanout"
puts "check_fanout: 1 passed, 0 failed"
