# ============================================================================
# floorplan.tcl : die, macros, rows, pins and scan flops of the top
# ============================================================================

source flow/top/views.tcl
set out_dir $::env(TOP_BUILD)
set_thread_count 4

read_top_views
read_verilog $out_dir/1_synth.v
link_design bearberry_fec

set db [ord::get_db]
set block [ord::get_db_block]

proc microns {dbu} {
    return [ord::dbu_to_microns $dbu]
}

proc instances_of {master_name} {
    set found {}
    foreach inst [[ord::get_db_block] getInsts] {
        if {[[$inst getMaster] getName] eq $master_name} {
            lappend found $inst
        }
    }
    return [lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} $found]
}

# ----------------------------------------------------------------------------
# Die
# ----------------------------------------------------------------------------

# The partition outline sets the width; the die is twice as tall as wide,
# and the band between the near partitions takes the remaining height.
set partition_master [$db findMaster fec_partition]
set partition_width  [microns [$partition_master getWidth]]
set partition_height [microns [$partition_master getHeight]]
set sram_master      [$db findMaster $kit_sram]
set sram_width       [microns [$sram_master getWidth]]
set sram_height      [microns [$sram_master getHeight]]
foreach lib [$db getLibs] {
    set site [$lib findSite $kit_site]
    if {$site ne "NULL"} break
}
set row_height [microns [$site getHeight]]

# Partitions and the channels between them span whole rows, so that row
# cuts meet their edges. The 12 um west channel carries the port wiring;
# the 30-row channels hold the far partitions' boundary registers.
set rows [expr {$partition_height / $row_height}]
if {abs($rows - round($rows)) > 1e-6} {
    error "partition height $partition_height um is not a whole number of rows"
}
set west_channel 12.0
set channel   [expr {30 * $row_height}]
set width     [expr {ceil(($west_channel + $partition_width) / $row_height - 1e-6) * $row_height}]
set height    [expr {2 * $width}]
set band_low  [expr {2 * $partition_height + $channel}]
set band_high [expr {$height - 2 * $partition_height - $channel}]
set band      [expr {$band_high - $band_low}]
puts [format "die %.3f x %.3f um, band %.3f um" $width $height $band]

# The band must at least stack two SRAMs with their halos.
set halo 2.0
set band_min [expr {2 * $sram_height + 3 * $halo}]
if {$band < $band_min} {
    error [format "partitions of %.3f x %.3f um leave a band of %.3f um, under %.1f um" \
        $partition_width $partition_height $band $band_min]
}

initialize_floorplan \
    -die_area [list 0 0 $width $height] \
    -core_area [list 0 0 $width $height] \
    -site $kit_site
source $kit_dir/openRoad/make_tracks.tcl

# ----------------------------------------------------------------------------
# Partitions
# ----------------------------------------------------------------------------

# North to south: far P0 and near P1 with pins facing south, then the band,
# then near P2 and far P3 mirrored so that their pins face north.
set partition_slots [dict create \
    u_partition0 [list [expr {$height - $partition_height}] R0] \
    u_partition1 [list $band_high R0] \
    u_partition2 [list [expr {$partition_height + $channel}] MX] \
    u_partition3 [list 0.0 MX]]

set partitions [instances_of fec_partition]
if {[llength $partitions] != [dict size $partition_slots]} {
    error "expected [dict size $partition_slots] fec_partition instances, found [llength $partitions]"
}
foreach inst $partitions {
    set name [$inst getName]
    if {![dict exists $partition_slots $name]} {
        error "no slot for partition $name"
    }
    lassign [dict get $partition_slots $name] y orientation
    place_macro -macro_name $name -location [list $west_channel $y] -orientation $orientation
}

# ----------------------------------------------------------------------------
# LLR SRAMs
# ----------------------------------------------------------------------------

# Even-bank SRAMs stand in the band's west, mirrored so that their pins face
# east; odd-bank SRAMs stand in the east with pins facing west. The low half
# (lanes 0-31) is the northern SRAM of each bank, next to the partitions that
# hold those lanes.
set sram_columns [dict create \
    *u_bank0_* [list $west_channel MY] \
    *u_bank1_* [list [expr {$width - $sram_width}] R0]]
set sram_rows [dict create \
    *_low.* [expr {$band_high - $halo - $sram_height}] \
    *_high.* [expr {$band_low + $halo}]]

proc slot_of {name slots} {
    set found {}
    dict for {pattern slot} $slots {
        if {[string match $pattern $name]} {
            lappend found $slot
        }
    }
    if {[llength $found] != 1} {
        error "SRAM $name matches [llength $found] slots"
    }
    return [lindex $found 0]
}

foreach inst [instances_of $kit_sram] {
    set name [$inst getName]
    lassign [slot_of $name $sram_columns] x orientation
    set y [slot_of $name $sram_rows]
    place_macro -macro_name $name -location [list $x $y] -orientation $orientation
}

# ----------------------------------------------------------------------------
# Rows and taps
# ----------------------------------------------------------------------------

# The rows along the north and south die edges go: their outer rails would
# need vias outside the die.
set die_top [ord::microns_to_dbu $height]
foreach row [$block getRows] {
    set box [$row getBBox]
    if {[$box yMin] == 0 || [$box yMax] >= $die_top} {
        odb::dbRow_destroy $row
    }
}

# A 2 um halo keeps rows off every macro edge; between the stacked SRAMs it
# removes the rows altogether. cut_rows leaves a row inside a halo where two
# halos meet it, so such rows are removed before the taps go in.
cut_rows -endcap_master $kit_tap_cell -halo_width_x $halo -halo_width_y $halo

set halo_dbu [ord::microns_to_dbu $halo]
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    set box [$inst getBBox]
    foreach row [$block getRows] {
        set span [$row getBBox]
        if {[$span xMin] >= [$box xMin] - $halo_dbu && [$span xMax] <= [$box xMax] + $halo_dbu
            && [$span yMax] > [$box yMin] - $halo_dbu && [$span yMin] < [$box yMax] + $halo_dbu} {
            odb::dbRow_destroy $row
        }
    }
}

tapcell \
    -distance 25 \
    -tapcell_master $kit_tap_cell \
    -endcap_master $kit_tap_cell \
    -halo_width_x $halo \
    -halo_width_y $halo

# ----------------------------------------------------------------------------
# Pins
# ----------------------------------------------------------------------------

# Every port on the west edge, alternately on M4 and M6 at 64 nm steps.
# The clock enters at the band's centre, with the operation ports north of
# it and the status, reset and scan ports south; the vector load ports lie
# north of the operations and the vector store ports south of the status.
proc bus_order {pattern} {
    return [lsort -dictionary [lmap port [get_ports $pattern] {get_property $port name}]]
}

proc place_column {pins start step} {
    set layers {M4 M6}
    set index 0
    foreach pin $pins {
        set y [expr {$start + $index * $step}]
        place_pin -pin_name $pin -layer [lindex $layers [expr {$index % 2}]] \
            -location [list 0 $y] -force_to_die_boundary
        incr index
    }
}

set centre [expr {($band_low + $band_high) / 2}]
set step 0.064
place_pin -pin_name clk -layer M4 -location [list 0 $centre] -force_to_die_boundary
place_column [bus_order {op_valid op_ready op_data[*]}] [expr {$centre + 1.0}] $step
place_column [bus_order {vld_valid vld_ready vld_data[*]}] [expr {$centre + 9.0}] $step
place_column [bus_order {status[*] rst_n scan_en scan_in[*] scan_out[*]}] [expr {$centre - 1.0}] -$step
place_column [bus_order {vst_valid vst_ready vst_data[*]}] [expr {$centre - 6.0}] -$step

# ----------------------------------------------------------------------------
# Scan flops
# ----------------------------------------------------------------------------

# SDFHx1 has only QN, like the mapped DFFHQNx1, so D, CLK and QN carry over.
# SE joins scan_en; SI stays open until the chains are stitched by location.
set scan_enable [$block findNet scan_en]
set swapped 0
foreach inst [$block getInsts] {
    set master_name [[$inst getMaster] getName]
    if {![regsub {^DFFHQNx1_} $master_name SDFHx1_ scan_name]} continue
    set name [$inst getName]
    set nets {}
    foreach pin {D CLK QN} {
        dict set nets $pin [[$inst findITerm $pin] getNet]
    }
    odb::dbInst_destroy $inst
    set scan [odb::dbInst_create $block [$db findMaster $scan_name] $name]
    dict for {pin net} $nets {
        [$scan findITerm $pin] connect $net
    }
    [$scan findITerm SE] connect $scan_enable
    incr swapped
}
puts "scan flops: $swapped"

set plain [lsearch -all -inline [lmap inst [$block getInsts] {[$inst getMaster] getName}] DFF*]
if {[llength $plain] > 0} {
    error "[llength $plain] flops have no scan twin"
}

write_db $out_dir/2_floorplan.odb
