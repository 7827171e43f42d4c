# ============================================================================
# fec_partition.func.sdc : fec_partition functional mode
# ============================================================================

# Clock
create_clock -name clk -period 1176 [get_ports clk]

# Scan enable
# The flow sets scan_enable_free to leave scan_en timed at this clock, so that the enable
# network and the shift paths are sized and repaired for hold as well.
if {![info exists ::scan_enable_free]} {
    # Held at 0: the functional mode never shifts
    set_case_analysis 0 [get_ports scan_en]
}
set scan_enable_budget_ps 150

source constraints/fec_partition.common.sdc
