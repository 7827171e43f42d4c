# ============================================================================
# reroute.tcl : bearberry_fec, the first ECO pass's design routed again whole
# ============================================================================
#
# The first ECO pass (eco.tcl) changes the top's cells and leaves 3,904
# nets unrouted. Routed in scratch rounds with every other wire held as a
# special wire, they left 225 violations in sign-off's routing check after
# the check rounds (top_signoff_7), where the whole route had left 41: the
# router applies neither corner spacing nor most end-of-line rules against a
# special wire. Here every signal and clock wire of the first pass's
# database, read again with its grid built again (regrid.tcl), is removed
# and the design is routed globally as in groute.tcl, without its repairs;
# droute.tcl routes it in detail in a session of its own (5_rerouted.odb).
# With both in one session the detailed route left wires on M8 on 367 nets
# (top_reroute_1). The second ECO pass (eco.tcl, ECO_PASS 2) repairs on
# the detailed route's extracted parasitics, and its design is routed again
# whole in detail (droute.tcl, 5_eco2_routed.odb).

source flow/top/views.tcl
source flow/common/hold.tcl
source flow/common/eco.tcl
set out_dir $::env(TOP_BUILD)
# a run repeats exactly at a fixed thread count
set flow_threads 4
if {[info exists ::env(FLOW_THREADS)]} {
    set flow_threads $::env(FLOW_THREADS)
}
set_thread_count $flow_threads

# The constraints name the clock nets, which the global route keeps to the
# clock layers (groute.tcl found 640)
read_top_liberty
read_db $out_dir/5_regrid.odb
set ::clock_tree_built 1
read_flow_constraints
set_propagated_clock [all_clocks]
set block [ord::get_db_block]
puts "reroute: wires of [eco_strip_routes $block 1] nets removed"

global_connect
if {[count_open_supply_pins] > 0} {
    error "supply pins without a net"
}

# Global route, as groute.tcl: M8 as the top layer at no capacity
source $kit_dir/setRC.tcl
set_routing_layers -signal M2-M8 -clock M4-M8
set_global_routing_layer_adjustment M2-M7 0.25
set_global_routing_layer_adjustment M6 0.10
set_global_routing_layer_adjustment M8 1.0
pin_access
global_route \
    -congestion_iterations 30 \
    -congestion_report_file $out_dir/reports/reroute_congestion.rpt \
    -allow_congestion \
    -verbose
write_guides $out_dir/5_rerouted.guide

write_db $out_dir/5_reglobal.odb
