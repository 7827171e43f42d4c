# ============================================================================
# measure_tree.tcl : figures of a partition clock tree on placement parasitics
# ============================================================================
# Trial script, not part of the flow. Reads TREE_DB (a partition database
# after the tree or its repair) in the flow's settings and prints: the tree
# cells by master with their area, the register latency from the clock
# port's load pin at SS (lowest, mean, highest), the SRAM clock pins' lead
# on the register mean, and the clock group's power at SS, FF and TT with
# every clock gate held open.

source flow/common/kit.tcl
source flow/common/clock.tcl
source flow/partition/settings.tcl
source flow/partition/settings_backend.tcl
set_thread_count 2

read_db $::env(TREE_DB)
source $kit_dir/liberty_suppressions.tcl
define_corners slow fast typical
foreach corner {slow fast typical} {
    foreach file [kit_liberty $corner] {
        read_liberty -corner $corner $file
    }
    read_liberty -corner $corner $kit_sram_lib
}
set ::scan_enable_free 1
set ::clock_tree_built 1
read_sdc_strict $func_sdc
set_propagated_clock [all_clocks]
set_kit_routing $min_routing_layer $max_routing_layer $min_clock_layer
set_wire_rc -clock -layer M5
estimate_parasitics -placement
set block [ord::get_db_block]

# Tree cells: buffers whose output net is a clock net
set counts {}
set area 0.0
set cells 0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {![string match BUF* [$master getName]]} continue
    set output [$inst findITerm Y]
    if {$output eq "NULL" || [$output getNet] eq "NULL"} continue
    if {[[$output getNet] getSigType] ne "CLOCK"} continue
    dict incr counts [$master getName]
    set area [expr {$area + [$master getWidth] * [$master getHeight] / 1e6}]
    incr cells
}
dict for {name count} [lsort -stride 2 -index 0 $counts] {
    puts [format "tree buffer %-24s %5d" $name $count]
}
puts [format "tree buffers: %d, %.1f um2" $cells $area]

# Register latency from the port's load pin
set port_net [[$block findBTerm clk] getNet]
set port_load ""
foreach iterm [$port_net getITerms] {
    if {[$iterm isInputSignal]} {
        set port_load [get_pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]]
        break
    }
}
set start [clock_pin_arrival_ps $port_load]
set times {}
foreach pin [all_registers -clock_pins] {
    if {[get_property [get_cells -of_objects $pin] ref_name] eq $kit_sram} continue
    set arrival [clock_pin_arrival_ps $pin]
    if {$arrival eq ""} continue
    lappend times [expr {$arrival - $start}]
}
set times [lsort -real $times]
set mean [expr {[tcl::mathop::+ {*}$times] / [llength $times]}]
set count [llength $times]
puts [format "registers %d: latency from the port's load %.1f to %.1f ps, mean %.1f ps; 1%% %.1f, 99%% %.1f" \
    $count [lindex $times 0] [lindex $times end] $mean \
    [lindex $times [expr {int(0.01 * $count)}]] [lindex $times [expr {int(0.99 * $count)}]]]
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    set arrival [clock_pin_arrival_ps [get_pins [$inst getName]/clk]]
    puts [format "%s/clk: %.1f ps, %.1f ps before the register mean" [$inst getName] \
        [expr {$arrival - $start}] [expr {$mean - ($arrival - $start)}]]
}

# Clock power with every gate open
foreach inst [$block getInsts] {
    if {[string match ICG* [[$inst getMaster] getName]]} {
        set_case_analysis 1 [get_pins [$inst getName]/ENA]
    }
}
foreach corner {slow fast typical} {
    tee -variable text [list report_power -corner $corner]
    foreach line [split $text \n] {
        if {[regexp {^Clock\s} $line]} {
            puts "clock power $corner: $line"
        }
    }
}
