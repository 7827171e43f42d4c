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

# DROUTE_STAGE names the stage: 5_route (the global route's database,
# 5_groute.odb), 5_rerouted (the first ECO pass's design routed again,
# 5_reglobal.odb from reroute.tcl) or 5_eco2_routed (the second ECO pass's
# design, 5_eco2_placed.odb: its wires are removed and the guides are those
# that the pass wrote, from its global route of the whole design).
set stage 5_route
if {[info exists ::env(DROUTE_STAGE)]} {
    set stage $::env(DROUTE_STAGE)
}
set input  [dict get {5_route 5_groute 5_rerouted 5_reglobal 5_eco2_routed 5_eco2_placed} $stage]
set drc_report $out_dir/reports/[dict get {5_route 5_route_drc.rpt 5_rerouted 5_reroute_drc.rpt 5_eco2_routed 5_eco2_route_drc.rpt} $stage]
read_db $out_dir/$input.odb
if {$stage eq "5_eco2_routed"} {
    source flow/common/eco.tcl
    set block [ord::get_db_block]
    puts "droute: wires of [eco_strip_routes $block 1] nets removed, guides cleared"
    read_guides $out_dir/5_eco2_placed.guide
    set grid [$block getGCellGrid]
    set step [expr {[lindex [$grid getGridX] 1] - [lindex [$grid getGridX] 0]}]
    set uncovered 0
    foreach net [$block getNets] {
        if {[$net getSigType] in {POWER GROUND} || [$net isSpecial]} continue
        if {[llength [$net getITerms]] + [llength [$net getBTerms]] < 2} continue
        if {![eco_guides_cover $net $step]} {
            puts "net with a pin outside its guides: [$net getName]"
            incr uncovered
        }
    }
    if {$uncovered > 0} {
        error "$uncovered signal nets have pins outside their guides"
    }
}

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
    -output_drc $drc_report \
    -verbose 1

set drc_file [open $drc_report]
set violations [regexp -all -line {^\s*violation type:} [read $drc_file]]
close $drc_file
puts "router violations: $violations"

# ----------------------------------------------------------------------------
# Antennas
# ----------------------------------------------------------------------------

check_antennas -report_file $out_dir/reports/${stage}_antennas.rpt

write_db $out_dir/$stage.odb
