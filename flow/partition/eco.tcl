# ============================================================================
# eco.tcl : fec_partition timing repair on the routed database
# ============================================================================

source flow/common/kit.tcl
source flow/common/hold.tcl
source flow/common/eco.tcl
source flow/partition/settings.tcl
source flow/partition/settings_backend.tcl
set_thread_count $flow_threads

# Cells within this reach of a changed cell, in its row and the rows above and
# below, have their nets routed again; a pin that the router still finds
# without access point has its net routed again, up to this many routes.
set eco_neighbour_reach_um 0.5
set eco_route_attempts     6

read_db $build_dir/droute.odb
read_kit_liberty
set ::scan_enable_free 1
set ::clock_tree_built 1
read_sdc_strict $func_sdc
set_propagated_clock [all_clocks]
set_kit_routing $min_routing_layer $max_routing_layer $min_clock_layer
set_dont_use $kit_dont_use
set block [ord::get_db_block]

# Extracted parasitics of the routed nets
# The timer sees extracted parasitics only through a SPEF.
extract_parasitics -ext_model_file $kit_dir/rcx_patterns.rules
write_spef $build_dir/eco_input.spef
read_spef $build_dir/eco_input.spef
puts "routed, extracted:"
report_worst_slack -max
report_worst_slack -min
report_tns

# Cells as they stand, to find what the repair adds or resizes
set before [eco_cells $block]

# Repair
global_route -start_incremental
repair_design
repair_timing -setup -setup_margin $setup_margin_ps -skip_buffer_removal
unset_dont_use [get_lib_cells HB*]
repair_timing -hold -hold_margin $hold_margin_ps -setup_margin $setup_margin_ps
mend_hold $hold_margin_ps $hold_delay_cells {}
set_dont_use [get_lib_cells HB*]

# Only new and resized cells move; their nets and their neighbours' are routed again
set changed [eco_legalize $block $before]
lassign [eco_unroute $block $changed $eco_neighbour_reach_um] cells neighbours nets
puts "ECO: $cells cells added or resized, $neighbours cells beside them, $nets nets routed again"

# The SRAM pin corners stay congested; the detailed router resolves what is left.
global_route -end_incremental -allow_congestion
puts "ECO: [eco_keep_routed $block] nets keep their wires and lose their guides"

global_connect
set open_pins [count_open_supply_pins]
if {$open_pins > 0} {
    error "$open_pins supply pins are not connected"
}

set passes {}
if {[info exists ::env(DROUTE_END_ITER)]} {
    set passes [list -droute_end_iter $::env(DROUTE_END_ITER)]
}
if {[llength $changed] > 0} {
    set attempts [eco_route $block $passes $build_dir/reports/eco_drc.rpt $build_dir/logs/eco_route \
        $eco_route_attempts]
    puts "ECO: detailed route done in $attempts attempt(s)"
}

write_db $build_dir/eco.odb
