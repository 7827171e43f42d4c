# ============================================================================
# groute.tcl : fec_partition global route and repair
# ============================================================================

source flow/common/kit.tcl
source flow/common/hold.tcl
source flow/partition/settings.tcl
source flow/partition/settings_backend.tcl
set_thread_count $flow_threads

read_db $build_dir/cts.odb
read_kit_liberty
set ::scan_enable_free 1
set ::clock_tree_built 1
read_sdc_strict $func_sdc
set_propagated_clock [all_clocks]
set_kit_routing $min_routing_layer $max_routing_layer $min_clock_layer
set_dont_use $kit_dont_use
set block [ord::get_db_block]

# Global route
set_global_routing_layer_adjustment $min_routing_layer-$max_routing_layer $routing_adjustment
global_route \
    -congestion_iterations 30 \
    -congestion_report_file $build_dir/reports/groute_congestion.rpt \
    -verbose
estimate_parasitics -global_routing

puts "after global route:"
report_worst_slack -max
report_worst_slack -min
report_tns

# Repair on global-route parasitics, rerouting what changed
# Setup repair keeps the buffers of long nets. After legalizing the new cells, the incremental route
# detoured some nets near the SRAM pin corners (-486 ps, against +19.6 ps before legalizing); the
# ECO stage repairs those on extracted parasitics.
global_route -start_incremental
# Slew and capacitance on the global route's parasitics, with a margin, so
# that the routed nets meet the 320 ps limit at SS (partition_signoff_13
# read 63 pins over, up to 529 ps, on nets that met it at placement). No
# wire bound here: with the placement's 50 um bound it buffered 342 routed
# wires with 446 buffers, 15 of which lay over an SRAM and could not be
# legalized (DPL-0036, partition_groute_4).
repair_design -slew_margin 20 -cap_margin 10
repair_timing -setup -setup_margin $setup_margin_ps -skip_buffer_removal
unset_dont_use [get_lib_cells HB*]
repair_timing -hold -hold_margin $hold_margin_ps -setup_margin $setup_margin_ps
mend_hold $hold_margin_ps $hold_delay_cells {}
set_dont_use [get_lib_cells HB*]
# The slew repair's buffers follow the routed wire, and 13 of them lay over
# an SRAM, beyond the legalizer's default reach of 500 sites and 100 rows
# (DPL-0036, partition_groute_5): a reach of 54 um each way.
detailed_placement -max_displacement {1000 200}
check_placement -verbose
global_route -end_incremental -congestion_report_file $build_dir/reports/groute_incremental_congestion.rpt

global_connect
set open_pins [count_open_supply_pins]
if {$open_pins > 0} {
    error "$open_pins supply pins are not connected"
}

# Reports
estimate_parasitics -global_routing
puts "after repair:"
report_worst_slack -max
report_worst_slack -min
report_tns
report_design_area
report_checks -path_delay max -group_path_count 5 -format full_clock_expanded \
    -fields {fanout cap slew} -digits 1 > $build_dir/reports/groute_setup.rpt
report_checks -path_delay min -group_path_count 5 -format full_clock_expanded \
    -fields {fanout cap slew} -digits 1 > $build_dir/reports/groute_hold.rpt

write_guides $build_dir/route.guide
write_db $build_dir/groute.odb
