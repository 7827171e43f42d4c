# ============================================================================
# eco_route.tcl : hold and slew repair of the routed top
# ============================================================================

source flow/top/views.tcl
source flow/common/hold.tcl
source flow/common/eco.tcl
set out_dir $::env(TOP_BUILD)
set flow_threads 4
if {[info exists ::env(FLOW_THREADS)]} {
    set flow_threads $::env(FLOW_THREADS)
}
set_thread_count $flow_threads

read_top_liberty
read_db $out_dir/5_route.odb
set block [ord::get_db_block]
set ::clock_tree_built 1
read_flow_constraints
set_dont_use $flow_dont_use
set_propagated_clock [all_clocks]
source $kit_dir/setRC.tcl
set_wire_rc -clock -layer M5

set report $out_dir/reports/5_eco_route.txt
file delete $report

# Extracted in a session of their own (flow/common/eco_extract.tcl)
read_spef $out_dir/5_eco_route_input.spef
timing_summary "routed" $report
set start [clock seconds]

# ----------------------------------------------------------------------------
# Repair
# ----------------------------------------------------------------------------

# Layers and adjustments of the global-route stage
set_routing_layers -signal M2-M8 -clock M4-M8
set_global_routing_layer_adjustment M2-M7 0.25
set_global_routing_layer_adjustment M6 0.10
set_global_routing_layer_adjustment M8 1.0
global_route -start_incremental

# Slew: repair_design reads no wire of a net annotated from the SPEF, so
# a net still over its limit gets a buffer beside its driver. Hold at both
# corners, with the margin of the tree's repair.
set before [eco_cells $block]
puts "ECO: [eco_buffer_slew BUFx6f_ASAP7_75t_SL] buffers at slew drivers"
set hold_margin_ps   6
set hold_delay_cells {HB1xp67_ASAP7_75t_L HB2xp67_ASAP7_75t_L HB3xp67_ASAP7_75t_L HB4xp67_ASAP7_75t_L}
unset_dont_use [get_lib_cells */HB*]
repair_timing -hold -hold_margin $hold_margin_ps -setup_margin 5 -max_buffer_percent 10
mend_hold $hold_margin_ps $hold_delay_cells {}
set_dont_use [get_lib_cells */HB*]
timing_summary "repair" $report

# ----------------------------------------------------------------------------
# Incremental route
# ----------------------------------------------------------------------------

# The changed cells' nets lose their wires, and so do those of the cells
# within 1 um of them: with the changed nets alone the router stopped
# with DRT-1231 (a neighbour's pin without an access point).
set changed [eco_legalize $block $before {27 40}]
lassign [eco_unroute $block $changed 1.0] cells neighbours nets
puts "ECO: $cells cells added or resized, $neighbours cells beside them, $nets nets unrouted"

# Pins that an earlier try of this stage could not reach (DRT-1231): their
# cells and the cells within 1 um lose their wires too. make runs the stage
# again in a new session while a try ends with such a pin (mk/flow_top.mk).
set access_file $out_dir/reports/5_eco_route_access_pins.txt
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
    -congestion_report_file $out_dir/reports/5_eco_route_congestion.rpt
global_connect
if {[count_open_supply_pins] > 0} {
    error "supply pins without a net"
}

# A pin that the router cannot reach stops it (DRT-1231). A second route
# in the same session after such a stop ended with 6,337 violations after
# eight passes, where the first try had read 15,418 after its first pass
# and none at its end (top_eco_route_4 and _3), so the session ends
# instead: the pins go to the access file and make runs the stage again.
set_routing_layers -signal M2-M7 -clock M4-M7
set route_options [list -droute_end_iter 8 -output_drc $out_dir/reports/5_eco_route_drc.rpt -verbose 1]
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
set drc_file [open $out_dir/reports/5_eco_route_drc.rpt]
set violations [regexp -all -line {^\s*violation type:} [read $drc_file]]
close $drc_file
set line "ECO: repair and route [expr {[clock seconds] - $start}] s, router violations $violations"
puts $line
set file [open $report a]
puts $file $line
close $file
if {$violations > 0} {
    error "the route left $violations violations"
}

check_antennas -report_file $out_dir/reports/5_eco_route_antennas.rpt
write_db $out_dir/5_eco_route.odb
