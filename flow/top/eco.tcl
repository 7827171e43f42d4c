# ============================================================================
# eco.tcl : timing repair of the routed top on extracted parasitics
# ============================================================================

source flow/top/views.tcl
source flow/common/hold.tcl
source flow/common/eco.tcl
set out_dir $::env(TOP_BUILD)
set flow_threads 4
if {[info exists ::env(FLOW_THREADS)]} {
    set flow_threads $::env(FLOW_THREADS)
}
set_thread_count $flow_threads

# Cells within this reach of a changed cell have their nets routed again; a
# pin that the router still finds without access point has its net routed
# again, up to this many routes.
set eco_neighbour_reach_um 0.5
set eco_route_attempts     6
set hold_margin_ps         6
set hold_delay_cells {HB1xp67_ASAP7_75t_L HB2xp67_ASAP7_75t_L HB3xp67_ASAP7_75t_L HB4xp67_ASAP7_75t_L}

read_top_liberty
read_db $out_dir/5_route.odb
set block [ord::get_db_block]
set ::clock_tree_built 1
read_flow_constraints
set_dont_use $flow_dont_use
set_propagated_clock [all_clocks]
# repair_design sizes its wire buffers from the wire estimate (RSZ-0089 without one)
source $kit_dir/setRC.tcl
set_wire_rc -clock -layer M5

set report $out_dir/reports/5_eco.txt
file delete $report

# ----------------------------------------------------------------------------
# Extracted parasitics
# ----------------------------------------------------------------------------

# The timer sees extracted parasitics only through a SPEF.
extract_parasitics -ext_model_file $kit_dir/rcx_patterns.rules
write_spef $out_dir/5_eco_input.spef
read_spef $out_dir/5_eco_input.spef
timing_summary "routed" $report

# ----------------------------------------------------------------------------
# Repair
# ----------------------------------------------------------------------------

# The incremental global route takes the layers of the global-route stage:
# M8 as its top layer at no capacity (flow/top/groute.tcl).
set_routing_layers -signal M2-M8 -clock M4-M8
set_global_routing_layer_adjustment M2-M7 0.25
set_global_routing_layer_adjustment M8 1.0

set before [eco_cells $block]
global_route -start_incremental
repair_design
repair_timing -setup -setup_margin 10 -skip_buffer_removal
unset_dont_use [get_lib_cells */HB*]
repair_timing -hold -hold_margin $hold_margin_ps -setup_margin 10 -max_buffer_percent 30
mend_hold $hold_margin_ps $hold_delay_cells {}
set_dont_use [get_lib_cells */HB*]
timing_summary "repair" $report

# Only new and resized cells move; their nets and their neighbours' are routed again
set changed [eco_legalize $block $before {27 40}]
lassign [eco_unroute $block $changed $eco_neighbour_reach_um] cells neighbours nets
puts "ECO: $cells cells added or resized, $neighbours cells beside them, $nets nets routed again"
global_route -end_incremental -allow_congestion
puts "ECO: [eco_keep_routed $block] nets keep their wires and lose their guides"

global_connect
if {[count_open_supply_pins] > 0} {
    error "supply pins without a net"
}

# ----------------------------------------------------------------------------
# Detailed route
# ----------------------------------------------------------------------------

# DROUTE_END_ITER bounds the router's passes, as in flow/top/droute.tcl.
set_routing_layers -signal M2-M7 -clock M4-M7
set passes {}
if {[info exists ::env(DROUTE_END_ITER)]} {
    set passes [list -droute_end_iter $::env(DROUTE_END_ITER)]
}
if {[llength $changed] > 0} {
    set attempts [eco_route $block $passes $out_dir/reports/5_eco_drc.rpt $out_dir/logs/5_eco_route \
        $eco_route_attempts]
    puts "ECO: detailed route done in $attempts attempt(s)"
}

write_db $out_dir/5_eco.odb
