# ============================================================================
# eco.tcl : timing repair of the routed top on extracted parasitics
# ============================================================================
#
# Repair and legalization on extracted parasitics; the changed cells' nets
# and those of the route's violations are unrouted, and the level's
# detailed route routes the design again whole (see flow/common/eco.tcl).
#
# ECO_PASS 1 reads the detailed route (5_route.odb) and hands off
# 5_eco_placed.*, whose design is routed again whole (regrid.tcl,
# reroute.tcl, droute.tcl); ECO_PASS 2 reads that route (5_rerouted.odb)
# and hands off 5_eco2_placed.*, whose design droute.tcl routes again whole
# in detail with the pass's guides (5_eco2_routed.odb); ECO_PASS 3 reads
# that route and swaps flavours alone (5_eco3.odb).
set eco_pass 1
if {[info exists ::env(ECO_PASS)]} {
    set eco_pass $::env(ECO_PASS)
}
set eco_input  [dict get {1 5_route 2 5_rerouted 3 5_eco2_routed} $eco_pass]
# The third pass reads the route that make names (TOP_LAST_ROUTE)
if {$eco_pass == 3 && [info exists ::env(ECO_LAST_ROUTE)]} {
    set eco_input $::env(ECO_LAST_ROUTE)
}
set eco_output [dict get {1 5_eco_placed 2 5_eco2_placed 3 5_eco3} $eco_pass]

source flow/top/views.tcl
source flow/common/hold.tcl
source flow/common/eco.tcl
set out_dir $::env(TOP_BUILD)
set flow_threads 4
if {[info exists ::env(FLOW_THREADS)]} {
    set flow_threads $::env(FLOW_THREADS)
}
set_thread_count $flow_threads

# Only the changed cells' nets are unrouted, not their neighbours'
set eco_neighbour_reach_um none
# Longest wire that repair_design leaves without a buffer. In the routed
# top (5_route.odb) 531 signal nets have over 150 um of wire, the port
# buffers' nets 470 to 485 um over 143 to 153 um of half-perimeter (a
# detour around the band's west end; -104 ps on vld_data[463]); 486 of the
# 531 span 100 um or more. The resizer puts the best repeater spacing of the
# wire estimate at 151 um (RSZ-0065); a bound of 150 um left the -104 ps
# path unbuffered, one of 50 um buffered 4,170 nets with 6,323 buffers.
set eco_max_wire_um 100
set hold_margin_ps         6
set hold_delay_cells {HB1xp67_ASAP7_75t_L HB2xp67_ASAP7_75t_L HB3xp67_ASAP7_75t_L HB4xp67_ASAP7_75t_L}

read_top_liberty
read_db $out_dir/$eco_input.odb
set block [ord::get_db_block]
set ::clock_tree_built 1
read_flow_constraints
set_dont_use $flow_dont_use
set_propagated_clock [all_clocks]
# repair_design sizes its wire buffers from the wire estimate (RSZ-0089 without one)
source $kit_dir/setRC.tcl
set_wire_rc -clock -layer M5

set report $out_dir/reports/[dict get {1 5_eco 2 5_eco2 3 5_eco3} $eco_pass].txt
file delete $report

# ----------------------------------------------------------------------------
# Extracted parasitics
# ----------------------------------------------------------------------------

# Extracted in a session of their own (flow/common/eco_extract.tcl); the
# timer sees them only through a SPEF.
read_spef $out_dir/${eco_output}_input.spef
timing_summary "routed" $report

# Third pass: flavour swaps alone on the whole route of the second pass's
# design (droute.tcl, 5_eco2_routed), so that no wire changes: setup to a
# margin of 5 ps, undone where hold falls below 2 ps; then hold below 2 ps
# by slower flavours, undone where setup falls below 2 ps; at most 30% of
# the cells SL (the plan's limit is 32%)
if {$eco_pass == 3} {
    tee -file $report -append {report_checks -path_delay min -corner slow -digits 1}
    # Slew limit 10% under the libraries' 320 ps for this pass alone: the
    # partition's sign-off read 12 pins at up to 324.4 ps at FF
    # (partition_signoff_11) that this session's timer, on the one SPEF,
    # does not report
    set_max_transition 290 [current_design]
    eco_vt_swap 5 2 0.30 4
    eco_vt_hold 2 2 4
    timing_summary "swapped" $report
    tee -file $report -append {report_checks -path_delay max -corner slow -digits 1}
    tee -file $report -append {report_checks -path_delay min -corner slow -digits 1}
    tee -file $report -append {report_check_types -max_slew -max_capacitance -violators}
    write_db $out_dir/5_eco3.odb
    exit
}

# ----------------------------------------------------------------------------
# Repair
# ----------------------------------------------------------------------------

# The layers of the global-route stage, for the resizer's wire estimate:
# M8 as its top layer at no capacity (flow/top/groute.tcl).
set_routing_layers -signal M2-M8 -clock M4-M8
set_global_routing_layer_adjustment M2-M7 0.25
set_global_routing_layer_adjustment M6 0.10
set_global_routing_layer_adjustment M8 1.0

# No incremental global route here: with the band's overflow its end ran
# over 40 minutes in maze routing with the default 50 congestion iterations,
# and over 17 with 5 (both stopped). A global route of the whole design
# after the repair (reroute.tcl) gives the unrouted nets their guides.
set before [eco_cells $block]
repair_design -max_wire_length $eco_max_wire_um
# Nets still over slew on extracted parasitics, which repair_design leaves
# (top_signoff_7: 14 pins over at SS, e.g. a BUFx3 driving 92 um and
# 45.4 fF); in the second pass, where every net is extracted, as at the
# partition
if {$eco_pass == 2} {
    puts "ECO: [eco_buffer_slew BUFx6f_ASAP7_75t_SL] buffers at slew drivers"
}
repair_timing -setup -setup_margin 10 -skip_buffer_removal
unset_dont_use [get_lib_cells */HB*]
repair_timing -hold -hold_margin $hold_margin_ps -setup_margin 10 -max_buffer_percent 30
mend_hold $hold_margin_ps $hold_delay_cells {}
set_dont_use [get_lib_cells */HB*]
timing_summary "repair" $report

# Only new and resized cells move; their nets and their neighbours' are
# routed again, with the nets that the detailed route left in violation
set changed [eco_legalize $block $before {27 40}]
lassign [eco_unroute $block $changed $eco_neighbour_reach_um] cells neighbours nets
puts "ECO: $cells cells added or resized, $neighbours cells beside them, $nets nets unrouted"
set route_drc [dict get {1 5_route_drc.rpt 2 5_reroute_drc.rpt} $eco_pass]
puts "ECO: [eco_unroute_violations $block $out_dir/reports/$route_drc] nets in the route's violations unrouted"
global_route -allow_congestion -congestion_iterations 5 -verbose

global_connect
if {[count_open_supply_pins] > 0} {
    error "supply pins without a net"
}

# Hand-off to the whole route
lassign [eco_handoff $block $out_dir/$eco_output \
    [concat [list $kit_tech_lef] $kit_cell_lefs [list $kit_sram_lef $partition_lef]] M7] routed_again boxed
puts "ECO: $routed_again nets to route, $boxed of them with guides of their pins' box"
