# ============================================================================
# groute_balance.tcl : gated clock drivers sized again on global-route parasitics
# ============================================================================
# Trial script, not part of the flow; run from a tree with the balance
# procedures (runs/trials/partition_tree/partition_cts_balanced.patch).
# Reads groute.odb of PARTITION_BUILD, routes it globally again as
# groute.tcl does, sizes each gate's buffer and each free leaf again on the
# global route's parasitics (balance_gated_trees), legalizes, routes the
# changed nets incrementally and writes groute_balanced.odb.

source flow/common/kit.tcl
source flow/common/hold.tcl
source flow/common/clock.tcl
source flow/partition/settings.tcl
source flow/partition/settings_backend.tcl
set_thread_count $flow_threads

read_db $build_dir/groute.odb
read_kit_liberty
set ::scan_enable_free 1
set ::clock_tree_built 1
read_sdc_strict $func_sdc
set_propagated_clock [all_clocks]
set_kit_routing $min_routing_layer $max_routing_layer $min_clock_layer
set_dont_use $kit_dont_use
set_global_routing_layer_adjustment $min_routing_layer-$max_routing_layer $routing_adjustment
global_route -congestion_iterations 30
estimate_parasitics -global_routing
puts "before: register mean [format %.1f [register_mean_arrival_ps $kit_sram]] ps"
report_worst_slack -max
report_worst_slack -min

global_route -start_incremental
balance_gated_trees $gated_clock_buffers $gated_clock_slew_ps $gated_clock_tolerance_ps -global_routing
detailed_placement
check_placement -verbose
global_route -end_incremental -congestion_report_file $build_dir/reports/groute_balance_congestion.rpt
estimate_parasitics -global_routing
puts "after: register mean [format %.1f [register_mean_arrival_ps $kit_sram]] ps"
report_worst_slack -max
report_worst_slack -min
write_db $build_dir/groute_balanced.odb
