# ============================================================================
# finish.tcl : filler cells and the final database, DEF and netlist
# ============================================================================

source flow/top/views.tcl
set out_dir $::env(TOP_BUILD)
set_thread_count 4

read_top_liberty
read_db $out_dir/5_eco3.odb
set block [ord::get_db_block]

# ----------------------------------------------------------------------------
# Filler cells
# ----------------------------------------------------------------------------

# The placer fills each gap with the flavour of its neighbours (DPL-0050
# with LVT fillers alone), so every flavour's fillers are offered.
set fillers {}
foreach tag $kit_vt_tags {
    lappend fillers FILLER_ASAP7_75t_$tag FILLERxp5_ASAP7_75t_$tag
}
filler_placement $fillers
check_placement -verbose

global_connect
if {[count_open_supply_pins] > 0} {
    error "supply pins without a net"
}

# ----------------------------------------------------------------------------
# Final views
# ----------------------------------------------------------------------------

# The netlist leaves out cells without a Liberty view: taps and fillers
set physical_only {}
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || [lsearch -exact $physical_only [$master getName]] >= 0} continue
    if {[llength [get_lib_cells -quiet */[$master getName]]] == 0} {
        lappend physical_only [$master getName]
    }
}
puts "left out of the netlist: [lsort $physical_only]"

write_db $out_dir/6_final.odb
write_def $out_dir/6_final.def
write_verilog -remove_cells $physical_only $out_dir/6_final.v

# ----------------------------------------------------------------------------
# Parasitics and timing
# ----------------------------------------------------------------------------

# Extraction comes after the database and DEF, since it drops the
# router's patches.
extract_parasitics -ext_model_file $kit_dir/rcx_patterns.rules
write_spef $out_dir/6_final.spef
# The timer reads extracted parasitics only through a SPEF. Without this
# read the report timed every wire at zero: clock_centre at 12.8 ps where
# sign-off reads 65.4 ps, and a hold miss of -61.4 ps at an LLR SRAM's
# write data that neither sign-off nor the flat check reads (top_final_4).
read_spef $out_dir/6_final.spef

set ::clock_tree_built 1
read_flow_constraints
set_propagated_clock [all_clocks]
set report $out_dir/reports/6_final_timing.txt
file delete $report
timing_summary "extracted" $report
tee -file $report -append {report_checks -path_delay max -corner slow -format full_clock_expanded -digits 1}
tee -file $report -append {report_checks -path_delay min -corner fast -format full_clock_expanded -digits 1}

# Functional mode, with scan_en held as the mode's SDC holds it
set_case_analysis 0 [get_ports scan_en]
timing_summary "func mode" $report
