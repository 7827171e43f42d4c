# ============================================================================
# cts.tcl : top clock tree, partition branches and SRAM clock pins
# ============================================================================

source flow/top/views.tcl
source flow/common/clock.tcl
source flow/top/clock_budget.tcl
set out_dir $::env(TOP_BUILD)
set_thread_count 4

read_top_liberty
read_db $out_dir/4_1_scan.odb
read_flow_constraints
set_kit_routing M2 M7 M4
set_dont_use $flow_dont_use
set_wire_rc -clock -layer M5

set block [ord::get_db_block]

# LVT clock cells; padding uses the smallest
set tree_buffers {BUFx4_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12_ASAP7_75t_L}
set root_buffer  BUFx12_ASAP7_75t_L

# Partition pins within 15 ps of each other, registers at the pin plus the
# partition's own latency budget, SRAMs 30 to 40 ps early
set pin_tolerance_ps    15.0
set pin_target_ps       290.0
set big_gate_registers  256
set sram_lead_ps        35.0
set sram_delay_buffers  {BUFx12_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx4_ASAP7_75t_L}

proc print_arrivals {label} {
    set pins [lmap index {0 1 2 3} {format %.1f [arrival_ps u_partition$index/clk]}]
    set line "$label: partition pins $pins ps"
    dict for {group names} $::register_names {
        set values [lsort -real [lmap name $names {arrival_ps $name}]]
        append line [format ", %s %.1f to %.1f" $group [lindex $values 0] [lindex $values end]]
    }
    puts $line
}

# ----------------------------------------------------------------------------
# Clock sinks
# ----------------------------------------------------------------------------

set partitions {}
foreach index {0 1 2 3} {
    dict set partitions $index [$block findInst u_partition$index]
}
proc partition_box {index} {
    return [[dict get $::partitions $index] getBBox]
}

# The channels of the far partitions, between their pin edge and the near
# partition
set channels [dict create \
    0 [list [[partition_box 1] yMax] [[partition_box 0] yMin]] \
    3 [list [[partition_box 3] yMax] [[partition_box 2] yMin]]]

proc channel_of {y} {
    dict for {index span} $::channels {
        if {$y > [lindex $span 0] && $y < [lindex $span 1]} {
            return $index
        }
    }
    return ""
}

# A sink on clk is a register clock pin, or a clock gate (the kit's ICG)
# whose registers count.
proc gated_registers {iterm} {
    set inst [$iterm getInst]
    if {![string match ICG* [[$inst getMaster] getName]]} {
        return [list $iterm]
    }
    set found {}
    foreach load [[[$inst findITerm GCLK] getNet] getITerms] {
        if {[$load isInputSignal]} {
            lappend found $load
        }
    }
    return $found
}

proc median {values} {
    set values [lsort -real $values]
    return [lindex $values [expr {[llength $values] / 2}]]
}

# Register clock pins of the far partitions' channels go on their
# partition's branch, so that a boundary crossing shares its clock path up
# to the partition pin. A gate joins them when the median of its registers
# lies in the channel, and moves to their centre: placement had left the
# gates of u_partition3's boundary registers in the band, 95 um away.
# SRAM clock pins are cut off until the tree stands.
set clock_net [$block findNet clk]
set sram_pins {}
set gate_registers {}
set gate_groups {}
set sink_pins [dict create band {} 0 {} 3 {}]
set register_names [dict create band {} 0 {} 3 {}]
foreach iterm [input_loads $clock_net] {
    set inst [$iterm getInst]
    set master [[$inst getMaster] getName]
    if {$master eq $kit_sram} {
        lappend sram_pins $iterm
        continue
    }
    if {$master eq "fec_partition"} continue

    set registers [gated_registers $iterm]
    set gated [expr {[string match ICG* $master]}]
    set xs {}
    set ys {}
    foreach register $registers {
        lassign [iterm_location $register] x y
        lappend xs $x
        lappend ys $y
    }
    set group [channel_of [ord::microns_to_dbu [median $ys]]]
    if {$group eq ""} {
        set group band
    } elseif {$gated} {
        $inst setLocation [ord::microns_to_dbu [median $xs]] [ord::microns_to_dbu [median $ys]]
    }
    dict lappend sink_pins $group $iterm
    set names [lmap register $registers {string cat [[$register getInst] getName] / [[$register getMTerm] getName]}]
    dict lappend register_names $group {*}$names
    if {$gated} {
        dict set gate_registers [$inst getName] $names
        dict set gate_groups [$inst getName] $group
    }
}
foreach iterm $sram_pins {
    $iterm disconnect
}
dict for {group names} $register_names {
    puts [format "clock group %-4s %4d sinks, %4d registers" $group \
        [llength [dict get $sink_pins $group]] [llength $names]]
}
puts "[llength $sram_pins] SRAM clock pins cut off"

# ----------------------------------------------------------------------------
# Trunk and branches
# ----------------------------------------------------------------------------

# The trunk runs from the west clock pin to the band centre on the line of
# the partition clock pins. There a branch goes north and one south to the
# band edges, each feeding its near partition's pin and, across the near
# partition, the far partition's pin in the channel.
set port_y   [microns [[[$block findBTerm clk] getBBox] yCenter]]
set centre_x [lindex [iterm_location [[dict get $partitions 1] findITerm clk]] 0]

# The placed partition's view gives its clk pin the whole unbuffered clock
# net (1.4 pF), beyond the 369 fF limit of BUFx12; such a pin gets BUFx24.
proc pin_driver {} {
    set capacitance 0.0
    foreach cell [get_lib_cells */fec_partition] {
        set pin [get_lib_pins -of_objects $cell -filter "name == clk"]
        set capacitance [expr {max($capacitance, [get_property $pin capacitance])}]
    }
    return [expr {$capacitance > 368.0 ? "BUFx24_ASAP7_75t_L" : $::root_buffer}]
}

proc clock_pin {index} {
    return [[dict get $::partitions $index] findITerm clk]
}

set trunk [add_buffer $root_buffer $clock_net [input_loads $clock_net] [list 1.0 $port_y] clock_root]
set centre [add_buffer $root_buffer $trunk [input_loads $trunk] [list $centre_x $port_y] clock_centre]

set branches {north 1 0 south 2 3}
foreach {side near far} $branches {
    set near_box [partition_box $near]
    if {$side eq "north"} {
        set edge_y [expr {[microns [$near_box yMin]] - 3.0}]
    } else {
        set edge_y [expr {[microns [$near_box yMax]] + 3.0}]
    }
    lassign [dict get $channels $far] channel_low channel_high
    set channel_y [microns [expr {($channel_low + $channel_high) / 2}]]
    set near_x [lindex [iterm_location [clock_pin $near]] 0]
    set far_x  [lindex [iterm_location [clock_pin $far]] 0]

    # The channel's registers hang on the branch beside the far pin's
    # driver, not behind it, so that the pin can be padded alone: behind
    # it they came 45 ps after the pin plus the partition's latency once
    # the pin was padded to its budget (global route, top_groute_15).
    set channel_sinks [dict get $sink_pins $far]
    set branch [add_buffer $root_buffer $centre [concat [list [clock_pin $near] [clock_pin $far]] $channel_sinks] \
        [list $centre_x $edge_y] clock_$side]
    add_buffer [pin_driver] $branch [list [clock_pin $near]] [list $near_x $edge_y] clock_partition$near
    add_buffer [pin_driver] $branch [list [clock_pin $far]] [list $far_x $channel_y] clock_partition$far
    add_buffer $root_buffer $branch $channel_sinks [list $far_x $channel_y] clock_boundary$far
}

# Gates of 256 registers or more hang on a branch of their own off the
# centre. On clock_registers the tree builder timed them as macros by the
# trees below them (about 280 ps from gate to register) and held the free
# registers back to the latest with eleven delay buffers, so that the band
# came out at 540 ps and the pins were padded to 320 ps (top record,
# section 20). Their own branch took the band to 452 ps at the tree, which
# the padding below brings up to the pins plus the partition's latency.
set big_gates {}
set other_sinks {}
set gx 0.0
set gy 0.0
foreach iterm [dict get $sink_pins band] {
    set name [[$iterm getInst] getName]
    if {[dict exists $gate_registers $name] && [llength [dict get $gate_registers $name]] >= $big_gate_registers} {
        lappend big_gates $iterm
        lassign [iterm_location $iterm] x y
        set gx [expr {$gx + $x}]
        set gy [expr {$gy + $y}]
    } else {
        lappend other_sinks $iterm
    }
}
puts "[llength $big_gates] gates of $big_gate_registers registers or more on clock_gates"
set gx [expr {$gx / [llength $big_gates]}]
set gy [expr {$gy / [llength $big_gates]}]
add_buffer $root_buffer $centre $other_sinks [list $centre_x $port_y] clock_registers
add_buffer $root_buffer $centre $big_gates [list $gx $gy] clock_gates

# ----------------------------------------------------------------------------
# Register trees
# ----------------------------------------------------------------------------

# The tree builder leaves the trunk and branches as placed and builds the
# register trees below them, gated nets included. It then pads the trees
# so that every register group meets the partitions' pins plus their
# internal latency, the max_clock_tree_path of their view.
set_cts_config -skip_nets {clock_centre_net clock_north_net clock_south_net clock_partition0_net clock_partition3_net}
set clock_sinks [concat {*}[dict values $sink_pins]]
clock_tree_synthesis \
    -root_buf $root_buffer \
    -buf_list $tree_buffers \
    -sink_clustering_enable \
    -sink_clustering_size 20 \
    -sink_clustering_max_diameter 40 \
    -apply_ndr none

# The tree builder was seen to leave a gate's clock pin open
set open_sinks {}
foreach iterm $clock_sinks {
    if {[$iterm getNet] eq "NULL"} {
        lappend open_sinks $iterm
    }
}
join_open_clock_pins $open_sinks

set_propagated_clock [all_clocks]
set displacement {27 40}
detailed_placement -max_displacement $displacement
update_arrivals
print_arrivals "tree"

# ----------------------------------------------------------------------------
# Partition pins
# ----------------------------------------------------------------------------

proc partition_arrivals {} {
    set arrivals {}
    foreach index {0 1 2 3} {
        dict set arrivals $index [arrival_ps u_partition$index/clk]
    }
    return $arrivals
}

# The earliest partition pin is padded while that narrows the spread of
# the four, so that one set of partition constraints holds for all. The
# global route moves them again (groute.tcl).
for {set round 0} {$round < 8} {incr round} {
    set arrivals [lsort -real -stride 2 -index 1 [partition_arrivals]]
    set earliest [lindex $arrivals 1]
    set second   [lindex $arrivals 3]
    set latest   [lindex $arrivals end]
    set spread   [expr {$latest - $earliest}]
    set padded_spread [expr {max($latest, $earliest + $step_ps) - $second}]
    if {$spread <= $pin_tolerance_ps || $padded_spread >= $spread} break
    pad_input [[$block findInst clock_partition[lindex $arrivals 0]] findITerm A] 1
    detailed_placement -max_displacement $displacement
    update_arrivals
}
print_arrivals "pins padded"

# The four pins to the plan's 290 ps, or to the band's free registers less
# the partition's latency budget where those are later, so that the hold
# repair after the tree sees the pins near where the global route's
# balancing leaves them
set gated_names {}
dict for {gate names} $gate_registers {
    foreach name $names {
        dict set gated_names $name 1
    }
}
set band_free {}
foreach name [dict get $register_names band] {
    if {![dict exists $gated_names $name]} {
        lappend band_free $name
    }
}
set pin_target [expr {max($pin_target_ps, [mean_arrival_ps $band_free] - [partition_latency_budget_ps])}]
puts [format "pin target %.1f ps (band free registers %.1f ps)" $pin_target [mean_arrival_ps $band_free]]
foreach {index arrival} [partition_arrivals] {
    set gap [expr {$pin_target - $arrival}]
    if {$gap > $step_ps / 2} {
        pad_input [[$block findInst clock_partition$index] findITerm A] [padding_for $gap]
    }
}
detailed_placement -max_displacement $displacement
update_arrivals
print_arrivals "pins to target"

# ----------------------------------------------------------------------------
# Gated groups
# ----------------------------------------------------------------------------

# The tree builder balances the mean arrival of each gated tree, which
# left the gated groups up to 55 ps ahead of the ungated registers. The
# registers of each group are brought to their partition pin plus the
# partition's latency budget (the middle of the partition SDC's early and
# late latency), so that both levels share one register mean: first the
# ungated registers by padding at the group's root, then each early gated
# group at its gate's clock input.
set partition_latency_ps [partition_latency_budget_ps]
puts "register target: partition pin plus $partition_latency_ps ps"

proc group_target_ps {group} {
    if {$group eq "band"} {
        set pins [expr {[tcl::mathop::+ {*}[dict values [partition_arrivals]]] / 4.0}]
    } else {
        set pins [arrival_ps u_partition$group/clk]
    }
    return [expr {$pins + $::partition_latency_ps}]
}

set group_roots [dict create band clock_registers 0 clock_boundary0 3 clock_boundary3]
set gated_registers {}
dict for {gate names} $gate_registers {
    foreach name $names {
        dict set gated_registers $name 1
    }
}
dict for {group root} $group_roots {
    set ungated {}
    foreach name [dict get $register_names $group] {
        if {![dict exists $gated_registers $name]} {
            lappend ungated $name
        }
    }
    if {[llength $ungated] == 0} continue
    set gap [expr {[group_target_ps $group] - [mean_arrival_ps $ungated]}]
    puts [format "group %s: %d ungated registers %.1f ps early" $group [llength $ungated] $gap]
    if {$gap > $step_ps / 2} {
        pad_input [[$block findInst $root] findITerm A] [padding_for $gap]
        detailed_placement -max_displacement $displacement
        update_arrivals
    }
}
print_arrivals "roots padded"

for {set round 0} {$round < 4} {incr round} {
    set padded 0
    dict for {gate names} $gate_registers {
        set target [group_target_ps [dict get $gate_groups $gate]]
        set gap [expr {$target - [mean_arrival_ps $names]}]
        if {$gap > $step_ps / 2} {
            pad_input [[$block findInst $gate] findITerm CLK] [padding_for $gap]
            incr padded
        }
    }
    if {!$padded} break
    detailed_placement -max_displacement $displacement
    update_arrivals
}
print_arrivals "gates padded"

# ----------------------------------------------------------------------------
# SRAM clock pins
# ----------------------------------------------------------------------------

# Each SRAM clock pin gets a buffer beside it, fed from a nearby net of
# the ungated register tree below clock_registers, then padding and the
# buffer size that bring it nearest the register mean less the lead. The
# shared join_clock_pins was tried first: without a tree net near the
# odd-bank SRAMs it chose nets up to 150 um away, whose wire alone took
# 160 ps, and its pins landed 205 ps late.
proc ungated_tree_drivers {} {
    set drivers {}
    set nets [list [[ord::get_db_block] findNet clock_registers_net]]
    while {[llength $nets] > 0} {
        set net [lindex $nets 0]
        set nets [lrange $nets 1 end]
        set output [$net getFirstOutput]
        set pin_name "[[$output getInst] getName]/[[$output getMTerm] getName]"
        lassign [$output getAvgXY] found x y
        lappend drivers [list $net [arrival_ps $pin_name] $x $y]
        foreach load [$net getITerms] {
            set inst [$load getInst]
            if {[$load isInputSignal] && [string match BUF* [[$inst getMaster] getName]]} {
                # dummy loads of the tree builder drive nothing
                set next [[$inst getFirstOutput] getNet]
                if {$next ne "NULL"} {
                    lappend nets $next
                }
            }
        }
    }
    return $drivers
}

# Drivers nearest a pin, at least three, one of them no later than the
# given time, within 240 um: with the gates on their own branch the free
# tree is compact, and one SRAM's three nearest drivers were leaves 54 um
# away, which left it 88 ps late
proc nearby_drivers {drivers iterm latest_ps} {
    lassign [$iterm getAvgXY] found pin_x pin_y
    for {set reach 40} {1} {incr reach 20} {
        set limit [ord::microns_to_dbu $reach]
        set found {}
        set early 0
        foreach driver $drivers {
            lassign $driver net arrival x y
            if {abs($x - $pin_x) + abs($y - $pin_y) <= $limit} {
                lappend found $driver
                if {$arrival <= $latest_ps} {
                    incr early
                }
            }
        }
        if {[llength $found] >= 3 && ($early > 0 || $reach >= 240)} {
            return $found
        }
    }
}

proc sram_pin_arrival {iterm} {
    return [arrival_ps "[[$iterm getInst] getName]/clk"]
}

set sram_target [expr {[mean_arrival_ps [dict get $register_names band]] - $sram_lead_ps}]
set drivers [ungated_tree_drivers]

# First join: the latest nearby net that leaves room for the buffer,
# which takes 50 to 100 ps to drive the SRAM's 25 fF clock pin
set sram_buffers {}
set index 0
foreach iterm $sram_pins {
    set nearby [lsort -real -index 1 [nearby_drivers $drivers $iterm [expr {$sram_target - 4 * $step_ps}]]]
    set chosen [lindex $nearby 0 0]
    foreach driver $nearby {
        if {[lindex $driver 1] <= $sram_target - 4 * $step_ps} {
            set chosen [lindex $driver 0]
        }
    }
    set name clock_sram$index
    add_buffer [lindex $sram_delay_buffers end] $chosen [list $iterm] [iterm_location $iterm] $name
    lappend sram_buffers $name
    incr index
}
detailed_placement -max_displacement $displacement
update_arrivals

# Then padding ahead of the buffer, counted with its largest size, and the
# size that comes closest: BUFx8 and BUFx4 add about 5 and 20 ps
foreach name $sram_buffers iterm $sram_pins {
    set inst [$block findInst $name]
    $inst swapMaster [[ord::get_db] findMaster [lindex $sram_delay_buffers 0]]
    update_arrivals
    set early [expr {$sram_target - [sram_pin_arrival $iterm]}]
    if {$early > $step_ps / 2} {
        pad_input [$inst findITerm A] [padding_for $early]
        detailed_placement -max_displacement $displacement
        update_arrivals
    }
    set best ""
    foreach master $sram_delay_buffers {
        $inst swapMaster [[ord::get_db] findMaster $master]
        update_arrivals
        set error [expr {abs([sram_pin_arrival $iterm] - $sram_target)}]
        if {$best eq "" || $error < [lindex $best 1]} {
            set best [list $master $error]
        }
    }
    $inst swapMaster [[ord::get_db] findMaster [lindex $best 0]]
}
update_arrivals

# ----------------------------------------------------------------------------
# Legal placement
# ----------------------------------------------------------------------------

detailed_placement -max_displacement $displacement
check_placement -verbose

global_connect
if {[count_open_supply_pins] > 0} {
    error "supply pins without a net"
}
update_arrivals

# ----------------------------------------------------------------------------
# Reports
# ----------------------------------------------------------------------------

set report $out_dir/reports/cts_tree.txt
set lines {}
foreach corner {slow fast} {
    foreach index {0 1 2 3} {
        lappend lines [format "%-5s u_partition%d/clk %27.1f ps" $corner $index [arrival_ps u_partition$index/clk $corner]]
    }
    dict for {group names} $register_names {
        set values [lsort -real [lmap name $names {arrival_ps $name $corner}]]
        lappend lines [format "%-5s registers %-4s %4d: min %6.1f mean %6.1f max %6.1f ps" $corner $group \
            [llength $values] [lindex $values 0] [expr {[tcl::mathop::+ {*}$values] / [llength $values]}] \
            [lindex $values end]]
    }
    set mean [mean_arrival_ps [dict get $register_names band] $corner]
    foreach iterm $sram_pins {
        set name "[[$iterm getInst] getName]/clk"
        set arrival [arrival_ps $name $corner]
        lappend lines [format "%-5s %-40s %6.1f ps, %5.1f ps before the band mean" $corner $name \
            $arrival [expr {$mean - $arrival}]]
    }
}
set clock_cells 0
set clock_area 0.0
foreach inst [$block getInsts] {
    set output [$inst getFirstOutput]
    if {$output eq "NULL" || [$output getNet] eq "NULL"} continue
    if {[[$output getNet] getSigType] ne "CLOCK" || [string match ICG* [[$inst getMaster] getName]]} continue
    incr clock_cells
    set master [$inst getMaster]
    set clock_area [expr {$clock_area + [microns [$master getWidth]] * [microns [$master getHeight]]}]
}
lappend lines [format "clock buffers %d, %.1f um2, %d of them padding" $clock_cells $clock_area $padding_count]
set file [open $report w]
foreach line $lines {
    puts $line
    puts $file $line
}
close $file
report_clock_skew -digits 1 >> $report

write_db $out_dir/4_2_cts.odb
