# ============================================================================
# bearberry_fec.func.sdc : operating mode at 850 MHz
# ============================================================================

# Times in ps and loads in fF, the units of the ASAP7 libraries.

# ----------------------------------------------------------------------------
# Clock
# ----------------------------------------------------------------------------

create_clock -name clk -period 1176 [get_ports clk]
set_clock_uncertainty -setup 35 [get_clocks clk]
set_clock_uncertainty -hold 10 [get_clocks clk]

# ----------------------------------------------------------------------------
# Mode
# ----------------------------------------------------------------------------

# scan_en is held at 0 in operation. The shift mode times the enable network.
set_case_analysis 0 [get_ports scan_en]

# ----------------------------------------------------------------------------
# Variation
# ----------------------------------------------------------------------------

set_timing_derate -early 0.95
set_timing_derate -late 1.05

# fakeram7_64x256 has only a typical view, so its own delays get 10%.
set_timing_derate -early 0.90 -cell_delay [get_lib_cells */fakeram7_64x256]
set_timing_derate -late 1.10 -cell_delay [get_lib_cells */fakeram7_64x256]

# ----------------------------------------------------------------------------
# Port drivers and loads
# ----------------------------------------------------------------------------

# The hand-off timing views are written without the driving cell, which
# write_timing_model would otherwise add to every arc.
if {![info exists ::views_session]} {
    set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
}
set_load 10 [all_outputs]

# ----------------------------------------------------------------------------
# Port budgets, from the mean clock arrival at the registers
# ----------------------------------------------------------------------------

source /opt/signoff/sdc.tcl
set outside [at_mean_arrival clk]

# operations from the issue stage, adjacent
set op_inputs [get_ports {op_valid op_data[*]}]
set_input_delay {*}$outside -max 470 $op_inputs
set_input_delay {*}$outside -min 0 $op_inputs

set op_outputs [get_ports {op_ready status[*]}]
set_output_delay {*}$outside -max 470 $op_outputs
set_output_delay {*}$outside -min 0 $op_outputs

# vector load and store, from the load/store unit across the core
set vector_inputs [get_ports {vld_valid vld_data[*] vst_ready}]
set_input_delay {*}$outside -max 590 $vector_inputs
set_input_delay {*}$outside -min 0 $vector_inputs

set vector_outputs [get_ports {vld_ready vst_valid vst_data[*]}]
set_output_delay {*}$outside -max 590 $vector_outputs
set_output_delay {*}$outside -min 0 $vector_outputs

# reset and scan
set test_inputs [get_ports {rst_n scan_en scan_in[*]}]
set_input_delay {*}$outside -max 470 $test_inputs
set_input_delay {*}$outside -min 0 $test_inputs

set test_outputs [get_ports {scan_out[*]}]
set_output_delay {*}$outside -max 470 $test_outputs
set_output_delay {*}$outside -min 0 $test_outputs
