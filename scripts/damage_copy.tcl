# ======================================================================
# damage_copy.tcl        Damaged database copies for the own checks
# ======================================================================

source [file join [file dirname [info script]] .. flow settings.tcl]

foreach name {ODB OUT FAULT_KIND} {
    if {![info exists ::env($name)]} {
        puts "set ODB, OUT and FAULT_KIND"
        exit 1
    }
}
read_db $::env(ODB)
set db    [ord::get_db]
set block [ord::get_db_block]

proc output_net {inst} {
    foreach iterm [$inst getITerms] {
        if {[$iterm isOutputSignal]} {
            return [$iterm getNet]
        }
    }
    return NULL
}

switch $::env(FAULT_KIND) {
    clock {
        # Four delay cells ahead of the clock pin of one core register
        foreach inst [$block getInsts] {
            if {[string match SDFH* [[$inst getMaster] getName]] &&
                [string match clknet_leaf*clk_regs [[[$inst findITerm CLK] getNet] getName]]} break
        }
        set pin  [$inst findITerm CLK]
        set net  [$pin getNet]
        lassign [$inst getLocation] x y
        $pin disconnect
        for {set k 0} {$k < 4} {incr k} {
            set delay [odb::dbInst_create $block [$db findMaster HB4xp67_ASAP7_75t_L] fault_delay_$k]
            $delay setLocation $x $y
            $delay setPlacementStatus PLACED
            [$delay findITerm A] connect $net
            set net [odb::dbNet_create $block fault_clock_$k]
            [$delay findITerm Y] connect $net
        }
        $pin connect $net
        puts "[$inst getName] clocked through four delay cells"
    }
    vt {
        # Every third logic cell turned SLVT
        read_lef $lef_dir/asap7sc7p5t_28_SL_1x_220121a.lef
        set count 0
        set swapped 0
        foreach inst [$block getInsts] {
            set name [[$inst getMaster] getName]
            if {![regexp {^(.*_ASAP7_75t_)[LR]$} $name -> stem] || [regexp {^(TAPCELL|FILLER|DECAP)} $name]} continue
            if {[incr count] % 3} continue
            set twin [$db findMaster ${stem}SL]
            if {$twin ne "NULL" && [$inst swapMaster $twin]} {
                incr swapped
            }
        }
        puts "$swapped cells turned SLVT"
    }
    scan {
        # The first lockup latch taken out, its chain joined across it
        foreach inst [$block getInsts] {
            if {[string match DLL* [[$inst getMaster] getName]]} break
        }
        set input  [[$inst findITerm D] getNet]
        set output [output_net $inst]
        foreach iterm [$output getITerms] {
            if {[$iterm isInputSignal]} {
                $iterm disconnect
                $iterm connect $input
            }
        }
        puts "[$inst getName] removed"
        odb::dbInst_destroy $inst
        odb::dbNet_destroy $output
    }
    layers {
        # A signal wire on M8
        set net [odb::dbNet_create $block fault_wire]
        set encoder [odb::dbWireEncoder]
        $encoder begin [odb::dbWire_create $net]
        $encoder newPath [[ord::get_db_tech] findLayer M8] ROUTED
        $encoder addPoint 20000 20000
        $encoder addPoint 40000 20000
        $encoder end
        puts "fault_wire drawn on M8"
    }
    default {
        puts "unknown fault kind $::env(FAULT_KIND)"
        exit 1
    }
}
write_db $::env(OUT)
