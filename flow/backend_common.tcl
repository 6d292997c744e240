# ======================================================================
# backend_common.tcl        Extraction and routing shared by back-end stages
# ======================================================================

set flow_dir [file dirname [info script]]
source [file join $flow_dir common.tcl]
source [file join $flow_dir backend_settings.tcl]

# ----------------------------------------------------------------------
# Extracted parasitics
# ----------------------------------------------------------------------

proc extract_to {odb spef} {
    global threads flow_dir
    set ::env(ODB)  $odb
    set ::env(SPEF) $spef
    exec openroad -exit -no_init -threads $threads [file join $flow_dir extract_spef.tcl] >@ stdout 2>@ stderr
}

# Each corner reads the file on its own
proc read_extracted {spef} {
    foreach corner {slow fast} {
        read_spef -corner $corner $spef
    }
}

# ----------------------------------------------------------------------
# Detailed route
# ----------------------------------------------------------------------

# The layers are the block's, from set_routing_layers in open_stage
proc route_details {report} {
    global route_iterations
    detailed_route \
        -droute_end_iter $route_iterations \
        -output_drc $report \
        -verbose 1
}

# On a routed database, detailed_route can stop on a pin without an
# access point (DRT-1231). The net on that pin loses its wires too, and
# the route starts again, at most three times.
proc route_changed {report} {
    set block [ord::get_db_block]
    for {set attempt 1} {$attempt <= 3} {incr attempt} {
        utl::teeStringBegin
        set failed [catch {route_details $report} message]
        set log [utl::teeStringEnd]
        if {!$failed} {
            return
        }
        set pins [regexp -all -inline {Pin (\S+) does not have access point} $log]
        if {![llength $pins]} {
            error $message
        }
        foreach {line pin} $pins {
            set slash [string last / $pin]
            set name  [string range $pin 0 [expr {$slash - 1}]]
            set inst  [$block findInst $name]
            if {$inst eq "NULL"} {
                set inst [$block findInst [string map {\\ ""} $name]]
            }
            if {$inst eq "NULL"} {
                error "DRT-1231 on $pin, which the database does not hold"
            }
            set net [[$inst findITerm [string range $pin [expr {$slash + 1}] end]] getNet]
            utl::warn FLW 150 "attempt $attempt: $pin had no access point, [$net getName] is routed again"
            if {[$net getWire] ne "NULL"} {
                odb::dbWire_destroy [$net getWire]
            }
        }
    }
    error "detailed_route failed three times on pins without an access point"
}
