# ============================================================================
# global_place.tcl : fec_partition global placement and scan stitching
# ============================================================================

source flow/common/kit.tcl
source flow/partition/settings.tcl
set_thread_count 4

read_db $build_dir/pdn.odb
read_kit_liberty
set ::scan_enable_free 1
read_sdc_strict $func_sdc
set_kit_routing $min_routing_layer $max_routing_layer $min_clock_layer
set_dont_use $kit_dont_use

# Global placement
global_placement -timing_driven -routability_driven -density $place_density

# Scan chains by location
# The core is cut into vertical bands of equal flop count, one chain each from west to east, and
# each band is walked in rows of 2.7 um that turn at its edges. Chain k runs from scan_in[k] to
# scan_out[k]; SDFHx1 shifts QN into SI, so every stage inverts.
set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]
set flops {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] eq $scan_master} {
        lassign [$inst getLocation] x y
        lappend flops [list $inst $x $y]
    }
}
set flops      [lsort -integer -index 1 $flops]
set row_height [expr {round(2.7 * $dbu)}]

proc walk_key {entry} {
    global row_height
    lassign $entry inst x y
    set row [expr {$y / $row_height}]
    return [list $row [expr {$row % 2 ? -$x : $x}]]
}

for {set chain 0} {$chain < $scan_chains} {incr chain} {
    set band {}
    set first [expr {$chain * [llength $flops] / $scan_chains}]
    set last  [expr {($chain + 1) * [llength $flops] / $scan_chains - 1}]
    foreach entry [lrange $flops $first $last] {
        lappend band [list {*}[walk_key $entry] [lindex $entry 0]]
    }
    set band [lsort -integer -index 1 $band]
    set band [lsort -integer -index 0 $band]

    set scan_in [$block findBTerm "scan_in\[$chain\]"]
    set previous [$scan_in getNet]
    if {$previous eq "NULL"} {
        set previous [odb::dbNet_create $block "scan_in\[$chain\]"]
        $scan_in connect $previous
    }
    foreach entry $band {
        set inst [lindex $entry 2]
        [$inst findITerm SI] connect $previous
        set previous [[$inst findITerm QN] getNet]
    }

    # The RTL ties scan_out low through a buffer; both are left dead and removed below
    set scan_out [$block findBTerm "scan_out\[$chain\]"]
    set source [[[$scan_out getNet] getFirstOutput] getInst]
    while {[string match BUF* [[$source getMaster] getName]]} {
        set source [[[[$source findITerm A] getNet] getFirstOutput] getInst]
    }
    if {![string match TIELO* [[$source getMaster] getName]]} {
        error "scan_out\[$chain\] is driven by [$source getName], not a tie cell"
    }
    $scan_out disconnect
    $scan_out connect $previous
    puts "scan chain $chain: [llength $band] flops"
}
eliminate_dead_logic

# Constraint checks on the stitched netlist
check_constraints

# Utilization as planned: cells over the core less the SRAMs and their halos
set core      [$block getCoreArea]
set core_area [expr {double([$core dx]) * [$core dy]}]
set cell_area 0.0
set blocked   0.0
lassign $sram_halo halo_x halo_y
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock]} {
        set box [$inst getBBox]
        set left   [expr {max([$core xMin], [$box xMin] - $halo_x * $dbu)}]
        set right  [expr {min([$core xMax], [$box xMax] + $halo_x * $dbu)}]
        set bottom [expr {max([$core yMin], [$box yMin] - $halo_y * $dbu)}]
        set top    [expr {min([$core yMax], [$box yMax] + $halo_y * $dbu)}]
        set blocked [expr {$blocked + double($right - $left) * ($top - $bottom)}]
    } else {
        set cell_area [expr {$cell_area + double([$master getWidth]) * [$master getHeight]}]
    }
}
set utilization [expr {$cell_area / ($core_area - $blocked)}]
puts [format "utilization after global placement: %.1f%% (%.0f um2 of cells)" \
    [expr {100 * $utilization}] [expr {$cell_area / $dbu / $dbu}]]

# Supplies of the placer's buffers
global_connect
set open_pins [count_open_supply_pins]
if {$open_pins > 0} {
    error "$open_pins supply pins are not connected"
}

write_db $build_dir/global.odb

