# ============================================================================
# synth.tcl : Yosys synthesis of bearberry_fec at the slow corner
# ============================================================================

yosys -import
source flow/common/kit.tcl

set design     bearberry_fec
set out_dir    $::env(TOP_BUILD)
set period_ps  1176
set slow_libs  [kit_liberty slow]

# Kit cells and the SRAM stay black boxes
foreach file $slow_libs {
    read_liberty -lib $file
}
read_liberty -lib $kit_sram_lib

# RTL; fec_partition is a hard macro here, so only its ports are kept
foreach file $::env(TOP_RTL) {
    read_verilog -defer -sv $file
}
hierarchy -top $design
blackbox fec_partition
hierarchy -check -top $design

# Generic synthesis
set carry_map $::env(FLOW_HOME)/platforms/common/lcu_kogge_stone.v
synth -flatten -top $design -run :fine
synth -top $design -run fine: -noabc -extra-map $carry_map
opt -purge

# Register names kept for equivalence
splitnets
yosys rename -wire {t:$_*DFF*}

# Flops
set dont_use_args {}
foreach pattern $kit_dont_use {
    lappend dont_use_args -dont_use $pattern
}
set flop_lib [lsearch -inline -glob $slow_libs *SEQ_LVT_SS*]
dfflibmap -liberty $flop_lib {*}$dont_use_args
opt

# Logic mapping for delay, all three flavours
set abc_constraints $out_dir/abc.constr
set constraints_file [open $abc_constraints w]
puts $constraints_file "set_driving_cell BUFx2_ASAP7_75t_L"
puts $constraints_file "set_load 3.898"
close $constraints_file

set liberty_args {}
foreach file $slow_libs {
    lappend liberty_args -liberty $file
}
abc -script $::env(FLOW_HOME)/scripts/abc_speed.script {*}$liberty_args {*}$dont_use_args \
    -constr $abc_constraints -D $period_ps

# Clean-up and ties
splitnets
opt_clean -purge
hilomap -singleton -hicell TIEHIx1_ASAP7_75t_L H -locell TIELOx1_ASAP7_75t_L L
insbuf -buf BUFx2_ASAP7_75t_L A Y

# Reports and netlist
tee -o $out_dir/reports/synth_check.txt check -assert -mapped
tee -o $out_dir/reports/synth_stat.txt stat {*}$liberty_args -liberty $kit_sram_lib
write_verilog -noattr -noexpr -nohex -nodec $out_dir/1_synth.v
