# ======================================================================
# 2_scan.tcl        Netlist read and scan flop replacement
# ======================================================================

source [file join [file dirname [info script]] common.tcl]

read_kit_lefs
read_libraries
read_verilog $build_dir/1_synth.v
link_design $design_name
set_dont_use $dont_use

set block [ord::get_db_block]
set db    [ord::get_db]

# ----------------------------------------------------------------------
# Scan flop replacement
# ----------------------------------------------------------------------

# OpenROAD's scan_replace crashes on ASAP7, so each plain flop is
# rebuilt here as the scan flop of the same drive and clock edge. Both
# kinds store QN = !D, so with SE low the function is unchanged.
set replaced 0
set scan_flops {}
foreach inst [$block getInsts] {
    set master_name [[$inst getMaster] getName]
    if {![regexp {^DFF([HL])QNx([123])_ASAP7_75t_(\w+)$} $master_name -> edge drive vt]} continue
    set scan_master [$db findMaster SDF${edge}x${drive}_ASAP7_75t_$vt]
    if {$scan_master eq "NULL"} {
        utl::error FLW 11 "no scan twin for $master_name"
    }

    set name [$inst getName]
    set nets {}
    foreach pin {CLK D QN} {
        dict set nets $pin [[$inst findITerm $pin] getNet]
    }
    odb::dbInst_destroy $inst

    set scan_inst [odb::dbInst_create $block $scan_master $name]
    dict for {pin net} $nets {
        if {$net ne "NULL"} {
            [$scan_inst findITerm $pin] connect $net
        }
    }
    lappend scan_flops $scan_inst
    incr replaced
}

set plain [llength [lsearch -all -regexp [lmap inst [$block getInsts] {[$inst getMaster] getName}] {^DFF[HL]Q}]]
if {$plain} {
    utl::error FLW 12 "$plain flops have no scan twin"
}
utl::info FLW 13 "$replaced flops replaced by scan flops"

# ----------------------------------------------------------------------
# Scan enable tree
# ----------------------------------------------------------------------

# SE of every scan flop is reached through a two-level buffer tree, so
# that no net carries more than 32 pins: one net of 22,000 pins makes
# each Steiner update in placement and repair take seconds. Until the
# chains are stitched, SI hangs on the same leaf nets: an open SI is an
# unconstrained endpoint, and there it is constant in func mode.
set scan_enable [$block findNet scan_en]
if {$scan_enable eq "NULL"} {
    utl::error FLW 10 "no scan_en net"
}

# Yosys refuses a netlist in which a cell and a wire share a name, so
# each buffer is named apart from the net it drives.
proc buffer_net {name master input} {
    global block
    set buffer [odb::dbInst_create $block $master ${name}_buffer]
    set net [odb::dbNet_create $block $name]
    [$buffer findITerm A] connect $input
    [$buffer findITerm Y] connect $net
    return $net
}

set leaf_master   [$db findMaster BUFx2_ASAP7_75t_L]
set branch_master [$db findMaster BUFx4_ASAP7_75t_L]
set flops_per_leaf    16
set leaves_per_branch 32

# Flops in name order, so that a leaf mostly serves one register
set scan_flops [lmap pair [lsort -dictionary -index 0 [lmap flop $scan_flops {list [$flop getName] $flop}]] {
    lindex $pair 1
}]
set leaves 0
set branches 0
for {set first 0} {$first < [llength $scan_flops]} {incr first $flops_per_leaf} {
    if {$leaves % $leaves_per_branch == 0} {
        set branch_net [buffer_net scan_enable_branch_$branches $branch_master $scan_enable]
        incr branches
    }
    set leaf_net [buffer_net scan_enable_leaf_$leaves $leaf_master $branch_net]
    foreach flop [lrange $scan_flops $first [expr {$first + $flops_per_leaf - 1}]] {
        [$flop findITerm SE] connect $leaf_net
        [$flop findITerm SI] connect $leaf_net
    }
    incr leaves
}
utl::info FLW 14 "scan enable tree: $branches branches, $leaves leaves"

write_db $build_dir/2_scan.odb
