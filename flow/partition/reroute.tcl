# ============================================================================
# reroute.tcl : fec_partition, the first ECO pass's design routed again whole
# ============================================================================
#
# The first ECO pass (eco.tcl, ECO_PASS 1) changes 1,022 cells and leaves
# 1,956 nets unrouted. Routed in scratch rounds with every other wire held
# as a special wire, they left 681 violations in sign-off's routing check
# after the check rounds (partition_signoff_9): the router applies neither
# corner spacing nor most end-of-line rules against a special wire. Here
# every signal and clock wire of the first pass's database is removed and
# the design is routed again by the detailed router alone, as in
# droute.tcl; the second ECO pass repairs on this route's extracted
# parasitics, and only its own nets go to the scratch route.
#
# The guides are the first pass's: the global route's, with those of the
# nets that the pass changed from its incremental global route. A new
# global route of the whole design (groute.tcl's settings) kept overflow
# after 30 extra iterations, and then lifted the clock rule of one clock net
# and began 30 more, three times in 11 minutes (stopped), where groute.tcl's
# had none after 12.

#
# REROUTE_PASS 2 routes the second ECO pass's design (eco2_placed.odb) again
# whole in the same way, with the guides that the second pass wrote (the
# first pass's, those of the nets that its incremental global route routed
# again, and pin-box guides where a net's guides missed a pin): the second
# pass's 522 nets, routed in scratch rounds against the held wires, had
# left 400 violations in sign-off's routing check (partition_signoff_11),
# where the whole route of the first pass's design had left none to the
# router. The third pass (eco.tcl, ECO_PASS 3) then changes only threshold
# voltage flavours, which leaves every wire in place.

source flow/common/kit.tcl
source flow/common/eco.tcl
source flow/partition/settings.tcl
source flow/partition/settings_backend.tcl
set_thread_count $flow_threads

set reroute_pass 1
if {[info exists ::env(REROUTE_PASS)]} {
    set reroute_pass $::env(REROUTE_PASS)
}
set reroute_input  [dict get {1 eco_placed 2 eco2_placed} $reroute_pass]
set reroute_output [dict get {1 eco_routed 2 eco2_routed} $reroute_pass]

read_db $build_dir/$reroute_input.odb
set block [ord::get_db_block]
if {$reroute_pass == 1} {
    puts "reroute: wires of [eco_strip_routes $block 0] nets removed"
} else {
    puts "reroute: wires of [eco_strip_routes $block 1] nets removed, guides cleared"
    read_guides $build_dir/$reroute_input.guide
}
set unguided 0
foreach net [$block getNets] {
    if {[$net getSigType] in {POWER GROUND} || [$net isSpecial]} continue
    if {[llength [$net getITerms]] + [llength [$net getBTerms]] < 2} continue
    if {[llength [$net getGuides]] == 0} {
        puts "net without guides: [$net getName]"
        incr unguided
    }
}
if {$unguided > 0} {
    error "$unguided signal nets have no guides"
}
# Every pin within a gcell of its net's guides (a pass joins pins to nets
# that it does not unroute, such as a clock sink moved to another leaf)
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
write_guides $build_dir/$reroute_output.guide

global_connect
set open_pins [count_open_supply_pins]
if {$open_pins > 0} {
    error "$open_pins supply pins are not connected"
}

# Detailed route, as droute.tcl
set_routing_layers -signal $min_routing_layer-$max_routing_layer -clock $min_clock_layer-$max_routing_layer
detailed_route \
    -output_drc $build_dir/reports/${reroute_output}_drc.rpt \
    -output_maze $build_dir/reports/${reroute_output}_maze.log \
    -verbose 1

set file [open $build_dir/reports/${reroute_output}_drc.rpt]
puts "router violations: [regexp -all -line {^\s*violation type:} [read $file]]"
close $file

write_db $build_dir/$reroute_output.odb
