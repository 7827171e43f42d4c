# ============================================================================
# eco_route.tcl : hold and slew repair of the routed fec_partition
# ============================================================================

source flow/common/kit.tcl
source flow/common/hold.tcl
source flow/common/eco.tcl
source flow/partition/settings.tcl
source flow/partition/settings_backend.tcl
set_thread_count $flow_threads

read_db $build_dir/droute.odb
read_kit_liberty
set ::scan_enable_free 1
set ::clock_tree_built 1
read_sdc_strict $func_sdc
set_propagated_clock [all_clocks]
set_kit_routing $min_routing_layer $max_routing_layer $min_clock_layer
set_dont_use $kit_dont_use
set block [ord::get_db_block]

# Extracted in a session of their own (flow/common/eco_extract.tcl)
read_spef $build_dir/eco_route_input.spef
puts "routed, extracted:"
report_worst_slack -max
report_worst_slack -min
report_check_types -max_slew -max_capacitance -violators
set start [clock seconds]

# ----------------------------------------------------------------------------
# Repair
# ----------------------------------------------------------------------------

# Slew: repair_design reads no wire of a net annotated from the SPEF, so
# a net still over its limit gets a buffer beside its driver. Hold at both
# corners, with the margin that make gives (ECO_HOLD_MARGIN_PS): the
# global route's margin of 6 ps added 197 hold buffers to a route that met
# hold (+2.0 ps extracted), and their 4,748 unrouted nets made the route
# nearly a whole one (partition_eco_route_2: 13,942 violations at 80% of
# its first pass). At 0 ps only true misses get a cell.
set eco_hold_margin_ps $hold_margin_ps
if {[info exists ::env(ECO_HOLD_MARGIN_PS)]} {
    set eco_hold_margin_ps $::env(ECO_HOLD_MARGIN_PS)
}
puts "ECO: hold margin $eco_hold_margin_ps ps"
set_global_routing_layer_adjustment $min_routing_layer-$max_routing_layer $routing_adjustment
global_route -start_incremental
set before [eco_cells $block]
puts "ECO: [eco_buffer_slew BUFx6f_ASAP7_75t_SL] buffers at slew drivers"
unset_dont_use [get_lib_cells */HB*]
repair_timing -hold -hold_margin $eco_hold_margin_ps -setup_margin 5 -max_buffer_percent 10
mend_hold $eco_hold_margin_ps $hold_delay_cells {}
set_dont_use [get_lib_cells */HB*]
puts "repaired, before the route:"
report_worst_slack -max
report_worst_slack -min

# ----------------------------------------------------------------------------
# Incremental route
# ----------------------------------------------------------------------------

# The changed cells' nets lose their wires. Their neighbours' keep them
# (ECO_REACH_UM none): for seven slew buffers they added 179 nets, 18 of
# them of 22 to 47 pins, and the router stopped at the same pin without
# them (partition_eco_route_4).
set reach_um 1.0
if {[info exists ::env(ECO_REACH_UM)]} {
    set reach_um $::env(ECO_REACH_UM)
}
set changed [eco_legalize $block $before]
lassign [eco_unroute $block $changed $reach_um] cells neighbours nets
puts "ECO: $cells cells added or resized, $neighbours cells beside them, $nets nets unrouted"

# Pins that an earlier try of this stage could not reach (DRT-1231, on
# cells that the repair did not touch): their cells and the cells within
# 1 um lose their wires too. make runs the stage again while a try ends
# with such a pin (mk/flow.mk).
set access_file $build_dir/reports/eco_route_access_pins.txt
set access_cells {}
if {[file exists $access_file]} {
    set file [open $access_file]
    foreach pin [split [string trim [read $file]] \n] {
        set inst_name [string range $pin 0 [expr {[string last / $pin] - 1}]]
        # the database keeps the escapes of the router's message
        set inst [$block findInst $inst_name]
        if {$inst eq "NULL"} {
            set inst [$block findInst [string map {\\ {}} $inst_name]]
        }
        if {$inst eq "NULL"} {
            error "access pin $pin: no cell $inst_name"
        }
        lappend access_cells $inst
    }
    close $file
}
lassign [eco_unroute $block $access_cells 1.0] cells neighbours nets
puts "ECO: $cells cells of pins without access, $neighbours cells beside them, $nets nets unrouted"
global_route -end_incremental -allow_congestion \
    -congestion_report_file $build_dir/reports/eco_route_congestion.rpt
global_connect
if {[count_open_supply_pins] > 0} {
    error "supply pins without a net"
}

# A pin that the router cannot reach stops it (DRT-1231): the scan enable
# of lanes[0].u_lane.queue[13].entry_value[8] 18 minutes into the first
# pass (partition_eco_route_3, and _4 without the neighbours' nets). A
# second route in the same session after such a stop read 19,252
# violations at 80% of its first pass against 3,626, nearly a whole route,
# so the session ends instead: the pins go to the access file and make
# runs the stage again in a new session.
set route_options [list -output_drc $build_dir/reports/eco_route_drc.rpt -verbose 1]
utl::teeStringBegin
set failed [catch {detailed_route {*}$route_options} message]
set output [utl::teeStringEnd]
if {$failed} {
    set pins [regexp -all -inline {DRT-1231\] Pin (\S+) does not have access point} $output]
    if {[llength $pins] == 0} {
        error "detailed route stopped: $message"
    }
    set file [open $access_file a]
    foreach {match pin} $pins {
        puts $file $pin
        puts "ECO: no access at $pin"
    }
    close $file
    puts "ECO: route stopped at [expr {[llength $pins] / 2}] pins without access, [expr {[clock seconds] - $start}] s"
    exit 3
}
set drc_file [open $build_dir/reports/eco_route_drc.rpt]
set violations [regexp -all -line {^\s*violation type:} [read $drc_file]]
close $drc_file
puts "ECO: repair and route [expr {[clock seconds] - $start}] s, router violations $violations"
if {$violations > 0} {
    error "the route left $violations violations"
}

write_db $build_dir/eco_route.odb
