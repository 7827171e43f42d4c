# ============================================================================
# place.tcl : global and detailed placement of the top at 850 MHz
# ============================================================================

source flow/top/views.tcl
set out_dir $::env(TOP_BUILD)
set_thread_count 4

read_top_liberty
read_db $out_dir/3_pdn.odb
read_flow_constraints
set_kit_routing M2 M7 M4
set_dont_use $flow_dont_use

# The platform's clock wire estimate (51 ohm/um) is M4-like; the tree will be on M5.
set_wire_rc -clock -layer M5

# ----------------------------------------------------------------------------
# Far partitions' boundary registers
# ----------------------------------------------------------------------------

# The far partitions' top-side boundary registers stand in the channel, each
# under the partition pin that it serves, so that the buses cross the near
# partitions on M7 spread over the whole pin span. Left to global placement
# they gathered where the band's logic pulls them, and the crossings piled
# up on a third of the span. Four rows next to the partition's halo take
# them in pin order, and they stay FIRM through global placement.
proc served_pin_x {inst partition {depth 2}} {
    foreach iterm [$inst getITerms] {
        if {[[$iterm getMTerm] getSigType] ne "SIGNAL"} continue
        if {[[$iterm getMTerm] getName] in {CLK SE SI}} continue
        set net [$iterm getNet]
        if {$net eq "NULL"} continue
        foreach other [$net getITerms] {
            set next [$other getInst]
            if {$next eq $partition} {
                set box [$other getBBox]
                return [expr {([$box xMin] + [$box xMax]) / 2}]
            }
            # QN reaches the pin through an inverter
            if {$next ne $inst && $depth > 1 && [regexp {^(INV|BUF)} [[$next getMaster] getName]]} {
                set x [served_pin_x $next $partition [expr {$depth - 1}]]
                if {$x ne ""} {
                    return $x
                }
            }
        }
    }
    return ""
}

set block [ord::get_db_block]
set row [lindex [$block getRows] 0]
set site_width [[$row getSite] getWidth]
set row_height [[$row getSite] getHeight]
# Rows start outside the floorplan's 2 um macro halo
set halo [ord::microns_to_dbu 2.0]
set held {}
foreach {partition_name pattern} {u_partition0 {boundary\[0\].*} u_partition3 {boundary\[3\].*}} {
    set partition [$block findInst $partition_name]
    set served {}
    foreach inst [$block getInsts] {
        if {![string match $pattern [string map {\\ {}} [$inst getName]]]} continue
        set x [served_pin_x $inst $partition]
        if {$x ne ""} {
            lappend served [list $x $inst]
        }
    }
    if {[llength $served] == 0} {
        error "no register of $pattern serves $partition_name"
    }

    # First row against the halo on the pin edge, the next three away from it
    set box [$partition getBBox]
    if {[$partition getOrient] eq "R0"} {
        set first [expr {(([$box yMin] - $halo) / $row_height - 1) * $row_height}]
        set direction -1
    } else {
        set first [expr {(([$box yMax] + $halo + $row_height - 1) / $row_height) * $row_height}]
        set direction 1
    }
    set index 0
    foreach pair [lsort -real -index 0 $served] {
        lassign $pair x inst
        set y [expr {$first + $direction * ($index % 4) * $row_height}]
        set x [expr {int($x - [[$inst getMaster] getWidth] / 2) / $site_width * $site_width}]
        $inst setLocation $x $y
        $inst setPlacementStatus FIRM
        lappend held $inst
        incr index
    }
    puts "$partition_name: $index boundary registers under its pins"
}

# ----------------------------------------------------------------------------
# Global placement
# ----------------------------------------------------------------------------

# scan_en reaches about 6,400 flops across the die. Without a fanout bound,
# the repairs inside timing-driven placement string slew buffers into a chain
# of some 30 stages; with one they build a tree.
set_max_fanout 24 [current_design]

global_placement -density 0.60 -timing_driven -routability_driven

foreach inst $held {
    $inst setPlacementStatus PLACED
}

# ----------------------------------------------------------------------------
# Ports and electrical repair
# ----------------------------------------------------------------------------

estimate_parasitics -placement
buffer_ports -inputs -outputs

# buffer_ports leaves an input whose only load is already a buffer. Timing-
# driven placement had put such buffers next to their far loads, and 61
# vld_data ports drove 120 to 160 um of wire from the port itself (86 fF,
# 684 ps at global route). Every input whose nearest load lies beyond
# port_buffer_reach_um gets a buffer beside its pin, whose wire
# repair_design then buffers.
set port_buffer_reach_um 20
set port_buffer_cell     BUFx4_ASAP7_75t_R
set reach [ord::microns_to_dbu $port_buffer_reach_um]
set core [$block getCoreArea]
set port_buffers 0
foreach bterm [$block getBTerms] {
    if {[$bterm getIoType] ne "INPUT"} continue
    set net [$bterm getNet]
    if {$net eq "NULL" || [$net getSigType] ne "SIGNAL"} continue
    if {[llength [$net getITerms]] == 0} continue
    set pin [[lindex [$bterm getBPins] 0] getBBox]
    set px [expr {([$pin xMin] + [$pin xMax]) / 2}]
    set py [expr {([$pin yMin] + [$pin yMax]) / 2}]
    set nearest {}
    foreach iterm [$net getITerms] {
        set box [[$iterm getInst] getBBox]
        set distance [expr {abs([$box xMin] - $px) + abs([$box yMin] - $py)}]
        if {$nearest eq {} || $distance < $nearest} {
            set nearest $distance
        }
    }
    if {$nearest <= $reach} continue
    set x [expr {max($px, [$core xMin]) + [ord::microns_to_dbu 1.0]}]
    set y [expr {min(max($py, [$core yMin]), [$core yMax] - $row_height)}]
    insert_buffer -buffer_cell $port_buffer_cell -net [$net getName] \
        -location [list [ord::dbu_to_microns $x] [ord::dbu_to_microns $y]] \
        -buffer_name port_buffer
    incr port_buffers
}
puts "port buffers beside far inputs: $port_buffers"
# Longest wire left without a buffer, as in the ECO stage (eco.tcl): without
# a bound the routed top had 531 signal nets of over 150 um of wire, which
# the first ECO pass buffered on the routed database. Slew margin as at the
# partition: a NAND2x1 in the band's west end drove 64 fF at 1,049 ps of
# slew on the global route's parasitics (top_groute_9), and no pass after
# the route but the flavour swaps repairs it.
repair_design -max_wire_length 100 -slew_margin 30 -cap_margin 10

# ----------------------------------------------------------------------------
# Legal placement
# ----------------------------------------------------------------------------

# Buffers that placement and repair leave over a near partition must reach
# the rows at its edge, up to half a partition height (33 um) away.
set displacement {27 40}
detailed_placement -max_displacement $displacement
estimate_parasitics -placement

# ----------------------------------------------------------------------------
# Setup repair
# ----------------------------------------------------------------------------

# Mostly the scan-enable tree, whose fanout buffers start at the smallest size
repair_timing -setup
detailed_placement -max_displacement $displacement
check_placement -verbose
estimate_parasitics -placement

# ----------------------------------------------------------------------------
# Reports
# ----------------------------------------------------------------------------

set report $out_dir/reports/place_timing.txt
tee -file $report {report_checks -path_delay max -format full_clock_expanded -digits 1}
tee -file $report -append {report_checks -path_delay min -digits 1}
tee -file $report -append {report_worst_slack -max -digits 1}
tee -file $report -append {report_worst_slack -min -digits 1}
tee -file $report -append {report_tns -digits 1}
tee -file $report -append {report_design_area}
tee -file $report -append {report_check_types -max_slew -max_capacitance -violators}

# Functional mode, with scan_en held as the mode's SDC holds it
set_case_analysis 0 [get_ports scan_en]
tee -file $report -append {report_worst_slack -max -digits 1}
tee -file $report -append {report_tns -digits 1}
unset_case_analysis [get_ports scan_en]

write_db $out_dir/4_place.odb
