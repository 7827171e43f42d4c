# ============================================================================
# latency_dump.tcl : each register's clock latency in a partition database
# ============================================================================
# Trial script, not part of the flow. Reads TREE_DB at SS (or at the one
# corner TREE_CORNER names: slow, fast or typical), with TREE_SPEF's
# parasitics where given, a global route's where TREE_GROUTE is set (the
# database routed again as groute.tcl routes it), and placement parasitics
# (clock wires at M5) otherwise, and writes TREE_OUT: for each register clock pin its latency
# from the clock port's load pin in ps, its driver cell, the driver's
# master and the driver net's fanout.

source flow/common/kit.tcl
source flow/common/clock.tcl
source flow/partition/settings.tcl
source flow/partition/settings_backend.tcl
set_thread_count 4

read_db $::env(TREE_DB)
set corner slow
if {[info exists ::env(TREE_CORNER)]} {
    set corner $::env(TREE_CORNER)
}
source $kit_dir/liberty_suppressions.tcl
define_corners $corner
foreach file [kit_liberty $corner] {
    read_liberty -corner $corner $file
}
read_liberty -corner $corner $kit_sram_lib
set ::scan_enable_free 1
set ::clock_tree_built 1
read_sdc_strict $func_sdc
set_propagated_clock [all_clocks]
if {[info exists ::env(TREE_SPEF)] && $::env(TREE_SPEF) ne ""} {
    read_spef -corner $corner $::env(TREE_SPEF)
} elseif {[info exists ::env(TREE_GROUTE)]} {
    # Global route again, as groute.tcl routes, and its parasitics
    set_kit_routing $min_routing_layer $max_routing_layer $min_clock_layer
    set_global_routing_layer_adjustment $min_routing_layer-$max_routing_layer $routing_adjustment
    global_route -congestion_iterations 30
    estimate_parasitics -global_routing
} else {
    set_kit_routing $min_routing_layer $max_routing_layer $min_clock_layer
    set_wire_rc -clock -layer M5
    estimate_parasitics -placement
}
set block [ord::get_db_block]
set port_load ""
foreach iterm [[[$block findBTerm clk] getNet] getITerms] {
    if {[$iterm isInputSignal]} {
        set port_load [get_pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]]
    }
}
set start [clock_pin_arrival_ps $port_load]
set out [open $::env(TREE_OUT) w]
foreach pin [all_registers -clock_pins] {
    set arrival [clock_pin_arrival_ps $pin]
    if {$arrival eq ""} continue
    set net [get_nets -of_objects $pin]
    set driver [get_cells -of_objects [get_pins -of_objects $net -filter "direction == output"]]
    set fanout [llength [get_pins -of_objects $net -filter "direction == input"]]
    puts $out [format "%s\t%.2f\t%s\t%s\t%d" [get_full_name $pin] [expr {$arrival - $start}] \
        [get_full_name $driver] [get_property $driver ref_name] $fanout]
}
close $out
puts "latencies of [llength [all_registers -clock_pins]] clock pins in $::env(TREE_OUT)"
