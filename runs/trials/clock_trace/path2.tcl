# ============================================================================
# path2.tcl : clock paths of band and gated registers
# ============================================================================
#
# Diagnostic of the top's clock (runs/top_backend.rst, section 20), run from the
# project's root with openroad -no_init -exit and the variables KIT_LIB_DIR, TOP_BUILD,
# TOP_PARTITION_LEF, TOP_PARTITION_LIB_SLOW and TOP_PARTITION_LIB_FAST set as in
# mk/flow_top.mk. It writes nothing into the build; tables go to the folder TRACE_OUT.

source flow/top/views.tcl
source flow/top/clock_budget.tcl
set out_dir $::env(TOP_BUILD)
set_thread_count 4
read_top_liberty
read_db $out_dir/5_route.odb
set ::clock_tree_built 1
read_flow_constraints
source $kit_dir/setRC.tcl
set_propagated_clock [all_clocks]
read_spef $out_dir/5_eco_route_input.spef
sta::worst_slack_cmd max
lassign [clock_sink_groups] ungated gated
set names [dict get $ungated band]
set sorted [lsort -real -index 1 [lmap n $names {list $n [arrival_ps $n]}]]
puts "band ungated [llength $sorted]: earliest [lindex $sorted 0] median [lindex $sorted [expr {[llength $sorted]/2}]] latest [lindex $sorted end]"
proc walk {pin_name} {
    set iterm [sta::sta_to_db_pin [get_pins $pin_name]]
    set lines {}
    while {1} {
        set net [$iterm getNet]
        if {$net eq "NULL"} break
        set drv [$net getFirstOutput]
        if {$drv eq "NULL"} { lappend lines [format "  port  net %s" [$net getName]]; break }
        set inst [$drv getInst]
        set out "[$inst getName]/[[$drv getMTerm] getName]"
        set sink "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
        lassign [$drv getAvgXY] f x0 y0
        lassign [$iterm getAvgXY] f x1 y1
        set dist [expr {(abs($x1-$x0)+abs($y1-$y0))/1000.0}]
        lappend lines [format "  %-45s %6.1f  <- %-35s %-22s %6.1f  fanout %3d  dist %.1f um" $sink [arrival_ps $sink] $out [[$inst getMaster] getName] [arrival_ps $out] [llength [$net getITerms]] $dist]
        set in [$inst findITerm A]
        if {$in eq "NULL"} { set in [$inst findITerm CLK] }
        if {$in eq "NULL"} break
        set iterm $in
    }
    foreach l [lreverse $lines] { puts $l }
}
set all {}
dict for {gate entry} $gated { foreach r [dict get $entry registers] { lappend all [list $r [arrival_ps $r] $gate] } }
set all [lsort -real -index 1 $all]
puts "gated [llength $all]: earliest [lindex $all 0] latest [lindex $all end]"
set pergate {}
dict for {gate entry} $gated {
  set regs [dict get $entry registers]
  set vals [lmap r $regs {arrival_ps $r}]
  puts [format "gate %-60s %-5s %4d regs mean %.1f min %.1f max %.1f gate CLK %.1f" $gate [dict get $entry group] [llength $regs] [expr {[tcl::mathop::+ {*}$vals]/[llength $vals]}] [tcl::mathfunc::min {*}$vals] [tcl::mathfunc::max {*}$vals] [arrival_ps $gate/CLK]]
}
foreach pick [list [lindex $all end 0] [lindex $all 0 0]] {
    puts "=== $pick"
    walk $pick
}
