# ============================================================================
# check_floorplan_settings.tcl : deliberately wrong partition settings
# ============================================================================

# Deliberate test input: routing to M7 and the west SRAM turned to R0, so
# that scripts/check_floorplan.tcl must report both and fail.
source flow/partition/settings.tcl
set max_routing_layer M7
set sram_west_orient  R0
