# ============================================================================
# droute.tcl : detailed route of the top to M7
# ============================================================================

source flow/top/views.tcl
set out_dir $::env(TOP_BUILD)
# FLOW_THREADS sets the router's threads; a run repeats exactly at a fixed count
set flow_threads 4
if {[info exists ::env(FLOW_THREADS)]} {
    set flow_threads $::env(FLOW_THREADS)
}
set_thread_count $flow_threads

read_db $out_dir/5_groute.odb

# ----------------------------------------------------------------------------
# Detailed route
# ----------------------------------------------------------------------------

# The guides come from the global route stored in the database. The
# router takes its layers from set_routing_layers; its own layer options
# are refused (DRT-0509).
set_routing_layers -signal M2-M7 -clock M4-M7

# DROUTE_END_ITER bounds the router's passes. Once few violations are left,
# the router turns to its stubborn-tiles passes, which have no bound of their
# own: in the first full route of the top, the ninth pass held 41
# violations flat, grew from 7 to 22 GB and had not ended after ten
# minutes, where the passes before it took seconds.
set passes {}
if {[info exists ::env(DROUTE_END_ITER)]} {
    set passes [list -droute_end_iter $::env(DROUTE_END_ITER)]
}
detailed_route {*}$passes \
    -output_drc $out_dir/reports/5_route_drc.rpt \
    -verbose 1

set drc_file [open $out_dir/reports/5_route_drc.rpt]
set violations [regexp -all -line {^\s*violation type:} [read $drc_file]]
close $drc_file
puts "router violations: $violations"

# ----------------------------------------------------------------------------
# Antennas
# ----------------------------------------------------------------------------

check_antennas -report_file $out_dir/reports/5_route_antennas.rpt

write_db $out_dir/5_route.odb
