# ============================================================================
# eco.tcl : procedures of the ECO stage on a routed database, both levels
# ============================================================================
#
# A pass: read the routed database and the SPEF of its own extraction
# session, note the cells (eco_cells), start an incremental global route,
# repair, lock the cells that did not change around detailed_placement
# (eco_legalize), unroute the nets of changed cells (eco_unroute), end the
# incremental global route and write the database with every guide
# (eco_handoff), whose design the level's detailed route then routes again
# whole. The detailed router, started on a routed database, routes every net
# again (the partition's first ECO stood at 592,143 violations at 40% of its
# second pass), and a route of the changed nets alone with every other wire
# held as a special wire missed corner-spacing and end-of-line rules
# against the held wires (flow/common/README.rst, section 3).

# Master of every instance, by name
proc eco_cells {block} {
    set cells {}
    foreach inst [$block getInsts] {
        dict set cells [$inst getName] [[$inst getMaster] getName]
    }
    return $cells
}

# Instances added or resized since eco_cells; the others stay where they are
# while detailed_placement legalizes the changed ones. Returns the changed.
proc eco_legalize {block before {displacement {}}} {
    set changed {}
    set locked {}
    foreach inst [$block getInsts] {
        set name [$inst getName]
        if {![dict exists $before $name] || [dict get $before $name] ne [[$inst getMaster] getName]} {
            lappend changed $inst
        } elseif {[$inst getPlacementStatus] eq "PLACED"} {
            $inst setPlacementStatus LOCKED
            lappend locked $inst
        }
    }
    if {$displacement eq {}} {
        detailed_placement
    } else {
        detailed_placement -max_displacement $displacement
    }
    foreach inst $locked {
        $inst setPlacementStatus PLACED
    }
    check_placement -verbose
    return $changed
}

proc eco_add_nets {inst nets_name} {
    upvar $nets_name nets
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND}} {
            dict set nets [$net getName] $net
        }
    }
}

# Unroutes every net of a changed cell, and those of the cells within
# reach_um of one in its row and the rows above and below (none when
# reach_um is "none"): in a route of the whole database the router works
# out the pin access of a changed cell's neighbours again, and their old
# wires can leave a pin without an access point (DRT-1231).
# Returns {changed neighbours nets}.
proc eco_unroute {block changed reach_um} {
    set nets {}
    foreach inst $changed {
        eco_add_nets $inst nets
    }
    if {$reach_um eq "none"} {
        dict for {name net} $nets {
            if {[$net getWire] ne "NULL"} {
                odb::dbWire_destroy [$net getWire]
            }
        }
        return [list [llength $changed] 0 [dict size $nets]]
    }
    set reach [expr {round($reach_um * [$block getDbUnitsPerMicron])}]
    set rows {}
    foreach inst [$block getInsts] {
        if {[[$inst getMaster] isBlock]} continue
        set box [$inst getBBox]
        dict lappend rows [$box yMin] [list [$box xMin] [$box xMax] $inst]
    }
    set neighbours 0
    foreach inst $changed {
        set box [$inst getBBox]
        set height [expr {[$box yMax] - [$box yMin]}]
        foreach y [list [expr {[$box yMin] - $height}] [$box yMin] [expr {[$box yMin] + $height}]] {
            if {![dict exists $rows $y]} continue
            foreach entry [dict get $rows $y] {
                lassign $entry x0 x1 other
                if {$x1 >= [$box xMin] - $reach && $x0 <= [$box xMax] + $reach} {
                    eco_add_nets $other nets
                    incr neighbours
                }
            }
        }
    }
    dict for {name net} $nets {
        if {[$net getWire] ne "NULL"} {
            odb::dbWire_destroy [$net getWire]
        }
    }
    return [list [llength $changed] $neighbours [dict size $nets]]
}

# Whether the net's guides, grown by margin, hold the centre of each of its
# pins (the pin shapes' box)
proc eco_guides_cover {net margin} {
    set guides [$net getGuides]
    if {[llength $guides] == 0} {
        return 0
    }
    set points {}
    foreach iterm [$net getITerms] {
        set box [$iterm getBBox]
        lappend points [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
    }
    foreach bterm [$net getBTerms] {
        set box [$bterm getBBox]
        lappend points [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
    }
    foreach point $points {
        lassign $point x y
        set inside 0
        foreach guide $guides {
            set box [$guide getBox]
            if {$x >= [$box xMin] - $margin && $x <= [$box xMax] + $margin &&
                $y >= [$box yMin] - $margin && $y <= [$box yMax] + $margin} {
                set inside 1
                break
            }
        }
        if {!$inside} {
            return 0
        }
    }
    return 1
}

# Files for the whole route: the database and its DEF, the unrouted
# signal nets (names, one a line), their guides and the LEFs to read.
# A database read from DEF (a second ECO pass) has no guides, the
# incremental global route gives guides only to the nets that it routes
# again, not to those of resized cells: a net whose guides, grown by a
# gcell, miss one of its pins gets one more guide on each layer up to
# top_layer, the box of its pins' cells grown by a gcell.
# Returns {nets nets_with_box_guides}.
proc eco_handoff {block stem lefs top_layer} {
    set names {}
    set boxed {}
    set grid [$block getGCellGrid]
    set step [expr {[lindex [$grid getGridX] 1] - [lindex [$grid getGridX] 0]}]
    foreach net [$block getNets] {
        if {[$net getSigType] in {POWER GROUND} || [$net isSpecial]} continue
        if {[$net getWire] ne "NULL"} continue
        if {[llength [$net getITerms]] + [llength [$net getBTerms]] < 2} continue
        lappend names [$net getName]
        if {![eco_guides_cover $net $step]} {
            lappend boxed $net
        }
    }
    write_db ${stem}.odb
    write_def ${stem}.def
    write_guides ${stem}.guide

    set tech [$block getTech]
    set layers {}
    foreach layer [$tech getLayers] {
        if {[$layer getType] ne "ROUTING"} continue
        lappend layers [$layer getName]
        if {[$layer getName] eq $top_layer} break
    }
    set file [open ${stem}.guide a]
    foreach net $boxed {
        set xs {}
        set ys {}
        foreach iterm [$net getITerms] {
            set box [[$iterm getInst] getBBox]
            lappend xs [$box xMin] [$box xMax]
            lappend ys [$box yMin] [$box yMax]
        }
        foreach bterm [$net getBTerms] {
            set box [$bterm getBBox]
            lappend xs [$box xMin] [$box xMax]
            lappend ys [$box yMin] [$box yMax]
        }
        set die [$block getDieArea]
        set x0 [expr {max([$die xMin], [tcl::mathfunc::min {*}$xs] - $step)}]
        set y0 [expr {max([$die yMin], [tcl::mathfunc::min {*}$ys] - $step)}]
        set x1 [expr {min([$die xMax], [tcl::mathfunc::max {*}$xs] + $step)}]
        set y1 [expr {min([$die yMax], [tcl::mathfunc::max {*}$ys] + $step)}]
        puts $file [$net getName]
        puts $file "("
        foreach layer $layers {
            puts $file "$x0 $y0 $x1 $y1 $layer"
        }
        puts $file ")"
    }
    close $file

    set file [open ${stem}_nets.txt w]
    puts $file [join $names \n]
    close $file
    set file [open ${stem}_lefs.txt w]
    puts $file [join $lefs \n]
    close $file
    return [list [llength $names] [llength $boxed]]
}

# Nets that the detailed router's violation report names (supplies aside)
# lose their wires, so that the next route takes them again.
# Returns the number of nets unrouted.
proc eco_unroute_violations {block report} {
    set file [open $report]
    set text [read $file]
    close $file
    set nets {}
    foreach {- names} [regexp -all -inline -line {^\s*srcs:(.*)$} $text] {
        # Names keep the report's backslashes: no list parsing
        foreach source [regexp -all -inline {\S+} $names] {
            if {![regexp {^net:(.+)$} $source -> name]} continue
            set net NULL
            foreach candidate [list $name [string map {\\ {}} $name]] {
                set net [$block findNet $candidate]
                if {$net ne "NULL"} break
            }
            if {$net eq "NULL"} {
                error "$report names net $name, which the database does not hold"
            }
            if {[$net getSigType] in {POWER GROUND}} continue
            dict set nets [$net getName] $net
        }
    }
    dict for {name net} $nets {
        if {[$net getWire] ne "NULL"} {
            odb::dbWire_destroy [$net getWire]
        }
    }
    return [dict size $nets]
}

# Nets whose pins exceed their slew limit on extracted parasitics, and that
# repair_design leaves as they are (it reads no wire estimate for a net
# annotated from a SPEF, and changed none of the partition's 7 such nets):
# a buffer of the given cell beside the driver takes over all of the net's
# loads, so that the driver sees one input and the buffer drives the wire.
# The buffer is made in the database (insert_buffer stopped with signal 11
# on such a net). Clock nets are left out. Returns the number of buffers.
proc eco_buffer_slew {cell} {
    tee -variable text {report_check_types -max_slew -violators}
    set block [ord::get_db_block]
    set nets {}
    foreach line [split $text \n] {
        if {![regexp {^(\S+)\s+[-0-9.]+\s+[-0-9.]+\s+[-0-9.]+\s+\(VIOLATED\)} $line -> pin]} continue
        set net [get_nets -of_objects [get_pins $pin]]
        if {[llength $net] != 1} {
            error "slew violator $pin has no single net"
        }
        set db_net [sta::sta_to_db_net $net]
        if {[$db_net getSigType] eq "CLOCK"} continue
        dict set nets [$db_net getName] $db_net
    }
    set master [[ord::get_db] findMaster $cell]
    if {$master eq "NULL"} {
        error "no cell $cell"
    }
    set count 0
    dict for {name net} $nets {
        set driver {}
        set loads {}
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} {
                lappend driver $iterm
            } else {
                lappend loads $iterm
            }
        }
        if {[llength $driver] != 1 || [llength [$net getBTerms]] > 0} continue
        set box [[[lindex $driver 0] getInst] getBBox]
        set inst [odb::dbInst_create $block $master eco_slew_buffer_$count]
        set output [odb::dbNet_create $block eco_slew_net_$count]
        foreach iterm $loads {
            $iterm disconnect
            $iterm connect $output
        }
        [$inst findITerm A] connect $net
        [$inst findITerm Y] connect $output
        $inst setLocation [$box xMin] [$box yMin]
        $inst setPlacementStatus PLACED
        puts "eco_buffer_slew: $name, [llength $loads] loads, buffer eco_slew_buffer_$count"
        incr count
    }
    return $count
}

# Detailed route of a database whose changed nets, and their neighbours',
# have lost their wires. A pin that the router cannot reach stops it with
# DRT-1231 on a net that was not touched (top_eco_route_2 at
# u_llr_memory.skid_data[930] D, partition_eco_route_1 at
# result_data[68]$_DFF_P_/SI). The error names the pin only in the log,
# so the log is captured: the named pin's cell and the cells within
# reach_um of it lose their nets' wires too, the incremental global route
# gives those nets guides again, and the route runs again, up to tries
# times; after that the design is routed whole on its guides.
# Returns the number of routes run.
proc eco_detailed_route {block route_options reach_um tries} {
    for {set try 1} {$try <= $tries} {incr try} {
        utl::teeStringBegin
        set failed [catch {detailed_route {*}$route_options} message]
        set output [utl::teeStringEnd]
        if {!$failed} {
            return $try
        }
        if {![regexp {DRT-1231\] Pin (\S+) does not have access point} $output -> pin]} {
            error "detailed route stopped: $message"
        }
        set slash [string last / $pin]
        set inst_name [string range $pin 0 [expr {$slash - 1}]]
        set inst [$block findInst $inst_name]
        if {$inst eq "NULL"} {
            set inst [$block findInst [string map {\\ {}} $inst_name]]
        }
        if {$inst eq "NULL"} {
            error "DRT-1231 names $pin, whose cell is not in the database"
        }
        global_route -start_incremental
        lassign [eco_unroute $block [list $inst] $reach_um] cells neighbours nets
        global_route -end_incremental -allow_congestion
        puts "ECO: route $try stopped at $pin without access; its cell and $neighbours cells beside it lost the wires of $nets nets"
    }
    puts "ECO: the route stopped at a pin without access $tries times, every wire removed: [eco_strip_routes $block 0] nets"
    detailed_route {*}$route_options
    return [expr {$tries + 1}]
}

# Every signal and clock wire removed, and with guides 1 every guide too,
# so that the stage after the first ECO pass routes the whole design again
# (flow/partition/reroute.tcl, flow/top/reroute.tcl). Supply nets and their
# special wires stay. Returns the number of nets whose wire was removed.
proc eco_strip_routes {block guides} {
    set stripped 0
    foreach net [$block getNets] {
        if {[$net getSigType] in {POWER GROUND} || [$net isSpecial]} continue
        if {[$net getWire] ne "NULL"} {
            odb::dbWire_destroy [$net getWire]
            incr stripped
        }
        if {$guides} {
            $net clearGuides
        }
    }
    return $stripped
}

# ----------------------------------------------------------------------------
# Threshold-voltage swaps on a routed database
# ----------------------------------------------------------------------------
#
# The third ECO pass changes only the flavour of cells (ASAP7 R, L and SL
# cells of one function and size share their outline and pin shapes), so
# that every wire stays as routed and the extracted parasitics still hold.
# Setup: cells of the data paths that miss setup_margin_ps go one flavour
# faster, a round at a time; a swap that puts a hold path below
# hold_floor_ps is undone and the cell is left alone. Slew: the driver of
# a pin over its limit goes one flavour faster. Clock nets' cells are left
# alone, so the trees' latencies stay. The SL share of cells stays below
# slvt_share_max (a fraction). Returns the number of swaps kept.

proc eco_vt_faster {master_name} {
    if {[regexp {^(.*)_ASAP7_75t_R$} $master_name -> base]} {
        return ${base}_ASAP7_75t_L
    }
    if {[regexp {^(.*)_ASAP7_75t_L$} $master_name -> base]} {
        return ${base}_ASAP7_75t_SL
    }
    return ""
}

proc eco_vt_slvt_share {block} {
    set cells 0
    set slvt 0
    foreach inst [$block getInsts] {
        set master [$inst getMaster]
        if {[$master isBlock] || [$master getType] ne "CORE"} continue
        incr cells
        if {[string match *_ASAP7_75t_SL [$master getName]]} {
            incr slvt
        }
    }
    return [expr {$cells == 0 ? 0.0 : double($slvt) / $cells}]
}

# Instance of a path pin that may be swapped: a standard cell whose outputs
# drive no clock net
proc eco_vt_candidate {pin} {
    set iterm [sta::sta_to_db_pin $pin]
    if {$iterm eq "NULL" || $iterm eq ""} {
        return ""
    }
    set inst [$iterm getInst]
    set master [$inst getMaster]
    if {[$master isBlock] || [$master getType] ne "CORE"} {
        return ""
    }
    if {[string match ICG* [$master getName]]} {
        return ""
    }
    foreach other [$inst getITerms] {
        if {![$other isOutputSignal]} continue
        set net [$other getNet]
        if {$net ne "NULL" && [$net getSigType] eq "CLOCK"} {
            return ""
        }
    }
    return $inst
}

proc eco_vt_swap {setup_margin_ps hold_floor_ps slvt_share_max rounds} {
    set block [ord::get_db_block]
    set db [ord::get_db]
    set frozen {}
    set kept 0
    for {set round 1} {$round <= $rounds} {incr round} {
        set swapped {}
        # Setup paths below the margin
        set paths [find_timing_paths -path_delay max -group_path_count 100000 \
                       -endpoint_path_count 1 -slack_max $setup_margin_ps]
        # Slew violators' drivers
        tee -variable text {report_check_types -max_slew -violators}
        set slew_drivers {}
        foreach line [split $text \n] {
            if {![regexp {^(\S+)\s+[-0-9.]+\s+[-0-9.]+\s+[-0-9.]+\s+\(VIOLATED\)} $line -> pin_name]} continue
            set pin [get_pins -quiet $pin_name]
            if {[llength $pin] != 1} continue
            set net [get_nets -of_objects $pin]
            foreach driver [get_pins -quiet -of_objects $net -filter "direction == output"] {
                lappend slew_drivers $driver
            }
        }
        set pins $slew_drivers
        foreach path $paths {
            foreach point [get_property $path points] {
                lappend pins [get_property $point pin]
            }
        }
        foreach pin $pins {
            set inst [eco_vt_candidate $pin]
            if {$inst eq ""} continue
            set name [$inst getName]
            if {[dict exists $swapped $name] || [dict exists $frozen $name]} continue
            set faster [eco_vt_faster [[$inst getMaster] getName]]
            if {$faster eq "" || [$db findMaster $faster] eq "NULL"} continue
            if {[string match *_SL $faster] && [eco_vt_slvt_share $block] >= $slvt_share_max} continue
            dict set swapped $name [list $inst [$inst getMaster]]
            if {![$inst swapMaster [$db findMaster $faster]]} {
                error "eco_vt_swap: $name not swapped to $faster"
            }
        }
        puts [format "eco_vt_swap round %d: %d setup paths below %.1f ps, %d slew drivers, %d cells one flavour faster" \
                  $round [llength $paths] $setup_margin_ps [llength $slew_drivers] [dict size $swapped]]
        if {[dict size $swapped] == 0} {
            break
        }
        # Hold: swaps on paths below the floor are undone
        set undone 0
        foreach path [find_timing_paths -path_delay min -group_path_count 100000 \
                          -endpoint_path_count 1 -slack_max $hold_floor_ps] {
            foreach point [get_property $path points] {
                set inst [eco_vt_candidate [get_property $point pin]]
                if {$inst eq ""} continue
                set name [$inst getName]
                if {![dict exists $swapped $name]} continue
                if {![$inst swapMaster [lindex [dict get $swapped $name] 1]]} {
                    error "eco_vt_swap: $name not swapped back"
                }
                dict unset swapped $name
                dict set frozen $name 1
                incr undone
            }
        }
        incr kept [dict size $swapped]
        puts "eco_vt_swap round $round: $undone swaps undone for hold below $hold_floor_ps ps"
        report_worst_slack -max
        report_worst_slack -min
    }
    puts [format "eco_vt_swap: %d swaps kept, SL share %.1f%%" $kept [expr {100.0 * [eco_vt_slvt_share $block]}]]
    return $kept
}

# Hold by flavour: cells of the data paths below hold_floor_ps go one
# flavour slower (SL to L, L to R), a round at a time; a swap that puts a
# setup path below setup_floor_ps is undone and the cell is left alone.
# Returns the number of swaps kept.
proc eco_vt_slower {master_name} {
    if {[regexp {^(.*)_ASAP7_75t_SL$} $master_name -> base]} {
        return ${base}_ASAP7_75t_L
    }
    if {[regexp {^(.*)_ASAP7_75t_L$} $master_name -> base]} {
        return ${base}_ASAP7_75t_R
    }
    return ""
}

proc eco_vt_hold {hold_floor_ps setup_floor_ps rounds} {
    set db [ord::get_db]
    set frozen {}
    set kept 0
    for {set round 1} {$round <= $rounds} {incr round} {
        set swapped {}
        set paths [find_timing_paths -path_delay min -group_path_count 100000 \
                       -endpoint_path_count 1 -slack_max $hold_floor_ps]
        foreach path $paths {
            foreach point [get_property $path points] {
                set inst [eco_vt_candidate [get_property $point pin]]
                if {$inst eq ""} continue
                set name [$inst getName]
                if {[dict exists $swapped $name] || [dict exists $frozen $name]} continue
                set slower [eco_vt_slower [[$inst getMaster] getName]]
                if {$slower eq "" || [$db findMaster $slower] eq "NULL"} continue
                dict set swapped $name [list $inst [$inst getMaster]]
                if {![$inst swapMaster [$db findMaster $slower]]} {
                    error "eco_vt_hold: $name not swapped to $slower"
                }
            }
        }
        puts [format "eco_vt_hold round %d: %d hold paths below %.1f ps, %d cells one flavour slower" \
                  $round [llength $paths] $hold_floor_ps [dict size $swapped]]
        if {[dict size $swapped] == 0} {
            break
        }
        set undone 0
        foreach path [find_timing_paths -path_delay max -group_path_count 100000 \
                          -endpoint_path_count 1 -slack_max $setup_floor_ps] {
            foreach point [get_property $path points] {
                set inst [eco_vt_candidate [get_property $point pin]]
                if {$inst eq ""} continue
                set name [$inst getName]
                if {![dict exists $swapped $name]} continue
                if {![$inst swapMaster [lindex [dict get $swapped $name] 1]]} {
                    error "eco_vt_hold: $name not swapped back"
                }
                dict unset swapped $name
                dict set frozen $name 1
                incr undone
            }
        }
        incr kept [dict size $swapped]
        puts "eco_vt_hold round $round: $undone swaps undone for setup below $setup_floor_ps ps"
        report_worst_slack -max
        report_worst_slack -min
    }
    puts "eco_vt_hold: $kept swaps kept"
    return $kept
}
