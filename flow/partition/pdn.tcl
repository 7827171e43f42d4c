# ============================================================================
# pdn.tcl : fec_partition power grid, M1 to M6
# ============================================================================

source flow/common/kit.tcl
source flow/partition/settings.tcl
set_thread_count 4

read_db $build_dir/floorplan.odb

# Supply nets
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -power VDD -ground VSS

# Core grid, supply pins on M6
# Every via here (V1 to V5) has the deck's spacing at pdngen's default cut pitch; only V6 and up
# need -cut_pitch, and this grid stops at M6.
define_pdn_grid -name core -pins M6
add_pdn_stripe -grid core -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M5 -width 0.12 -spacing 0.072 -pitch $strap_pitch_m5 -offset 0.3
add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 0.096 -pitch $strap_pitch_m6 \
    -offset $strap_offset_m6
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}

# SRAMs: their M4 supply bars meet the M5 straps that cross them
lassign $sram_halo halo_x halo_y
define_pdn_grid -name sram -macro -cells $kit_sram -halo [list $halo_x $halo_y $halo_x $halo_y]
add_pdn_connect -grid sram -layers {M4 M5}

pdngen

# Supply check
global_connect
set open_pins [count_open_supply_pins]
if {$open_pins > 0} {
    error "$open_pins supply pins are not connected"
}
check_power_grid -net VDD -error_file $build_dir/reports/grid_vdd.rpt
check_power_grid -net VSS -error_file $build_dir/reports/grid_vss.rpt

write_db $build_dir/pdn.odb
