# ======================================================================
# 4_power.tcl        Tap cells and power grid
# ======================================================================

source [file join [file dirname [info script]] common.tcl]

open_stage $build_dir/3_floorplan.odb

# ----------------------------------------------------------------------
# Tap cells
# ----------------------------------------------------------------------

tapcell -distance $tap_distance \
    -tapcell_master $tap_master -endcap_master $tap_master \
    -halo_width_x $macro_halo -halo_width_y $macro_halo

# ----------------------------------------------------------------------
# Supplies
# ----------------------------------------------------------------------

add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -power VDD -ground VSS

# ----------------------------------------------------------------------
# Core grid
# ----------------------------------------------------------------------

define_pdn_grid -name core -voltage_domains Core -pins $supply_pin_layer
add_pdn_stripe -grid core -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M5 -width 0.12  -spacing 0.072 -pitch 5.4 -offset 0.3
add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 0.096 -pitch 5.4 -offset 0.513
# M6 and M8 run the same way, so M7 straps under the M9 straps carry
# the vias between them. They take about 5% of the M7 tracks.
add_pdn_stripe -grid core -layer M7 -width 0.544 -spacing [expr {$mesh_pitch / 2 - 0.544}] \
    -pitch $mesh_pitch -offset [expr {$mesh_pitch / 4 + ($mesh_width - 0.544) / 2}]
add_pdn_stripe -grid core -layer M8 -width $mesh_width -spacing [expr {$mesh_pitch / 2 - $mesh_width}] \
    -pitch $mesh_pitch -offset [expr {$mesh_pitch / 4}]
add_pdn_stripe -grid core -layer M9 -width $mesh_width -spacing [expr {$mesh_pitch / 2 - $mesh_width}] \
    -pitch $mesh_pitch -offset [expr {$mesh_pitch / 4}]

add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}

# Above M6 the generator's default via arrays break the cut spacing
# rules, so the cut pitch is set for each pair.
add_pdn_connect -grid core -layers {M6 M7} -cut_pitch {0.078 0.078}
add_pdn_connect -grid core -layers {M7 M8}
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch {0.114 0.114}

# ----------------------------------------------------------------------
# SRAM grid
# ----------------------------------------------------------------------

# The SRAM supply pins are M4 bars across the macro, which the core
# grid's M5 straps cross.
define_pdn_grid -name sram -voltage_domains Core -macro -cells $sram_masters \
    -halo [lrepeat 4 $macro_halo]
add_pdn_connect -grid sram -layers {M4 M5}

pdngen

# Every grid shape, and every SRAM supply pin, must join the supply pins
file mkdir $build_dir/reports
foreach net {VDD VSS} {
    if {![check_power_grid -net $net -error_file $build_dir/reports/4_power_$net.rpt]} {
        utl::error FLW 8 "$net grid is not connected, see $build_dir/reports/4_power_$net.rpt"
    }
}
check_supplies

write_db $build_dir/4_power.odb
