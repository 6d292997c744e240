# ======================================================================
# check_vt.tcl        SLVT share of the standard cells
# ======================================================================

source [file join [file dirname [info script]] .. flow settings.tcl]
source [file join [file dirname [info script]] .. flow backend_settings.tcl]

if {![info exists ::env(ODB)] || ![file exists $::env(ODB)]} {
    puts "FAIL input: set ODB to a placed database"
    exit 1
}
read_db $::env(ODB)
set block [ord::get_db_block]

# Taps, fill and decap cells carry no logic and are not counted
set counts [dict create L 0 R 0 SL 0 other 0]
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set name [$master getName]
    if {[$master isBlock] || [regexp {^(TAPCELL|FILLER|DECAP)} $name]} continue
    if {[regexp {_ASAP7_75t_(L|R|SL)$} $name -> flavour]} {
        dict incr counts $flavour
    } else {
        dict incr counts other
    }
}
set cells [tcl::mathop::+ {*}[dict values $counts]]
set share [expr {100.0 * [dict get $counts SL] / max(1, $cells)}]
set detail [format "%.1f%% SLVT of %d cells (LVT %d, RVT %d, SLVT %d)" $share $cells \
    [dict get $counts L] [dict get $counts R] [dict get $counts SL]]

set problems {}
if {!$cells} {
    lappend problems "no standard cells"
}
if {[dict get $counts other]} {
    lappend problems "[dict get $counts other] cells of no known flavour"
}
if {$share > $max_slvt_pct} {
    lappend problems "$detail, limit $max_slvt_pct%"
}
if {[llength $problems]} {
    puts "FAIL slvt_share: [join $problems {; }]"
    puts "check_vt: 0 passed, 1 failed"
    exit 1
}
puts "PASS slvt_share $detail"
puts "check_vt: 1 passed, 0 failed"
