# ============================================================================
# eco_load.tcl : the ECO's spliced DEF read into a database
# ============================================================================
#
# env: ECO_STEM (eco_handoff's files: the LEF list), ECO_DEF (def_splice.py's
# result), ECO_ODB (the database written). The DEF holds every placement,
# wire and supply connection of the ECO, but not the global connection rules
# that later stages apply to new cells (fill): those of both levels'
# pdn.tcl are declared again. No signal net may be left unrouted, and no
# supply pin open.

source flow/common/kit.tcl

set file [open $::env(ECO_STEM)_lefs.txt]
set lefs [read $file]
close $file
foreach lef $lefs {
    read_lef $lef
}
read_def $::env(ECO_DEF)
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set open_pins [count_open_supply_pins]
if {$open_pins > 0} {
    error "$open_pins supply pins are not connected"
}

set unrouted 0
foreach net [[ord::get_db_block] getNets] {
    if {[$net getSigType] in {POWER GROUND} || [$net isSpecial]} continue
    if {[llength [$net getITerms]] + [llength [$net getBTerms]] < 2} continue
    if {[$net getWire] eq "NULL"} {
        puts "unrouted net [$net getName]"
        incr unrouted
    }
}
if {$unrouted > 0} {
    error "$unrouted signal nets have no wire after the ECO"
}
write_db $::env(ECO_ODB)
