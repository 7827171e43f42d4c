# ============================================================================
# finish.tcl : fec_partition fill, final views and parasitics
# ============================================================================

source flow/common/kit.tcl
source flow/partition/settings.tcl
source flow/partition/settings_backend.tcl
set_thread_count $flow_threads

# The third ECO pass's database (flow/partition/eco.tcl)
read_db $build_dir/eco3.odb
read_kit_liberty
set ::clock_tree_built 1
read_sdc_strict $func_sdc
set_propagated_clock [all_clocks]
set_kit_routing $min_routing_layer $max_routing_layer $min_clock_layer
set block [ord::get_db_block]

# Fill
filler_placement $fill_cells
check_placement -verbose
global_connect
set open_pins [count_open_supply_pins]
if {$open_pins > 0} {
    error "$open_pins supply pins are not connected"
}

# Database, DEF and netlist before extraction, which drops the router's patches
write_db $build_dir/final.odb
write_def $build_dir/final.def
write_verilog -remove_cells [concat $fill_cells $kit_tap_cell] $build_dir/final.v

# Parasitics
extract_parasitics -ext_model_file $kit_dir/rcx_patterns.rules
write_spef $build_dir/final.spef
read_spef $build_dir/final.spef

# Timing with extracted parasitics, functional mode
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1
report_tns -digits 1
report_checks -path_delay max -corner slow -group_path_count 5 -format full_clock_expanded \
    -fields {fanout cap slew} -digits 1 > $build_dir/reports/final_setup.rpt
report_checks -path_delay min -corner fast -group_path_count 5 -format full_clock_expanded \
    -fields {fanout cap slew} -digits 1 > $build_dir/reports/final_hold.rpt
report_design_area
