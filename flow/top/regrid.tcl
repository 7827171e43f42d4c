# ============================================================================
# regrid.tcl : the first ECO pass's top on the partition's abstract, with
# its supply grid built again (flow/top/grid.tcl)
# ============================================================================
#
# The first pass's design (5_eco_placed.def) is read again from DEF with
# the partition's abstract as it now stands (TOP_PARTITION_LEF), whose
# obstructions cover the whole die on every layer but M6: a master in a
# database cannot take new obstructions, and sign-off's macro check found
# the placed abstract's boxes 12 nm lower than the final one's
# (top_signoff_8). Every supply wire and supply pin is then removed and the
# grid is built again by grid.tcl, which pdn.tcl sources on the floorplan;
# the design is routed again whole after this stage (reroute.tcl,
# droute.tcl), so no signal wire is kept.

source flow/top/views.tcl
set out_dir $::env(TOP_BUILD)
set_thread_count 4

read_top_views
read_def $out_dir/5_eco_placed.def
set block [ord::get_db_block]

# The partition's master is the abstract that was read
set master [[ord::get_db] findMaster fec_partition]
foreach obstruction [$master getObstructions] {
    set top [expr {double([$obstruction yMax]) / [$block getDbUnitsPerMicron]}]
    if {$top > 0} {
        puts [format "partition abstract: %s obstruction to y = %.3f um" [[$obstruction getTechLayer] getName] $top]
    }
}

# Supply wires and pins removed
foreach name {VDD VSS} {
    set net [$block findNet $name]
    if {$net eq "NULL"} {
        error "no supply net $name in 5_eco_placed.def"
    }
    set wires 0
    foreach swire [$net getSWires] {
        odb::dbSWire_destroy $swire
        incr wires
    }
    set pins 0
    foreach bterm [$net getBTerms] {
        foreach bpin [$bterm getBPins] {
            odb::dbBPin_destroy $bpin
            incr pins
        }
    }
    puts "regrid: $name, $wires special wires and $pins pins removed"
}

source flow/top/grid.tcl

if {[count_open_supply_pins] > 0} {
    error "supply pins without a net"
}
check_power_grid -net VDD
check_power_grid -net VSS

write_db $out_dir/5_regrid.odb
