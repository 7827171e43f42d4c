# ============================================================================
# budget.tcl : budget lines of the routed top, both estimates
# ============================================================================
#
# Diagnostic of the top's clock (runs/top_backend.rst, section 20), run from the
# project's root with openroad -no_init -exit and the variables KIT_LIB_DIR, TOP_BUILD,
# TOP_PARTITION_LEF, TOP_PARTITION_LIB_SLOW and TOP_PARTITION_LIB_FAST set as in
# mk/flow_top.mk. It writes nothing into the build; tables go to the folder TRACE_OUT.

source flow/top/views.tcl
source flow/top/clock_budget.tcl
set out_dir $::env(TOP_BUILD)
set_thread_count 4
read_top_liberty
read_db $out_dir/5_route.odb
set ::clock_tree_built 1
read_flow_constraints
source $kit_dir/setRC.tcl
set_wire_rc -clock -layer M5
set_propagated_clock [all_clocks]
estimate_parasitics -placement
sta::worst_slack_cmd max
puts [budget_line "placement estimate"]
read_spef $out_dir/5_eco_route_input.spef
sta::worst_slack_cmd max
puts [budget_line "extracted"]
foreach corner {fast} {
  puts "fast pins [lmap i {0 1 2 3} {format %.1f [arrival_ps u_partition$i/clk fast]}]"
}
