# ============================================================================
# scan_chains.tcl : top scan chains stitched by location
# ============================================================================

source flow/top/views.tcl
set out_dir $::env(TOP_BUILD)
set_thread_count 4

read_top_liberty
read_db $out_dir/4_place.odb
read_flow_constraints
set_kit_routing M2 M7 M4
set_dont_use $flow_dont_use
set_wire_rc -clock -layer M5

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]

# ----------------------------------------------------------------------------
# Partition chains
# ----------------------------------------------------------------------------

# Chain lengths are counted in the partition's own database, from each
# scan_in port along SI and QN to its scan_out port. Buffers and hold cells
# on the way count as wire. A QN net also feeds functional logic, and a
# wire buffer from placement can stand between QN and the next SI, so each
# one-input, one-output cell on the net is tried until one leads to an SI
# pin or to a scan_out port.
proc next_scan_stage {net {depth 0}} {
    foreach iterm [$net getITerms] {
        if {![$iterm isOutputSignal] && [[$iterm getMTerm] getName] eq "SI"} {
            return [list flop [$iterm getInst]]
        }
    }
    foreach bterm [$net getBTerms] {
        if {[string match "scan_out*" [$bterm getName]]} {
            return [list end $net]
        }
    }
    if {$depth >= 8} {
        return [list end $net]
    }
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} continue
        set inst [$iterm getInst]
        set inputs 0
        set outputs {}
        foreach pin [$inst getITerms] {
            if {[$pin getSigType] ne "SIGNAL"} continue
            if {[$pin isOutputSignal]} {
                lappend outputs $pin
            } elseif {[$pin isInputSignal]} {
                incr inputs
            }
        }
        if {$inputs != 1 || [llength $outputs] != 1} continue
        set next [[lindex $outputs 0] getNet]
        if {$next eq "NULL"} continue
        set found [next_scan_stage $next [expr {$depth + 1}]]
        if {[lindex $found 0] eq "flop"} {
            return $found
        }
        foreach bterm [[lindex $found 1] getBTerms] {
            if {[string match "scan_out*" [$bterm getName]]} {
                return $found
            }
        }
    }
    return [list end $net]
}

set partition_db [odb::dbDatabase_create]
odb::read_db $partition_db $::env(TOP_PARTITION_DB)
set partition_block [[$partition_db getChip] getBlock]
set partition_chains {}
for {set chain 0} {$chain < 4} {incr chain} {
    set net [[$partition_block findBTerm "scan_in\[$chain\]"] getNet]
    set length 0
    while {1} {
        lassign [next_scan_stage $net] kind found
        if {$kind eq "end"} break
        incr length
        set net [[$found findITerm QN] getNet]
    }
    set ends [lmap bterm [$found getBTerms] {$bterm getName}]
    if {$ends ne [list "scan_out\[$chain\]"]} {
        error "partition chain $chain ends at {$ends}, not at scan_out\[$chain\]"
    }
    lappend partition_chains $length
}
odb::dbDatabase_destroy $partition_db
puts "partition chains: [join $partition_chains {, }] flops"

# ----------------------------------------------------------------------------
# Top segment lengths
# ----------------------------------------------------------------------------

# Top chain k passes chains 2(k mod 2) and 2(k mod 2) + 1 of partition
# k div 2 and then a top segment, whose length evens out the totals.
set flops {}
foreach inst [$block getInsts] {
    if {[string match SDFHx* [[$inst getMaster] getName]]} {
        if {[[$inst findITerm SI] getNet] ne "NULL"} {
            error "[$inst getName] already has its SI pin connected"
        }
        lassign [$inst getLocation] x y
        lappend flops [list $inst $x $y]
    }
}
set top_chains 8
set partition_total [expr {[tcl::mathop::+ {*}$partition_chains] * 4}]
set total [expr {[llength $flops] + $partition_total}]

set segments {}
set partition_parts {}
for {set chain 0} {$chain < $top_chains} {incr chain} {
    set first [expr {2 * ($chain % 2)}]
    set part [expr {[lindex $partition_chains $first] + [lindex $partition_chains [expr {$first + 1}]]}]
    lappend partition_parts $part
    set low  [expr {$chain * $total / $top_chains}]
    set high [expr {($chain + 1) * $total / $top_chains}]
    lappend segments [expr {$high - $low - $part}]
}
if {[tcl::mathop::+ {*}$segments] != [llength $flops]} {
    error "segments hold [tcl::mathop::+ {*}$segments] flops, the top has [llength $flops]"
}

# ----------------------------------------------------------------------------
# Order by location
# ----------------------------------------------------------------------------

# Chains 0 to 7 take horizontal strips of the die from north to south, so
# that each strip lies between the partition of its chain and the west-edge
# scan ports. A strip is walked in rows of 2.7 um that turn at the die
# edges, from the partition side towards the ports.
set row_pitch [expr {round(2.7 * $dbu)}]
set flops [lsort -integer -decreasing -index 2 $flops]
set strips {}
set start 0
foreach length $segments {
    lappend strips [lrange $flops $start [expr {$start + $length - 1}]]
    incr start $length
}

proc walk_order {strip northward} {
    global row_pitch
    set keyed {}
    foreach entry $strip {
        lassign $entry inst x y
        set row [expr {$y / $row_pitch}]
        if {!$northward} {
            set row [expr {-$row}]
        }
        lappend keyed [list $row $x $inst]
    }
    set keyed [lsort -integer -index 1 $keyed]
    set keyed [lsort -integer -index 0 $keyed]
    set rows {}
    foreach entry $keyed {
        dict lappend rows [lindex $entry 0] [lindex $entry 2]
    }
    set order {}
    set turn 0
    dict for {row insts} $rows {
        if {$turn} {
            set insts [lreverse $insts]
        }
        lappend order {*}$insts
        set turn [expr {!$turn}]
    }
    return $order
}

# ----------------------------------------------------------------------------
# Stitching
# ----------------------------------------------------------------------------

# The netlist ties every partition scan_in pin low and drives each scan_out
# port through its output buffer from a tie cell. The partition pins leave
# the tie net, and each output buffer takes the chain's last net instead.
# Chains end on a top flop, not in a partition, because scan_out has the
# 470 ps output budget of the functional mode: the return from
# u_partition0 to the port took 260 ps and left 17 ps of slack.
proc output_buffer {port} {
    set driver [[[$::block findBTerm $port] getNet] getFirstOutput]
    if {$driver eq "NULL" || ![string match BUF* [[[$driver getInst] getMaster] getName]]} {
        error "$port is not driven by an output buffer"
    }
    set source [[[$driver getInst] findITerm A] getNet]
    set tie [[$source getFirstOutput] getInst]
    if {![string match TIELO* [[$tie getMaster] getName]]} {
        error "$port is driven from [$tie getName], not from a tie cell"
    }
    return [[$driver getInst] findITerm A]
}

proc tied_pin {partition pin} {
    set iterm [$partition findITerm $pin]
    set driver [[$iterm getNet] getFirstOutput]
    if {$driver eq "NULL" || ![string match TIELO* [[[$driver getInst] getMaster] getName]]} {
        error "[$partition getName]/$pin is not tied low"
    }
    $iterm disconnect
    return $iterm
}

for {set chain 0} {$chain < $top_chains} {incr chain} {
    set partition [$block findInst "u_partition[expr {$chain / 2}]"]
    set first [expr {2 * ($chain % 2)}]
    set second [expr {$first + 1}]

    set previous [[$block findBTerm "scan_in\[$chain\]"] getNet]
    [tied_pin $partition "scan_in\[$first\]"] connect $previous
    set previous [[$partition findITerm "scan_out\[$first\]"] getNet]
    [tied_pin $partition "scan_in\[$second\]"] connect $previous
    set previous [[$partition findITerm "scan_out\[$second\]"] getNet]

    foreach inst [walk_order [lindex $strips $chain] [expr {$chain >= $top_chains / 2}]] {
        [$inst findITerm SI] connect $previous
        set previous [[$inst findITerm QN] getNet]
    }

    set buffer_input [output_buffer "scan_out\[$chain\]"]
    $buffer_input disconnect
    $buffer_input connect $previous

    puts [format "scan chain %d: %s chains %d and %d (%d), then %d top flops, %d flops" \
        $chain [$partition getName] $first $second [lindex $partition_parts $chain] \
        [lindex $segments $chain] [expr {[lindex $segments $chain] + [lindex $partition_parts $chain]}]]
}

# ----------------------------------------------------------------------------
# Port buffers and electrical repair
# ----------------------------------------------------------------------------

# The scan_in ports had no load until now, so they get their input buffers
# here. Repair buffers the long nets from the west edge to the partitions
# and from the partitions to the strips.
for {set chain 0} {$chain < $top_chains} {incr chain} {
    set port [$block findBTerm "scan_in\[$chain\]"]
    set y [ord::dbu_to_microns [[$port getBBox] yCenter]]
    insert_buffer -buffer_cell BUFx2_ASAP7_75t_L -net [get_nets "scan_in\[$chain\]"] \
        -buffer_name scan_input$chain -location [list 1.0 $y]
}

estimate_parasitics -placement
# The wire bound of the placement: without it the net from scan_in[3]'s
# buffer to u_partition1/scan_in[2] read -393.4 ps at global route, and the
# route's setup repair did not end its first iteration in 30 minutes
repair_design -max_wire_length 100

set displacement {27 40}
detailed_placement -max_displacement $displacement
check_placement -verbose

global_connect
if {[count_open_supply_pins] > 0} {
    error "supply pins without a net"
}

# ----------------------------------------------------------------------------
# Checks and reports
# ----------------------------------------------------------------------------

estimate_parasitics -placement
check_constraints

set report $out_dir/reports/scan_timing.txt
tee -file $report {report_worst_slack -max -digits 1}
tee -file $report -append {report_tns -digits 1}
tee -file $report -append {report_checks -path_delay max -digits 1}
set partition_scan_pins [get_pins {u_partition*/scan_in* u_partition*/scan_out*}]
tee -file $report -append [list report_checks -path_delay max -through $partition_scan_pins -digits 1]
tee -file $report -append {report_check_types -max_slew -max_capacitance -violators}

set_case_analysis 0 [get_ports scan_en]
tee -file $report -append {report_worst_slack -max -digits 1}
tee -file $report -append {report_tns -digits 1}
unset_case_analysis [get_ports scan_en]

write_db $out_dir/4_1_scan.odb
