# ======================================================================
# extract_spef.tcl        Parasitics of a routed database, own session
# ======================================================================

source [file join [file dirname [info script]] common.tcl]
source [file join [file dirname [info script]] backend_settings.tcl]

# Extraction drops the router's patches from the database, so it runs in
# a session of its own on a written database. The extraction rules hold
# no via resistance, and the kit's values are set on the cut layers.
foreach name {ODB SPEF} {
    if {![info exists ::env($name)]} {
        utl::error FLW 140 "set ODB and SPEF"
    }
}
read_db $::env(ODB)
set tech [ord::get_db_tech]
dict for {layer ohms} $via_resistance {
    [$tech findLayer $layer] setResistance $ohms
}
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $rcx_rules
write_spef $::env(SPEF)
