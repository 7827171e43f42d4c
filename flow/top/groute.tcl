# ============================================================================
# groute.tcl : global route of the top with incremental repair
# ============================================================================

source flow/top/views.tcl
source flow/common/hold.tcl
set out_dir $::env(TOP_BUILD)
set_thread_count 4

read_top_liberty
read_db $out_dir/4_3_repair.odb
set ::clock_tree_built 1
read_flow_constraints
set_dont_use $flow_dont_use

# Hold as in the repair after the tree
set hold_margin_ps   6
set hold_delay_cells {HB1xp67_ASAP7_75t_L HB2xp67_ASAP7_75t_L HB3xp67_ASAP7_75t_L HB4xp67_ASAP7_75t_L}
unset_dont_use [get_lib_cells */HB*]
source $kit_dir/setRC.tcl
set_wire_rc -clock -layer M5
set_propagated_clock [all_clocks]

set report $out_dir/reports/groute.txt
file delete $report

# ----------------------------------------------------------------------------
# Routing layers
# ----------------------------------------------------------------------------

# The top routes to M7. The global router copies the obstructions of a
# macro's layer below the top routing layer onto the top layer
# (GlobalRouter::extendObstructions), so with M7 on top every partition's
# M6 obstruction blocked M7 above it as well. M8 is therefore the top
# layer for the global router, with no capacity, and M7 keeps its own.
set_routing_layers -signal M2-M8 -clock M4-M8
set_global_routing_layer_adjustment M2-M7 0.25
set_global_routing_layer_adjustment M8 1.0

# ----------------------------------------------------------------------------
# Global route
# ----------------------------------------------------------------------------

# 30 rounds against congestion: the default 50 took 59 minutes and still
# left 18 gcells of overflow for the detailed router
pin_access
global_route \
    -congestion_iterations 30 \
    -congestion_report_file $out_dir/reports/congestion.rpt \
    -allow_congestion \
    -verbose
estimate_parasitics -global_routing
timing_summary "global route" $report

# ----------------------------------------------------------------------------
# Incremental repair
# ----------------------------------------------------------------------------

# The repair runs between the incremental markers. Outside them, every
# buffer that repair_design added rerouted the whole grid's congestion
# (GlobalRouter::updateDirtyRoutes), and the first 30 minutes did not
# finish one pass.

# No setup repair here: on global-route parasitics it did not end its first
# iteration in 30 minutes with scan_en free (u_partition1/scan_in[2],
# -393.4 ps) nor in 12 with it held (22 endpoints, -43.8 ps). The first ECO
# pass repairs setup on extracted parasitics.
global_route -start_incremental

# Hold is repaired on placement parasitics. On global-route parasitics each
# delay cell rerouted its nets and recounted the overflow of the whole grid
# (RepairHold::makeHoldDelay, GlobalRouter::updateDirtyRoutes), and 2,204
# endpoints were not done after 40 minutes.
estimate_parasitics -placement
repair_timing -hold -hold_margin $hold_margin_ps -setup_margin 10 -max_buffer_percent 30
mend_hold $hold_margin_ps $hold_delay_cells {}
detailed_placement -max_displacement {27 40}
global_route -end_incremental -congestion_report_file $out_dir/reports/congestion_repair.rpt
estimate_parasitics -global_routing
timing_summary "repair" $report

check_placement -verbose
global_connect
if {[count_open_supply_pins] > 0} {
    error "supply pins without a net"
}

# ----------------------------------------------------------------------------
# Reports
# ----------------------------------------------------------------------------

tee -file $report -append {report_checks -path_delay max -corner slow -format full_clock_expanded -fields {cap slew fanout} -digits 1}
tee -file $report -append {report_checks -path_delay min -corner fast -digits 1}
tee -file $report -append {report_check_types -max_slew -max_capacitance -violators}

set_case_analysis 0 [get_ports scan_en]
timing_summary "func mode" $report
unset_case_analysis [get_ports scan_en]

write_guides $out_dir/route.guide
write_db $out_dir/5_groute.odb
source flow/top/images.tcl
