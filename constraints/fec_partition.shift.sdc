# ============================================================================
# fec_partition.shift.sdc : fec_partition scan shift mode
# ============================================================================

# Clock
create_clock -name clk -period 10000 [get_ports clk]

# Scan enable, free and timed
# The top's port budget of 2.0 ns plus up to 0.3 ns of the top's buffer tree to this pin
set scan_enable_budget_ps 2300

source constraints/fec_partition.common.sdc
