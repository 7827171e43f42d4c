# ============================================================================
# pdn.tcl : supply grid of the top level
# ============================================================================

source flow/top/views.tcl
set out_dir $::env(TOP_BUILD)
set_thread_count 4

read_db $out_dir/2_floorplan.odb

source flow/top/grid.tcl

# ----------------------------------------------------------------------------
# Checks
# ----------------------------------------------------------------------------

if {[count_open_supply_pins] > 0} {
    error "supply pins without a net"
}
check_power_grid -net VDD
check_power_grid -net VSS

write_db $out_dir/3_pdn.odb
