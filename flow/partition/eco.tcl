# ============================================================================
# eco.tcl : fec_partition timing repair on the routed database
# ============================================================================
#
# Repair and legalization on extracted parasitics; the changed cells' nets
# are unrouted, and reroute.tcl routes the design again whole (see
# flow/common/eco.tcl).
#
# ECO_PASS 1 reads droute.odb and hands off eco_placed.*, whose design
# reroute.tcl routes again whole (eco_routed.odb); ECO_PASS 2 reads that
# route and hands off eco2_placed.*, routed again whole as well. The first pass
# repairs with parasitics estimated for the nets that it makes, so a second
# pass repairs again on the extracted parasitics of all: after the first,
# sign-off read setup -38.9 ps on 26 endpoints (through two of the first
# pass's wire buffers) and 18 pins over slew at SS (worst 0.43 ns).
# reroute.tcl (REROUTE_PASS 2) routes the second pass's design again whole
# (eco2_routed.odb), and ECO_PASS 3 reads that route's extracted parasitics
# and changes only threshold-voltage flavours (eco_vt_swap), so that no
# wire changes: it writes eco3.odb for finish.tcl. By default make takes
# the first detailed route straight to the third pass (PARTITION_LAST_ROUTE).
set eco_pass 1
if {[info exists ::env(ECO_PASS)]} {
    set eco_pass $::env(ECO_PASS)
}
set eco_input  [dict get {1 droute.odb 2 eco_routed.odb 3 eco2_routed.odb} $eco_pass]
# The third pass reads the route that make names (PARTITION_LAST_ROUTE):
# the first detailed route, or the whole route of the second pass's design
if {$eco_pass == 3 && [info exists ::env(ECO_LAST_ROUTE)]} {
    set eco_input $::env(ECO_LAST_ROUTE).odb
}
set eco_output [dict get {1 eco_placed 2 eco2_placed 3 eco3} $eco_pass]

source flow/common/kit.tcl
source flow/common/hold.tcl
source flow/common/eco.tcl
source flow/partition/settings.tcl
source flow/partition/settings_backend.tcl
set_thread_count $flow_threads

# Only the changed cells' nets are unrouted, not their neighbours'
set eco_neighbour_reach_um none
# Longest wire that repair_design leaves without a buffer. The placement's
# buffers drove nets of 100 um on M2 and M3 (net5373 from x = 154 um to
# loads at 41 to 62 um): 0.36 ns of wire and 0.95 ns of slew at SS after
# extraction (partition_signoff_3).
set eco_max_wire_um 50
set eco_slew_buffer BUFx6f_ASAP7_75t_SL
# Register whose clock pin sign-off read at 67.8 ps of slew at TT against 60
# (partition_signoff_3), 38 um from its leaf buffer: the buffer is sized up,
# in the first pass alone.
set eco_clock_sinks {lanes\[0\].u_lane.output_queue_select\[3\]$_SDFFE_PP0P_/CLK}

read_db $build_dir/$eco_input
read_kit_liberty
set ::scan_enable_free 1
set ::clock_tree_built 1
read_sdc_strict $func_sdc
set_propagated_clock [all_clocks]
set_kit_routing $min_routing_layer $max_routing_layer $min_clock_layer
set_dont_use $kit_dont_use
set block [ord::get_db_block]

# Extracted parasitics of the routed nets, from a session of their own
# (flow/common/eco_extract.tcl); the timer sees them only through a SPEF.
read_spef $build_dir/${eco_output}_input.spef
puts "routed, extracted:"
report_worst_slack -max
report_worst_slack -min
report_tns
report_check_types -max_slew -max_capacitance -violators

# Third pass: flavour swaps alone on the whole route of the second pass's
# design, to a setup margin of 5 ps, undone where hold falls below 2 ps,
# with at most 30% of the cells SL (the plan's limit is 32%)
if {$eco_pass == 3} {
    # Slew limit 10% under the libraries' 320 ps for this pass alone: the
    # partition's sign-off read 12 pins at up to 324.4 ps at FF
    # (partition_signoff_11) that this session's timer, on the one SPEF,
    # does not report
    set_max_transition 290 [current_design]
    eco_vt_swap 5 2 0.30 4
    # Hold misses left by the route, to a slower flavour where setup keeps
    # 2 ps (as at the top): the first detailed route read hold -4.7 ps
    # before any ECO (partition_eco_5)
    eco_vt_hold 2 2 4
    puts "swapped, as routed:"
    report_worst_slack -max
    report_worst_slack -min
    report_tns
    report_check_types -max_slew -max_capacitance -violators
    write_db $build_dir/eco3.odb
    exit
}

# Cells as they stand, to find what the repair adds or resizes
set before [eco_cells $block]

# The named sinks' clock pins, in the second pass, joined to the nearest
# leaf net of the ungated tree: after the first pass sized its leaf buffer
# up, sign-off still read 61.7 ps of slew at TT on the pin, which lies
# 38 um from its leaf buffer at the far end of a leaf net that spans 45 um
# (clknet_leaf_6_clk_regs, partition_signoff_11).
if {$eco_pass == 2} {
    source flow/common/clock.tcl
    foreach sink $eco_clock_sinks {
        set pin [get_pins $sink]
        if {[llength $pin] != 1} {
            error "clock sink $sink not found"
        }
        set iterm [sta::sta_to_db_pin $pin]
        set old_net [$iterm getNet]
        puts "clock sink $sink: was on [$old_net getName]"
        $iterm disconnect
        join_open_clock_pins [list $iterm]
        # Both nets unrouted, so that they get guides to their pins
        foreach net [list $old_net [$iterm getNet]] {
            if {[$net getWire] ne "NULL"} {
                odb::dbWire_destroy [$net getWire]
            }
        }
    }
}

# Repair
global_route -start_incremental
repair_design -max_wire_length $eco_max_wire_um
# Nets still over slew on extracted parasitics, which repair_design leaves:
# in the second pass, where every net is extracted (after the two passes
# run without it, sign-off read 30 pins over at SS, worst 0.43 ns, on nets
# of OAI22x1 drivers and one BUFx10 with 62 loads)
if {$eco_pass == 2} {
    puts "ECO: [eco_buffer_slew $eco_slew_buffer] buffers at slew drivers"
}
repair_timing -setup -setup_margin $setup_margin_ps -skip_buffer_removal
unset_dont_use [get_lib_cells HB*]
repair_timing -hold -hold_margin $hold_margin_ps -setup_margin $setup_margin_ps
mend_hold $hold_margin_ps $hold_delay_cells {}
set_dont_use [get_lib_cells HB*]

# Leaf clock buffers of the named sinks, one size up
foreach sink [expr {$eco_pass == 1 ? $eco_clock_sinks : {}}] {
    set pin [get_pins $sink]
    if {[llength $pin] != 1} {
        error "clock sink $sink not found"
    }
    set driver [lindex [get_pins -of_objects [get_nets -of_objects $pin] -filter "direction == output"] 0]
    set inst [[sta::sta_to_db_pin $driver] getInst]
    set master [[$inst getMaster] getName]
    set bigger [dict get {BUFx4_ASAP7_75t_SL BUFx8_ASAP7_75t_SL BUFx8_ASAP7_75t_SL BUFx12f_ASAP7_75t_SL
                          BUFx12f_ASAP7_75t_SL BUFx16f_ASAP7_75t_SL} $master]
    puts "clock sink $sink: leaf buffer [$inst getName] $master -> $bigger"
    replace_cell [$inst getName] $bigger
}

puts "repaired, before the route:"
report_worst_slack -max
report_worst_slack -min
report_tns
report_check_types -max_slew -max_capacitance -violators

# Only new and resized cells move; their nets and their neighbours' are routed again
set changed [eco_legalize $block $before]
lassign [eco_unroute $block $changed $eco_neighbour_reach_um] cells neighbours nets
puts "ECO: $cells cells added or resized, $neighbours cells beside them, $nets nets unrouted"

# The SRAM pin corners stay congested; the detailed router resolves what is left.
global_route -end_incremental -allow_congestion

global_connect
set open_pins [count_open_supply_pins]
if {$open_pins > 0} {
    error "$open_pins supply pins are not connected"
}
lassign [eco_handoff $block $build_dir/$eco_output \
    [concat [list $kit_tech_lef] $kit_cell_lefs [list $kit_sram_lef]] $max_routing_layer] routed_again boxed
puts "ECO: $routed_again nets to route, $boxed of them with guides of their pins' box"
