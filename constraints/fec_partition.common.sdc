# ============================================================================
# fec_partition.common.sdc : clock budget, derates and port budgets
# ============================================================================

# Units: ps and fF, as the kit's Liberty

# Clock margins
set_clock_uncertainty -setup 35 [get_clocks clk]
set_clock_uncertainty -hold 10 [get_clocks clk]

# Latency budget
# The partition's share of the insertion is 230 ps with 40 ps of skew. Until the tree is built the
# ideal clock carries it as an early and a late latency, so the skew already counts against setup.
if {![info exists ::clock_tree_built] || !$::clock_tree_built} {
    set_clock_latency -min 210 [get_clocks clk]
    set_clock_latency -max 250 [get_clocks clk]
}

# On-chip variation
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# The SRAM's Liberty is typical only
set typical_only [get_lib_cells */fakeram7_64x256]
set_timing_derate -early 0.90 -cell_delay $typical_only
set_timing_derate -late 1.10 -cell_delay $typical_only

# Drive and load
# The top's boundary registers sit within 15 um of the pins. The timing views are written without
# the driving cell, which write_timing_model would otherwise add to every arc.
if {![info exists ::views_session]} {
    set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
}
set_load 10 [all_outputs]

# Port budgets
# Both sides of every crossing are registered, and a top register is clocked within 20 ps of this
# partition's register mean at SS. An input arrives after at most 20 ps of clock offset, 11.5 ps of
# launch derate, 88 ps of clock to QN and 1 ps of wire (121 ps, budget 150), and at the earliest
# 14 ps after the mean (budget 0). An output must reach the top register 56 ps before its edge
# (budget 80) and hold until 23 ps after the mean (budget 25). Shift uses the same figures.
source /opt/signoff/sdc.tcl
set outside [at_mean_arrival clk]

# Issue interface, from the top's boundary registers
set issue_ports [get_ports {issue_valid issue_control[*] issue_data[*]}]
set_input_delay {*}$outside -max 150 $issue_ports
set_input_delay {*}$outside -min 0 $issue_ports

# Result interface, to the top's boundary registers
set result_ports [get_ports {result_valid result_data[*] result_flags[*]}]
set_output_delay {*}$outside -max 80 $result_ports
set_output_delay {*}$outside -min -25 $result_ports

# Reset and scan chains
set test_inputs [get_ports {rst_n scan_in[*]}]
set_input_delay {*}$outside -max 150 $test_inputs
set_input_delay {*}$outside -min 0 $test_inputs
set_output_delay {*}$outside -max 80 [get_ports scan_out[*]]
set_output_delay {*}$outside -min -25 [get_ports scan_out[*]]
set_input_delay {*}$outside -max $scan_enable_budget_ps [get_ports scan_en]
set_input_delay {*}$outside -min 0 [get_ports scan_en]
