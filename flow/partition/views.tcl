# ============================================================================
# views.tcl : abstract and timing views of the routed partition
# ============================================================================

# One corner per session (VIEW_CORNER), since a session with several corners
# gives the fast view the slow clock-to-output.
source flow/common/kit.tcl
source flow/partition/settings.tcl
set_thread_count 4

# Views of the routed partition, of the placed one (VIEW_STAGE=placed),
# which lets the top's constraints be checked before the partition is
# routed, or of the built tree on placement parasitics (VIEW_STAGE=cts),
# which the top is built on while the partition is routed
set corner $::env(VIEW_CORNER)
set stage final
if {[info exists ::env(VIEW_STAGE)]} {
    set stage $::env(VIEW_STAGE)
}
set view_dir $build_dir
if {$stage in {placed cts}} {
    set view_dir $build_dir/${stage}_views
    file mkdir $view_dir
}
set source_db $build_dir/$stage.odb
read_db $source_db

# Liberty of this corner alone
source $kit_dir/liberty_suppressions.tcl
foreach file [kit_liberty $corner] {
    read_liberty $file
}
read_liberty $kit_sram_lib

# Constraints without the driving cell
set ::views_session 1
if {$stage eq "placed"} {
    read_sdc_strict $func_sdc
    set_kit_routing $min_routing_layer $max_routing_layer $min_clock_layer
    estimate_parasitics -placement
} elseif {$stage eq "cts"} {
    set ::clock_tree_built 1
    read_sdc_strict $func_sdc
    set_propagated_clock [all_clocks]
    set_kit_routing $min_routing_layer $max_routing_layer $min_clock_layer
    set_wire_rc -clock -layer M5
    estimate_parasitics -placement
} else {
    set ::clock_tree_built 1
    read_sdc_strict $func_sdc
    set_propagated_clock [all_clocks]
    read_spef $build_dir/final.spef
}

write_timing_model -library_name fec_partition_$corner $view_dir/fec_partition_$corner.lib

# The placed partition has no tree, so its clock tree paths read the clock
# net's own delay (154.5 ps at SS). They are set to the SDC's latency
# budget, which the data arcs already carry and the tree is built to.
if {$stage eq "placed"} {
    set common_sdc constraints/fec_partition.common.sdc
    set sdc [open $common_sdc]
    set sdc_text [read $sdc]
    close $sdc
    foreach bound {min max} {
        if {![regexp "set_clock_latency -$bound (\\S+)" $sdc_text -> latency($bound)]} {
            error "no -$bound latency budget in $common_sdc"
        }
    }
    set model_file $view_dir/fec_partition_$corner.lib
    set model [open $model_file]
    set model_text [read $model]
    close $model
    foreach bound {min max} {
        set pattern "(timing_type : ${bound}_clock_tree_path;\\s*cell_rise\\(scalar\\) \\x7b\\s*values\\(\")\[0-9.\]+(\"\\);\\s*\\x7d\\s*cell_fall\\(scalar\\) \\x7b\\s*values\\(\")\[0-9.\]+"
        set count [regsub $pattern $model_text "\\1$latency($bound)\\2$latency($bound)" model_text]
        if {$count != 1} {
            error "$count ${bound}_clock_tree_path groups in $model_file"
        }
    }
    set model [open $model_file w]
    puts -nonewline $model $model_text
    close $model
    puts "clock tree paths set to the latency budget: $latency(min) to $latency(max) ps"
}

if {$corner ne "slow"} {
    exit
}

# Abstract: every layer to M6 blocked over the whole die, except the M6
# stripes kept for the top
set raw_lef $view_dir/fec_partition.raw.lef
write_abstract_lef -bloat_occupied_layers $raw_lef

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set width [expr {double([$die xMax]) / $dbu}]
set height [expr {double([$die yMax]) / $dbu}]
set stripes {}
foreach obstruction [$block getObstructions] {
    set box [$obstruction getBBox]
    if {[[$box getTechLayer] getName] ne $top_reserve_layer} continue
    lappend stripes [list [expr {double([$box yMin]) / $dbu}] [expr {double([$box yMax]) / $dbu}]]
}
set stripes [lsort -real -index 0 $stripes]
if {[llength $stripes] == 0} {
    error "no $top_reserve_layer stripes kept for the top in $source_db"
}

# M6 obstruction rewritten as the spans between the stripes
set m6_rects {}
set low 0.0
foreach stripe $stripes {
    lassign $stripe stripe_low stripe_high
    if {$stripe_low > $low} {
        lappend m6_rects [format "      RECT 0.000 %.3f %.3f %.3f ;" $low $width $stripe_low]
    }
    set low $stripe_high
}
if {$low < $height} {
    lappend m6_rects [format "      RECT 0.000 %.3f %.3f %.3f ;" $low $width $height]
}

set input [open $raw_lef]
set lines [split [read $input] "\n"]
close $input
set output [open $view_dir/fec_partition.lef w]
set in_obs 0
set skip 0
set replaced 0
foreach line $lines {
    if {[regexp {^\s*OBS\s*$} $line]} {
        set in_obs 1
    } elseif {$in_obs && [regexp {^\s*END\s*$} $line]} {
        set in_obs 0
        set skip 0
    }
    if {$in_obs && [regexp {^\s*LAYER\s+(\S+)\s*;} $line -> layer]} {
        if {$layer eq $top_reserve_layer} {
            puts $output $line
            puts $output [join $m6_rects "\n"]
            set skip 1
            set replaced 1
            continue
        }
        # Every other layer blocked over the whole die, so that the abstract
        # does not depend on the route: the bloated boxes end where the
        # route's shapes end (y = 82.049 um in the abstract that the top was
        # built on, 82.061 um after the partition was routed again)
        puts $output $line
        puts $output [format "      RECT 0.000 0.000 %.3f %.3f ;" $width $height]
        set skip 1
        continue
    }
    if {!$skip} {
        puts $output $line
    }
}
close $output
if {!$replaced} {
    error "abstract has no $top_reserve_layer obstruction to open for the top"
}
puts "abstract: [llength $stripes] $top_reserve_layer stripes kept for the top"
