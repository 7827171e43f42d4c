# ============================================================================
# eco_route.tcl : hold and slew repair of the routed fec_partition
# ============================================================================

source flow/common/kit.tcl
source flow/common/hold.tcl
source flow/common/eco.tcl
source flow/partition/settings.tcl
source flow/partition/settings_backend.tcl
set_thread_count $flow_threads

read_db $build_dir/droute.odb
read_kit_liberty
set ::scan_enable_free 1
set ::clock_tree_built 1
read_sdc_strict $func_sdc
set_propagated_clock [all_clocks]
set_kit_routing $min_routing_layer $max_routing_layer $min_clock_layer
set_dont_use $kit_dont_use
set block [ord::get_db_block]

# Extracted in a session of their own (flow/common/eco_extract.tcl)
read_spef $build_dir/eco_route_input.spef
puts "routed, extracted:"
report_worst_slack -max
report_worst_slack -min
report_check_types -max_slew -max_capacitance -violators
set start [clock seconds]

# ----------------------------------------------------------------------------
# Repair
# ----------------------------------------------------------------------------

# Slew: repair_design reads no wire of a net annotated from the SPEF, so
# a net still over its limit gets a buffer beside its driver. Hold at both
# corners, with the margin of the global route's repair.
set_global_routing_layer_adjustment $min_routing_layer-$max_routing_layer $routing_adjustment
global_route -start_incremental
set before [eco_cells $block]
puts "ECO: [eco_buffer_slew BUFx6f_ASAP7_75t_SL] buffers at slew drivers"
unset_dont_use [get_lib_cells */HB*]
repair_timing -hold -hold_margin $hold_margin_ps -setup_margin 5 -max_buffer_percent 10
mend_hold $hold_margin_ps $hold_delay_cells {}
set_dont_use [get_lib_cells */HB*]
puts "repaired, before the route:"
report_worst_slack -max
report_worst_slack -min

# ----------------------------------------------------------------------------
# Incremental route
# ----------------------------------------------------------------------------

# The changed cells' nets lose their wires, and so do those of the cells
# within 1 um of them, whose pins the router must reach again (DRT-1231
# otherwise, at the top)
set changed [eco_legalize $block $before]
lassign [eco_unroute $block $changed 1.0] cells neighbours nets
puts "ECO: $cells cells added or resized, $neighbours cells beside them, $nets nets unrouted"
global_route -end_incremental -allow_congestion \
    -congestion_report_file $build_dir/reports/eco_route_congestion.rpt
global_connect
if {[count_open_supply_pins] > 0} {
    error "supply pins without a net"
}

# A pin that the router still cannot reach stops it (DRT-1231: the scan
# input of result_data[68] in the second pass of partition_eco_route_1,
# 82 minutes in): its cell and the cells within 1 um lose their wires and
# the route runs again, twice at most, then the design is routed whole on
# its guides (eco_detailed_route).
set route_options [list -output_drc $build_dir/reports/eco_route_drc.rpt -verbose 1]
puts "ECO: [eco_detailed_route $block $route_options 1.0 3] detailed routes run"
set drc_file [open $build_dir/reports/eco_route_drc.rpt]
set violations [regexp -all -line {^\s*violation type:} [read $drc_file]]
close $drc_file
puts "ECO: repair and route [expr {[clock seconds] - $start}] s, router violations $violations"

write_db $build_dir/eco_route.odb
