# ============================================================================
# floorplan.tcl : fec_partition outline, SRAMs, pins, blockages and taps
# ============================================================================

source flow/common/kit.tcl
source flow/partition/settings.tcl
set_thread_count 4

read_db $build_dir/scan.odb
read_kit_liberty
set ::scan_enable_free 1
read_sdc_strict $func_sdc

# Outline
set core_box [list $core_margin $core_margin \
    [expr {$die_width - $core_margin}] [expr {$die_height - $core_margin}]]
initialize_floorplan -die_area [list 0 0 $die_width $die_height] -core_area $core_box -site $kit_site
source $kit_dir/openRoad/make_tracks.tcl
lassign $core_box core_left core_bottom core_right core_top

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]
set tech  [[ord::get_db] getTech]

# SRAMs
# Flush with the north corners. The bottom edge sits on the M4 grid (0.048 um) so that the pins,
# every 0.048 um from the bottom, fall on M4 tracks; the top then stands up to 0.047 um below the core.
set srams {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] eq $kit_sram} {
        lappend srams $inst
    }
}
if {[llength $srams] != 2} {
    error "expected two $kit_sram instances, found [llength $srams]"
}
set sram_master [[lindex $srams 0] getMaster]
set sram_width  [expr {double([$sram_master getWidth]) / $dbu}]
set sram_height [expr {double([$sram_master getHeight]) / $dbu}]
set sram_bottom [expr {floor(($core_top - $sram_height) / 0.048) * 0.048}]
foreach inst $srams {
    set name [$inst getName]
    if {[string match $sram_west_name $name]} {
        place_macro -macro_name $name -location [list $core_left $sram_bottom] \
            -orientation $sram_west_orient -exact
    } else {
        place_macro -macro_name $name -location [list [expr {$core_right - $sram_width}] $sram_bottom] \
            -orientation $sram_east_orient -exact
    }
}

# Macro overlap and extent
set core [$block getCoreArea]
foreach inst $srams {
    set box [$inst getBBox]
    if {[$box xMin] < [$core xMin] || [$box xMax] > [$core xMax] ||
        [$box yMin] < [$core yMin] || [$box yMax] > [$core yMax]} {
        error "[$inst getName] lies outside the core"
    }
}
set first  [[lindex $srams 0] getBBox]
set second [[lindex $srams 1] getBBox]
if {[$first xMax] > [$second xMin] && [$second xMax] > [$first xMin] &&
    [$first yMax] > [$second yMin] && [$second yMax] > [$first yMin]} {
    error "the SRAMs overlap"
}

# Pin order
# Lane l takes issue_data and result_data bits 8l to 8l+7, interleaved, over its own slice of the
# south edge between the SRAM halos. Lanes 0 to 7 lie west of the control pins and 8 to 15 east,
# like the SRAMs that hold their entries.
set lane_pins {}
set placed_names {}
for {set lane 0} {$lane < $lane_count} {incr lane} {
    set group {}
    for {set bit [expr {8 * $lane}]} {$bit < 8 * $lane + 8} {incr bit} {
        foreach port $lane_ports {
            lappend group "$port\[$bit\]"
            lappend placed_names "$port\[$bit\]"
        }
    }
    lappend lane_pins $group
}
set control_pins {}
foreach bterm [$block getBTerms] {
    if {[$bterm getSigType] in {POWER GROUND}} continue
    if {[$bterm getName] ni $placed_names} {
        lappend control_pins [$bterm getName]
    }
}
set control_pins [lsort -dictionary [lsearch -all -inline -not $control_pins clk]]
set middle [expr {[llength $control_pins] / 2}]
set control_pins [linsert $control_pins $middle clk]

# Pin positions on M5 tracks
set track_offset 0.012
set track_pitch  0.048
proc on_track {x} {
    global track_offset track_pitch
    return [expr {$track_offset + round(($x - $track_offset) / $track_pitch) * $track_pitch}]
}
proc place_group {names left width} {
    global pin_layer pin_depth
    set step [expr {$width / [llength $names]}]
    set x [expr {$left + $step / 2}]
    foreach name $names {
        place_pin -pin_name $name -layer $pin_layer -location [list [on_track $x] [expr {$pin_depth / 2}]] \
            -pin_size [list 0.024 $pin_depth] -force_to_die_boundary
        set x [expr {$x + $step}]
    }
}
lassign $sram_halo halo_x halo_y
set lanes_left    [expr {$core_left + $sram_width + $halo_x}]
set lanes_right   [expr {$core_right - $sram_width - $halo_x}]
set control_width [expr {[llength $control_pins] * $control_pitch}]
set slice_width   [expr {($lanes_right - $lanes_left - $control_width) / $lane_count}]
set x $lanes_left
for {set lane 0} {$lane < $lane_count} {incr lane} {
    if {$lane == $lane_count / 2} {
        place_group $control_pins $x $control_width
        set x [expr {$x + $control_width}]
    }
    place_group [lindex $lane_pins $lane] $x $slice_width
    set x [expr {$x + $slice_width}]
}

# Top routes on M6
# Stripes of routing blockage over the whole width sit midway between the grid's M6 strap pairs.
set reserve_layer [$tech findLayer $top_reserve_layer]
for {set y [expr {$core_bottom + $top_reserve_offset}]} {$y + $top_reserve_height <= $core_top} \
    {set y [expr {$y + $strap_pitch_m6}]} {
    odb::dbObstruction_create $block $reserve_layer 0 [expr {round($y * $dbu)}] \
        [expr {round($die_width * $dbu)}] [expr {round(($y + $top_reserve_height) * $dbu)}]
}

# Taps and end caps
tapcell -distance $tap_distance -tapcell_master $kit_tap_cell -endcap_master $kit_tap_cell \
    -halo_width_x $halo_x -halo_width_y $halo_y

# Tie cells, one for each load
foreach tie_pin {TIELOx1_ASAP7_75t_L/L TIEHIx1_ASAP7_75t_L/H} {
    repair_tie_fanout -separation 0 [lindex [get_lib_pins */$tie_pin] 0]
}

write_db $build_dir/floorplan.odb
