# ============================================================================
# clock_budget.tcl : top clock arrivals, padding and budgets
# ============================================================================

proc microns {dbu} {
    return [ord::dbu_to_microns $dbu]
}

proc iterm_location {iterm} {
    lassign [$iterm getAvgXY] found x y
    return [list [microns $x] [microns $y]]
}

# Clock arrival at a pin, midway between early and late, in ps
proc arrival_ps {pin_name {corner slow}} {
    set vertex [lindex [[sta::find_pin $pin_name] vertices] 0]
    set found [::clock_arrival::at_vertex $vertex rise]
    return [expr {1e12 * [dict get $found clk $corner]}]
}

proc mean_arrival_ps {pin_names {corner slow}} {
    set total 0.0
    foreach name $pin_names {
        set total [expr {$total + [arrival_ps $name $corner]}]
    }
    return [expr {$total / [llength $pin_names]}]
}

# Placement parasitics at the tree, the global route's after it
set arrival_parasitics -placement
proc update_arrivals {} {
    estimate_parasitics $::arrival_parasitics
    sta::worst_slack_cmd max
}

# A buffer at a location, driving the given loads from their net. The net
# gets a name of its own: a SPEF node such as clock_root:0 would otherwise
# read as a pin of the buffer, and its parasitics would be dropped.
proc add_buffer {master net loads location name} {
    set block [ord::get_db_block]
    set inst [odb::dbInst_create $block [[ord::get_db] findMaster $master] $name]
    lassign $location x y
    $inst setLocation [ord::microns_to_dbu $x] [ord::microns_to_dbu $y]
    $inst setPlacementStatus PLACED
    set output [odb::dbNet_create $block ${name}_net]
    $output setSigType CLOCK
    foreach load $loads {
        $load disconnect
        $load connect $output
    }
    [$inst findITerm A] connect $net
    [$inst findITerm Y] connect $output
    return $output
}

proc input_loads {net} {
    set loads {}
    foreach iterm [$net getITerms] {
        if {[$iterm isInputSignal]} {
            lappend loads $iterm
        }
    }
    return $loads
}

# Buffers in series ahead of an input pin, named padding_prefix and a count
set delay_buffer   BUFx4_ASAP7_75t_L
set padding_prefix clock_padding
set padding_count  0
proc pad_input {iterm count} {
    global delay_buffer padding_prefix padding_count
    for {set index 0} {$index < $count} {incr index} {
        incr padding_count
        add_buffer $delay_buffer [$iterm getNet] [list $iterm] [iterm_location $iterm] $padding_prefix$padding_count
    }
}

# Buffers for a delay: a BUFx4 with its wire and a buffer load takes
# about 30 ps at the slow corner
set step_ps 30.0
proc padding_for {delay_ps} {
    return [expr {max(1, min(20, round($delay_ps / $::step_ps)))}]
}


# Middle of the partition SDC's early and late latency, the partition's
# share of the insertion from its clock pin
proc partition_latency_budget_ps {} {
    set common_sdc constraints/fec_partition.common.sdc
    set sdc [open $common_sdc]
    set sdc_text [read $sdc]
    close $sdc
    foreach bound {min max} {
        if {![regexp "set_clock_latency -$bound (\\S+)" $sdc_text -> latency($bound)]} {
            error "no -$bound latency budget in $common_sdc"
        }
    }
    return [expr {($latency(min) + $latency(max)) / 2.0}]
}

# ----------------------------------------------------------------------------
# Budgets on the global route
# ----------------------------------------------------------------------------

# Register clock pins by the root of their group (the band's registers,
# or a far partition's channel) and by their clock gate, traced up the
# built tree
proc clock_sink_groups {} {
    global kit_sram
    set roots {clock_registers band clock_gates band clock_boundary0 0 clock_boundary3 3}
    set ungated {}
    set gated {}
    set lost 0
    foreach pin [all_registers -clock_pins] {
        set iterm [sta::sta_to_db_pin $pin]
        if {[[[$iterm getInst] getMaster] getName] in [list fec_partition $kit_sram]} continue
        set net [$iterm getNet]
        set gate ""
        set group ""
        for {set depth 0} {$depth < 64 && $net ne "NULL"} {incr depth} {
            set driver [$net getFirstOutput]
            if {$driver eq "NULL"} break
            set inst [$driver getInst]
            if {[dict exists $roots [$inst getName]]} {
                set group [dict get $roots [$inst getName]]
                break
            }
            if {[string match ICG* [[$inst getMaster] getName]]} {
                if {$gate eq ""} {
                    set gate [$inst getName]
                }
                set net [[$inst findITerm CLK] getNet]
            } else {
                set net [[$inst findITerm A] getNet]
            }
        }
        if {$group eq ""} {
            incr lost
            continue
        }
        if {$gate eq ""} {
            dict lappend ungated $group [get_full_name $pin]
        } else {
            dict set gated $gate group $group
            dict lappend gated $gate registers [get_full_name $pin]
        }
    }
    if {$lost > 0} {
        error "$lost register clock pins reach no group root"
    }
    return [list $ungated $gated]
}

proc partition_pin_arrivals {} {
    return [lmap index {0 1 2 3} {arrival_ps u_partition$index/clk}]
}

proc group_pin_ps {group} {
    if {$group eq "band"} {
        set pins [partition_pin_arrivals]
        return [expr {[tcl::mathop::+ {*}$pins] / 4.0}]
    }
    return [arrival_ps u_partition$group/clk]
}

# One round of padding between incremental markers, so that the new
# buffers get their routes: each entry is {input_iterm delay_ps}
proc pad_round {label entries} {
    global step_ps
    set padded 0
    global_route -start_incremental
    foreach entry $entries {
        lassign $entry iterm delay
        if {$delay > $step_ps / 2} {
            pad_input $iterm [padding_for $delay]
            incr padded
        }
    }
    detailed_placement -max_displacement {27 40}
    global_route -end_incremental -allow_congestion
    update_arrivals
    puts "clock budget, $label: $padded inputs padded"
    return $padded
}

proc budget_line {label} {
    set pins [lmap value [partition_pin_arrivals] {format %.1f $value}]
    lassign [clock_sink_groups] ungated gated
    set line "$label: partition pins $pins"
    dict for {group names} $ungated {
        append line [format ", %s ungated mean %.1f" $group [mean_arrival_ps $names]]
    }
    set all {}
    dict for {gate entry} $gated {
        lappend all {*}[dict get $entry registers]
    }
    dict for {group names} $ungated {
        lappend all {*}$names
    }
    set values [lsort -real [lmap name $all {arrival_ps $name}]]
    append line [format ", registers %.1f to %.1f mean %.1f" [lindex $values 0] [lindex $values end] \
        [expr {[tcl::mathop::+ {*}$values] / [llength $values]}]]
    return $line
}

# Partition pins to the latest of their target, the latest pin and the
# band's ungated registers less the partition's latency budget, then
# the registers of each group to their pin plus the partition's latency
# budget (ungated registers at their group's root, gated ones at their
# gate), then each SRAM to the band's register mean less its lead. Times
# are in ps at the slow corner; padding only adds delay.
proc balance_clock {pin_target_ps sram_lead_ps} {
    set block [ord::get_db_block]
    set offset [partition_latency_budget_ps]
    set lines [list [budget_line "global route"]]

    # A band root that is already late sets the pins later too
    lassign [clock_sink_groups] ungated gated
    set band_pins [expr {[mean_arrival_ps [dict get $ungated band]] - $offset}]
    set target [tcl::mathfunc::max $pin_target_ps $band_pins {*}[partition_pin_arrivals]]
    # A second round takes a pin that the first left short (u_partition0,
    # 266.5 to 270.1 ps after one buffer, in top_groute_15)
    for {set round 1} {$round <= 2} {incr round} {
        set entries {}
        foreach index {0 1 2 3} arrival [partition_pin_arrivals] {
            lappend entries [list [[$block findInst clock_partition$index] findITerm A] [expr {$target - $arrival}]]
        }
        if {![pad_round "partition pins to $target, round $round" $entries]} break
    }

    # Each pin's driver then takes the size that brings it nearest the
    # target; a size leaves the routes as they are.
    foreach index {0 1 2 3} {
        set inst [$block findInst clock_partition$index]
        set best ""
        foreach master {BUFx24_ASAP7_75t_L BUFx16f_ASAP7_75t_L BUFx12_ASAP7_75t_L BUFx8_ASAP7_75t_L} {
            $inst swapMaster [[ord::get_db] findMaster $master]
            sta::worst_slack_cmd max
            set error [expr {abs([arrival_ps u_partition$index/clk] - $target)}]
            if {$best eq "" || $error < [lindex $best 1]} {
                set best [list $master $error]
            }
        }
        $inst swapMaster [[ord::get_db] findMaster [lindex $best 0]]
    }
    update_arrivals
    lappend lines [budget_line "pins padded and sized"]

    set roots {band clock_registers 0 clock_boundary0 3 clock_boundary3}
    lassign [clock_sink_groups] ungated gated
    set entries {}
    dict for {group names} $ungated {
        set gap [expr {[group_pin_ps $group] + $offset - [mean_arrival_ps $names]}]
        lappend entries [list [[$block findInst [dict get $roots $group]] findITerm A] $gap]
    }
    pad_round "group roots" $entries
    lappend lines [budget_line "roots padded"]

    lassign [clock_sink_groups] ungated gated
    set entries {}
    dict for {gate entry} $gated {
        set gap [expr {[group_pin_ps [dict get $entry group]] + $offset - [mean_arrival_ps [dict get $entry registers]]}]
        lappend entries [list [[$block findInst $gate] findITerm CLK] $gap]
    }
    pad_round "gates" $entries
    lappend lines [budget_line "gates padded"]

    lassign [clock_sink_groups] ungated gated
    set band [dict get $ungated band]
    dict for {gate entry} $gated {
        if {[dict get $entry group] eq "band"} {
            lappend band {*}[dict get $entry registers]
        }
    }
    set sram_target [expr {[mean_arrival_ps $band] - $sram_lead_ps}]
    set entries {}
    foreach inst [$block getInsts] {
        if {![string match clock_sram* [$inst getName]] || [string match *_net [$inst getName]]} continue
        set sram_pin [lindex [input_loads [[$inst findITerm Y] getNet]] 0]
        set pin_name "[[$sram_pin getInst] getName]/[[$sram_pin getMTerm] getName]"
        lappend entries [list [$inst findITerm A] [expr {$sram_target - [arrival_ps $pin_name]}]]
    }
    pad_round "SRAM pins to $sram_target" $entries
    lappend lines [budget_line "SRAMs padded"]
    return $lines
}
