# ============================================================================
# check_floorplan.tcl : fec_partition floorplan and scan targets
# ============================================================================

# Run from the project's root: openroad -no_init -exit scripts/check_floorplan.tcl
# CHECK_SETTINGS names another settings file, CHECK_DB another database.

if {[info exists ::env(CHECK_SETTINGS)]} {
    source $::env(CHECK_SETTINGS)
} else {
    source flow/partition/settings.tcl
}
set database $build_dir/placed.odb
if {[info exists ::env(CHECK_DB)]} {
    set database $::env(CHECK_DB)
}
read_db $database

# Targets of the plan
set target_utilization  {0.50 0.60}    ;# 52% after global placement, up to 8 points of repair
set target_min_halo     2.0
set target_top_layer    M6
set target_reserve      [expr {1.0 / 3.0}]
set target_supply_layer M6
set target_chains       4
set target_lanes        16

set block    [ord::get_db_block]
set tech     [[ord::get_db] getTech]
set dbu      [$block getDbUnitsPerMicron]
set core     [$block getCoreArea]
set die      [$block getDieArea]
set failures 0

proc fail {message} {
    global failures
    puts "FAIL $message"
    incr failures
}

proc pass {message} {
    puts "ok   $message"
}

proc microns {value} {
    global dbu
    return [format %.3f [expr {double($value) / $dbu}]]
}

# Routing layers and reserved M6 tracks
if {$max_routing_layer ne $target_top_layer} {
    fail "routing reaches $max_routing_layer, the plan stops at $target_top_layer"
} else {
    pass "routing to $max_routing_layer"
}
set reserve_layer [$tech findLayer $target_top_layer]
set blocked_tracks 0
set total_tracks   0
set pitch [$reserve_layer getPitchY]
set stripes {}
foreach obstruction [$block getObstructions] {
    set box [$obstruction getBBox]
    if {[$box getTechLayer] ne $reserve_layer} continue
    if {[$box xMin] > [$core xMin] || [$box xMax] < [$core xMax]} continue
    lappend stripes [list [$box yMin] [$box yMax]]
}
for {set y [$core yMin]} {$y < [$core yMax]} {incr y $pitch} {
    incr total_tracks
    foreach stripe $stripes {
        if {$y >= [lindex $stripe 0] && $y <= [lindex $stripe 1]} {
            incr blocked_tracks
            break
        }
    }
}
set reserve_share [expr {double($blocked_tracks) / $total_tracks}]
if {$reserve_share < $target_reserve - 0.01} {
    fail [format "%.1f%% of the %s tracks are kept for the top, the plan wants a third" \
        [expr {100 * $reserve_share}] $target_top_layer]
} else {
    pass [format "%.1f%% of the %s tracks (%d of %d) kept for the top in %d stripes" \
        [expr {100 * $reserve_share}] $target_top_layer $blocked_tracks $total_tracks [llength $stripes]]
}

# Pins: signal pins on the south edge, on a vertical layer no higher than M6
set top_level [[$tech findLayer $target_top_layer] getRoutingLevel]
set lane_x {}
set control_x {}
foreach bterm [$block getBTerms] {
    set name [$bterm getName]
    set pins [$bterm getBPins]
    if {[llength $pins] == 0} {
        fail "$name has no pin"
        continue
    }
    if {[$bterm getSigType] in {POWER GROUND}} {
        foreach pin $pins {
            foreach box [$pin getBoxes] {
                if {[[$box getTechLayer] getName] ne $target_supply_layer} {
                    fail "supply pin $name on [[$box getTechLayer] getName]"
                }
            }
        }
        continue
    }
    foreach pin $pins {
        foreach box [$pin getBoxes] {
            set layer [$box getTechLayer]
            if {[$box yMin] != [$die yMin]} {
                fail "$name is not on the south edge"
            }
            if {[$layer getDirection] ne "VERTICAL" || [$layer getRoutingLevel] > $top_level} {
                fail "$name is on [$layer getName]"
            }
            set x [expr {([$box xMin] + [$box xMax]) / 2}]
        }
    }
    if {[regexp {^(issue_data|result_data)\[(\d+)\]$} $name -> port bit]} {
        dict lappend lane_x [expr {$bit / 8}] $x
    } else {
        lappend control_x $x
    }
}
set previous_end [$die xMin]
for {set lane 0} {$lane < $target_lanes} {incr lane} {
    set xs [lsort -integer [dict get $lane_x $lane]]
    if {$lane == $target_lanes / 2} {
        set control_x [lsort -integer $control_x]
        if {[lindex $control_x 0] < $previous_end} {
            fail "control pins overlap lane [expr {$lane - 1}]"
        }
        set previous_end [lindex $control_x end]
    }
    if {[lindex $xs 0] < $previous_end} {
        fail "lane $lane pins are not east of the pins before them"
    }
    set previous_end [lindex $xs end]
}
pass "[llength [$block getBTerms]] pins checked: south edge, lanes 0 to 15 from west to east, control between 7 and 8"

# SRAMs: west one (lanes 0 to 7) MY, east one R0, flush with the north corners
set srams {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
        lappend srams $inst
    }
}
if {[llength $srams] != 2} {
    fail "[llength $srams] macros, the plan has two SRAMs"
}
foreach inst $srams {
    set before $failures
    set box [$inst getBBox]
    set name [$inst getName]
    set orient [$inst getOrient]
    if {[string match $sram_west_name $name]} {
        set side west
        set expected $sram_west_orient
        set edge_gap [expr {[$box xMin] - [$core xMin]}]
    } else {
        set side east
        set expected $sram_east_orient
        set edge_gap [expr {[$core xMax] - [$box xMax]}]
    }
    set west_facing [expr {$orient eq "R0" || $orient eq "MX"}]
    if {($side eq "west" && $west_facing) || ($side eq "east" && !$west_facing)} {
        fail "$name ($side, $orient) has its pins away from the lanes"
    }
    if {$orient ne $expected} {
        fail "$name is $orient, settings say $expected"
    }
    set top_gap [expr {[$core yMax] - [$box yMax]}]
    if {$edge_gap != 0 || $top_gap < 0 || $top_gap >= round(0.048 * $dbu)} {
        fail "$name is not flush with the $side and north core edges ([microns $edge_gap], [microns $top_gap] um)"
    }
    if {[$inst getPlacementStatus] ne "FIRM" && [$inst getPlacementStatus] ne "LOCKED"} {
        fail "$name is not fixed ([$inst getPlacementStatus])"
    }
    if {$failures == $before} {
        pass "$name: $side, $orient, flush with the core's corner"
    }
}

# Halos: settings no smaller than the plan's, and no cell inside one
lassign $sram_halo halo_x halo_y
if {$halo_x < $target_min_halo || $halo_y < $target_min_halo} {
    fail "SRAM halo $sram_halo is below $target_min_halo um"
}
set halo_boxes {}
foreach inst $srams {
    set box [$inst getBBox]
    lappend halo_boxes [list [expr {[$box xMin] - round($halo_x * $dbu)}] \
        [expr {[$box yMin] - round($halo_y * $dbu)}] \
        [expr {[$box xMax] + round($halo_x * $dbu)}] [expr {[$box yMax] + round($halo_y * $dbu)}]]
}
set intruders 0
set cell_area 0.0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock]} continue
    set cell_area [expr {$cell_area + double([$master getWidth]) * [$master getHeight]}]
    set box [$inst getBBox]
    foreach halo $halo_boxes {
        lassign $halo left bottom right top
        if {[$box xMax] > $left && [$box xMin] < $right && [$box yMax] > $bottom && [$box yMin] < $top} {
            incr intruders
        }
    }
}
if {$intruders > 0} {
    fail "$intruders cells inside the SRAM halos"
} else {
    pass "no cell inside the SRAM halos ($sram_halo um)"
}

# Utilization: cells over the core less the SRAMs and their halos
set blocked 0.0
foreach halo $halo_boxes {
    lassign $halo left bottom right top
    set left   [expr {max($left, [$core xMin])}]
    set bottom [expr {max($bottom, [$core yMin])}]
    set right  [expr {min($right, [$core xMax])}]
    set top    [expr {min($top, [$core yMax])}]
    set blocked [expr {$blocked + double($right - $left) * ($top - $bottom)}]
}
set free [expr {double([$core dx]) * [$core dy] - $blocked}]
set utilization [expr {$cell_area / $free}]
lassign $target_utilization low high
if {$utilization < $low || $utilization > $high} {
    fail [format "utilization %.1f%% outside %.0f%% to %.0f%%" [expr {100 * $utilization}] \
        [expr {100 * $low}] [expr {100 * $high}]]
} else {
    pass [format "utilization %.1f%% (%.0f um2 of cells over %.0f um2)" [expr {100 * $utilization}] \
        [expr {$cell_area / $dbu / $dbu}] [expr {$free / $dbu / $dbu}]]
}

# Scan: every flop a scan flop, enables from scan_en, chains from scan_in[k] to scan_out[k]
# A net's driver through the buffers that repair adds
proc driver {net} {
    while {$net ne "NULL"} {
        set source ""
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} {
                set source $iterm
            }
        }
        if {$source eq ""} {
            foreach bterm [$net getBTerms] {
                return $bterm
            }
            return ""
        }
        set inst [$source getInst]
        if {![string match BUF* [[$inst getMaster] getName]]} {
            return $source
        }
        set net [[$inst findITerm A] getNet]
    }
    return ""
}

set scan_enable [$block findBTerm $scan_enable_port]
set flops {}
set plain 0
set loose_enables 0
foreach inst [$block getInsts] {
    set master_name [[$inst getMaster] getName]
    if {[string match DFF* $master_name]} {
        incr plain
    }
    if {[string match SDF* $master_name] || [string match ICG* $master_name]} {
        if {[driver [[$inst findITerm SE] getNet]] ne $scan_enable} {
            incr loose_enables
        }
    }
    if {[string match SDF* $master_name]} {
        dict set flops [$inst getName] 0
    }
}
if {$plain > 0} {
    fail "$plain flops are not scan flops"
}
if {$loose_enables > 0} {
    fail "$loose_enables scan or clock-gate enables do not come from $scan_enable_port"
}
set lengths {}
for {set chain 0} {$chain < $target_chains} {incr chain} {
    set scan_in  [$block findBTerm "scan_in\[$chain\]"]
    set scan_out [$block findBTerm "scan_out\[$chain\]"]
    set length 0
    set source [driver [$scan_out getNet]]
    while {$source ne "" && $source ne $scan_in} {
        if {![string match *dbITerm* $source] || ![string match SDF* [[[$source getInst] getMaster] getName]]} {
            fail "chain $chain passes through $source"
            break
        }
        set name [[$source getInst] getName]
        if {[dict get $flops $name]} {
            fail "chain $chain meets $name twice"
            break
        }
        dict set flops $name 1
        incr length
        set source [driver [[[$source getInst] findITerm SI] getNet]]
    }
    if {$source ne $scan_in} {
        fail "chain $chain does not reach scan_in\[$chain\]"
    }
    lappend lengths $length
}
set unchained [llength [dict filter $flops value 0]]
if {$unchained > 0} {
    fail "$unchained scan flops are on no chain"
}
set lengths [lsort -integer $lengths]
if {[lindex $lengths end] - [lindex $lengths 0] > 1} {
    fail "chain lengths $lengths are not balanced"
}
if {$plain == 0 && $loose_enables == 0 && $unchained == 0} {
    pass "[dict size $flops] scan flops in $target_chains chains of $lengths, enables from $scan_enable_port"
}

if {$failures > 0} {
    puts "check_floorplan: $failures failures"
    exit 1
}
puts "check_floorplan: all targets met"
