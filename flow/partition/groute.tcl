# ============================================================================
# groute.tcl : fec_partition global route and repair
# ============================================================================

source flow/common/kit.tcl
source flow/common/hold.tcl
source flow/partition/settings.tcl
source flow/partition/settings_backend.tcl
set_thread_count $flow_threads

read_db $build_dir/cts.odb
read_kit_liberty
set ::scan_enable_free 1
set ::clock_tree_built 1
read_sdc_strict $func_sdc
set_propagated_clock [all_clocks]
set_kit_routing $min_routing_layer $max_routing_layer $min_clock_layer
set_dont_use $kit_dont_use
set block [ord::get_db_block]

# Global route
set_global_routing_layer_adjustment $min_routing_layer-$max_routing_layer $routing_adjustment
global_route \
    -congestion_iterations 30 \
    -congestion_report_file $build_dir/reports/groute_congestion.rpt \
    -verbose
estimate_parasitics -global_routing

puts "after global route:"
report_worst_slack -max
report_worst_slack -min
report_tns

# Repair on global-route parasitics, rerouting what changed, in rounds: the
# incremental route at the end of a round routes the changed nets again and
# can move others off their first route. In partition_groute_6 the first
# round left every endpoint at +6.0 ps of hold and +19.9 ps of setup before
# its incremental route, which then sent the clock net clknet_4_7__leaf_clk
# (its leaf buffers within 13 um of the driver) round a detour out to
# x = 110 um, where its first route had ended at 102 um: lane 0's leaf
# buffers clkbuf_leaf_43 and _44 read 35 ps more on it, and the stage ended
# at -40.4 ps of hold (lanes[0] queue scan paths) and -67.2 ps of setup,
# which the detailed route and sign-off kept (-30.6 ps at FF,
# partition_signoff_15). A second round on the incremental route's
# parasitics brought both back to +6.0 and +18.8 ps with 79 hold buffers and
# 7 setup buffers, and its own incremental route kept them (a trial of this
# stage on partition_groute_6's input). A round runs while the route misses
# setup or hold, three rounds at most.
proc repair_round {round} {
    global setup_margin_ps hold_margin_ps hold_delay_cells
    global_route -start_incremental
    # Slew and capacitance on the global route's parasitics, with a margin,
    # in the first round, so that the routed nets meet the 320 ps limit at
    # SS (partition_signoff_13 read 63 pins over, up to 529 ps, on nets that
    # met it at placement). No wire bound here: with the placement's 50 um
    # bound it buffered 342 routed wires with 446 buffers, 15 of which lay
    # over an SRAM and could not be legalized (DPL-0036, partition_groute_4).
    if {$round == 1} {
        repair_design -slew_margin 20 -cap_margin 10
    }
    repair_timing -setup -setup_margin $setup_margin_ps -skip_buffer_removal
    unset_dont_use [get_lib_cells HB*]
    repair_timing -hold -hold_margin $hold_margin_ps -setup_margin $setup_margin_ps
    mend_hold $hold_margin_ps $hold_delay_cells {}
    set_dont_use [get_lib_cells HB*]
    # The slew repair's buffers follow the routed wire, and 13 of them lay
    # over an SRAM, beyond the legalizer's default reach of 500 sites and
    # 100 rows (DPL-0036, partition_groute_5): a reach of 54 um each way.
    detailed_placement -max_displacement {1000 200}
    check_placement -verbose
    global_route -end_incremental \
        -congestion_report_file $::build_dir/reports/groute_incremental_congestion_$round.rpt
    estimate_parasitics -global_routing
    puts "after repair round $round:"
    report_worst_slack -max
    report_worst_slack -min
    report_tns
}

for {set round 1} {$round <= 3} {incr round} {
    repair_round $round
    set setup_ps [expr {[sta::worst_slack_cmd max] * 1e12}]
    set hold_ps  [expr {[sta::worst_slack_cmd min] * 1e12}]
    puts [format "repair round %d: setup %.1f ps, hold %.1f ps" $round $setup_ps $hold_ps]
    if {$setup_ps >= 0 && $hold_ps >= 0} break
}

# Slew once more on the last incremental route's parasitics: its detours
# are seen by no round's repair. On partition_groute_9 seven three-pin nets
# of OAI22x1 drivers, 31 to 49 um between their pins, read 486 to 618 ps at
# their loads on the stage's own final parasitics against the 320 ps limit,
# and sign-off read 0.4556 ns there (partition_signoff_21). Two rounds at
# most, as at the top.
proc slew_pins {} {
    tee -variable text {report_check_types -max_slew -violators}
    return [regexp -all -line {\(VIOLATED\)} $text]
}
puts "slew: [slew_pins] pins over after the repair rounds"
for {set round 1} {$round <= 2 && [slew_pins] > 0} {incr round} {
    global_route -start_incremental
    repair_design -slew_margin 20 -cap_margin 10
    detailed_placement -max_displacement {1000 200}
    check_placement -verbose
    global_route -end_incremental \
        -congestion_report_file $build_dir/reports/groute_slew_congestion_$round.rpt
    estimate_parasitics -global_routing
    puts "slew: [slew_pins] pins over after slew round $round"
}

global_connect
set open_pins [count_open_supply_pins]
if {$open_pins > 0} {
    error "$open_pins supply pins are not connected"
}

# Reports
estimate_parasitics -global_routing
puts "after repair:"
report_worst_slack -max
report_worst_slack -min
report_tns
report_design_area
report_checks -path_delay max -group_path_count 5 -format full_clock_expanded \
    -fields {fanout cap slew} -digits 1 > $build_dir/reports/groute_setup.rpt
report_checks -path_delay min -group_path_count 5 -format full_clock_expanded \
    -fields {fanout cap slew} -digits 1 > $build_dir/reports/groute_hold.rpt

write_guides $build_dir/route.guide
write_db $build_dir/groute.odb
