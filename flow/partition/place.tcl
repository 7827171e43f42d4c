# ============================================================================
# place.tcl : fec_partition repair and legal placement
# ============================================================================

source flow/common/kit.tcl
source flow/partition/settings.tcl
set_thread_count 4

read_db $build_dir/global.odb
read_kit_liberty
set ::scan_enable_free 1
read_sdc_strict $func_sdc
set_kit_routing $min_routing_layer $max_routing_layer $min_clock_layer
set_dont_use $kit_dont_use
set block [ord::get_db_block]

# Ports and electrical repair
estimate_parasitics -placement
buffer_ports -inputs -outputs
# Longest wire left without a buffer, as in the ECO stage: without a bound
# the placement's buffers drove nets of 100 um on M2 and M3 (net5373, 0.36 ns
# of wire at SS after extraction), and the first ECO pass on the routed
# database buffered 659 long wires (partition_eco_5). Slew margin: nets of
# OAI22x1 drivers with two loads over 30 to 47 um met the 320 ps limit on
# placement parasitics and read up to 529 ps at SS once routed and
# extracted (partition_signoff_13), so the placement repairs to 70% of it.
repair_design -max_wire_length 50 -slew_margin 30 -cap_margin 10

# Setup repair
repair_timing -setup -setup_margin $setup_margin_ps

# Legal placement
detailed_placement
optimize_mirroring
check_placement -verbose

# Supplies of the new cells
global_connect
set open_pins [count_open_supply_pins]
if {$open_pins > 0} {
    error "$open_pins supply pins are not connected"
}

# Reports, with scan_en timed as in the flow
report_worst_slack -max
report_tns
report_worst_slack -min
report_design_area
report_checks -path_delay max -corner slow -group_path_count 5 -format full_clock_expanded \
    -fields {fanout cap slew} -digits 1 > $build_dir/reports/place_timing.rpt

# Threshold flavours, SLVT at most 32% of cells
set flavours {L 0 R 0 SL 0}
foreach inst [$block getInsts] {
    if {[regexp {_ASAP7_75t_(L|R|SL)$} [[$inst getMaster] getName] -> tag]} {
        dict incr flavours $tag
    }
}
set cells [tcl::mathop::+ {*}[dict values $flavours]]
dict for {tag count} $flavours {
    puts [format "flavour %-2s %6d cells, %.1f%%" $tag $count [expr {100.0 * $count / $cells}]]
}

# Functional mode as signed off, with scan_en held
set_case_analysis 0 [get_ports $scan_enable_port]
puts "functional mode, scan_en held at 0:"
report_worst_slack -max
report_tns
report_checks -path_delay max -corner slow -group_path_count 5 -format full_clock_expanded \
    -fields {fanout cap slew} -digits 1 > $build_dir/reports/place_timing_func.rpt

write_db $build_dir/placed.odb
