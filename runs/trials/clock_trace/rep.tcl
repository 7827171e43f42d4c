# ============================================================================
# rep.tcl : clock arrivals of the repaired tree, placement estimate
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
read_db $out_dir/4_3_repair.odb
set ::clock_tree_built 1
read_flow_constraints
source $kit_dir/setRC.tcl
set_wire_rc -clock -layer M5
set_propagated_clock [all_clocks]
set block [ord::get_db_block]
set regs {}
foreach inst [$block getInsts] {
    set m [[$inst getMaster] getName]
    if {![string match *DFF* $m] && ![string match SDF* $m]} continue
    lappend regs "[$inst getName]/CLK"
}
puts "registers [llength $regs]"
set pins {}
foreach i {0 1 2 3} { lappend pins u_partition$i/clk }
proc show {label} {
    global regs pins
    set vals [lsort -real [lmap r $regs {arrival_ps $r}]]
    set mean [expr {[tcl::mathop::+ {*}$vals]/[llength $vals]}]
    puts [format "%s: pins %s, registers %.1f mean %.1f max %.1f" $label [lmap p $pins {format %.1f [arrival_ps $p]}] [lindex $vals 0] $mean [lindex $vals end]]
}
proc dump {file} {
    set f [open $file w]
    foreach net [[ord::get_db_block] getNets] {
        if {[$net getSigType] ne "CLOCK"} continue
        set out [$net getFirstOutput]
        if {$out eq "NULL"} continue
        set pin "[[$out getInst] getName]/[[$out getMTerm] getName]"
        puts $f "[$net getName] $pin [format %.1f [arrival_ps $pin]] [llength [$net getITerms]]"
    }
    close $f
}
estimate_parasitics -placement
sta::worst_slack_cmd max
show "placement estimate"
dump $::env(TRACE_OUT)/nets_rep.txt
