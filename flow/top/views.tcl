# ============================================================================
# views.tcl : kit and partition views of the top level
# ============================================================================

source flow/common/kit.tcl

# Partition abstract, one Liberty view per corner
set partition_lef $::env(TOP_PARTITION_LEF)
set partition_lib [dict create \
    slow $::env(TOP_PARTITION_LIB_SLOW) \
    fast $::env(TOP_PARTITION_LIB_FAST)]

# Scan flops replace the plain ones; HB delay cells stay barred until hold repair
set flow_dont_use [lsearch -all -inline -not -exact $kit_dont_use SDF*]

# OpenROAD session: Liberty of both corners, slow first
proc read_top_liberty {} {
    global partition_lib
    read_kit_liberty
    foreach corner {slow fast} {
        read_liberty -corner $corner [dict get $partition_lib $corner]
    }
}

# OpenROAD session from the netlist: every LEF, then Liberty
proc read_top_views {} {
    global kit_tech_lef kit_cell_lefs kit_sram_lef partition_lef
    read_lef $kit_tech_lef
    foreach lef $kit_cell_lefs {
        read_lef $lef
    }
    read_lef $kit_sram_lef
    read_lef $partition_lef
    read_top_liberty
}

# Constraints of the flow: the functional SDC with scan_en left free, so
# that the enable network and the shift paths are repaired too
proc read_flow_constraints {} {
    read_sdc_strict constraints/bearberry_fec.func.sdc
    unset_case_analysis [get_ports scan_en]

    # The partition views carry no slew limit on their inputs, so the
    # kit's 320 ps is set on the design: sign-off read u_partition0's
    # scan_in[0] at 491 ps after the route, which no repair had seen
    set_max_transition 320 [current_design]
}

# One line of slack at both corners, printed and appended to a report
proc timing_summary {label report} {
    set line [format "%-14s setup %7.1f ps slow, %7.1f ps fast, TNS %9.1f ps; hold %7.1f ps slow, %7.1f ps fast" \
        $label [worst_slack -max -corner slow] [worst_slack -max -corner fast] [total_negative_slack -max] \
        [worst_slack -min -corner slow] [worst_slack -min -corner fast]]
    puts $line
    set file [open $report a]
    puts $file $line
    close $file
}
