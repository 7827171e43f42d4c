# ============================================================================
# groute.tcl : global route of the placed top, for congestion
# ============================================================================

source flow/top/views.tcl
set out_dir $::env(TOP_BUILD)
set_thread_count 4

read_top_liberty
read_db $out_dir/4_place.odb
read_flow_constraints
set_kit_routing M2 M7 M4
set_wire_rc -clock -layer M5
set_global_routing_layer_adjustment M2-M7 0.25

# ----------------------------------------------------------------------------
# Global route
# ----------------------------------------------------------------------------

global_route \
    -congestion_report_file $out_dir/reports/congestion.rpt \
    -allow_congestion \
    -verbose

# ----------------------------------------------------------------------------
# Reports
# ----------------------------------------------------------------------------

estimate_parasitics -global_routing
set report $out_dir/reports/groute_timing.txt
tee -file $report {report_worst_slack -max -digits 1}
tee -file $report -append {report_tns -digits 1}
tee -file $report -append {report_checks -path_delay max -digits 1}

write_db $out_dir/5_groute.odb
source flow/top/images.tcl
