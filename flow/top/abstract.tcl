# ============================================================================
# abstract.tcl : hand-off abstract and timing views of the top
# ============================================================================

# One corner per session (VIEW_CORNER): with several corners loaded, the
# fast view gets the slow clock-to-output.
source flow/common/kit.tcl
set out_dir $::env(TOP_BUILD)
set corner $::env(VIEW_CORNER)
set_thread_count 4

read_db $out_dir/6_final.odb

# Liberty of this corner alone
source $kit_dir/liberty_suppressions.tcl
foreach file [kit_liberty $corner] {
    read_liberty $file
}
read_liberty $kit_sram_lib
read_liberty [file join [file dirname $::env(TOP_PARTITION_LIB_SLOW)] fec_partition_$corner.lib]

# Constraints without the driving cell, which write_timing_model would add
# to every arc
set ::views_session 1
set ::clock_tree_built 1
read_sdc_strict constraints/bearberry_fec.func.sdc
set_propagated_clock [all_clocks]
read_spef $out_dir/6_final.spef

write_timing_model -library_name bearberry_fec_$corner $out_dir/bearberry_fec_$corner.lib

# Abstract, written once
if {$corner eq "slow"} {
    write_abstract_lef -bloat_occupied_layers $out_dir/bearberry_fec.lef
}
