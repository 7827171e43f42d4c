# ============================================================================
# eco.tcl : procedures of the ECO stage on a routed database, both levels
# ============================================================================
#
# A round: read the routed database, extract, write and read the SPEF (the
# timer sees extracted parasitics only through a SPEF), note the cells
# (eco_cells), start an incremental global route, repair, lock the cells
# that did not change around detailed_placement (eco_legalize), unroute the
# nets of changed cells and of the cells beside them (eco_unroute), end the
# incremental global route, take the guides off the nets that keep their
# wires (eco_keep_routed) and route again (eco_route).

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
# reach_um of one in its row and the rows above and below: the router works
# out the pin access of a changed cell's neighbours again, and their old
# wires can leave a pin without an access point (DRT-1231).
# Returns {changed neighbours nets}.
proc eco_unroute {block changed reach_um} {
    set nets {}
    foreach inst $changed {
        eco_add_nets $inst nets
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

# The net of a pin that the router names, as its log writes it
proc eco_pin_net {block name} {
    set slash [string last / $name]
    set inst_name [string range $name 0 [expr {$slash - 1}]]
    set pin_name  [string range $name [expr {$slash + 1}] end]
    foreach candidate [list $inst_name [string map {\\ {}} $inst_name]] {
        set inst [$block findInst $candidate]
        if {$inst ne "NULL"} {
            set iterm [$inst findITerm $pin_name]
            if {$iterm ne "NULL"} {
                return [$iterm getNet]
            }
        }
    }
    error "DRT-1231 names pin $name, which the database does not hold"
}

# Detailed route of the unrouted nets. The router can still stop with
# DRT-1231 (a pin without access point) on a net that the repair never
# touched; the named pin's net is then unrouted as well, keeping the guides,
# and the route runs again, at most attempts times. The error carries only
# its number, so each route's log (log_stem_N.log) is read for the pin.
proc eco_route {block options report log_stem attempts} {
    set attempt 1
    while 1 {
        set log ${log_stem}_$attempt.log
        set command [list detailed_route {*}$options -output_drc $report -verbose 1]
        if {![catch {tee -file $log $command} message]} {
            return $attempt
        }
        set file [open $log]
        set text [read $file]
        close $file
        if {$message ne "DRT-1231" ||
            ![regexp {DRT-1231\] Pin (\S+) does not have access point} $text -> pin]} {
            error $message
        }
        if {$attempt >= $attempts} {
            error "detailed route stopped $attempt times with DRT-1231, last at $pin"
        }
        set net [eco_pin_net $block $pin]
        puts "detailed route stopped at $pin; net [$net getName] is routed again"
        if {[$net getWire] ne "NULL"} {
            odb::dbWire_destroy [$net getWire]
        }
        incr attempt
    }
}

# The routed database keeps every net's global-route guides, and the
# incremental global route adds the rerouted nets'. The detailed router
# routes every net that has guides, over the wires that are left: in the
# partition's first ECO it read 538,963 guides and stood at 592,143
# violations at 40% of its first pass. The nets that keep their wires lose
# their guides, so that only the unrouted nets are routed. Returns the
# number of nets that keep their wires.
proc eco_keep_routed {block} {
    set kept 0
    foreach net [$block getNets] {
        if {[$net getSigType] in {POWER GROUND}} continue
        if {[$net getWire] ne "NULL"} {
            $net clearGuides
            incr kept
        }
    }
    return $kept
}
