# ============================================================================
# settings.tcl : fec_partition floorplan, grid and placement settings
# ============================================================================

set design           fec_partition
set build_dir        build/partition_flow
if {[info exists ::env(PARTITION_BUILD)]} {
    set build_dir $::env(PARTITION_BUILD)
}
set func_sdc         constraints/fec_partition.func.sdc
set scan_enable_port scan_en

# Outline
# The plan sized the core for 4,000 um2 of cells. The first synthesis gave 44,500 cells, and
# 6,920 um2 of cells after global placement (scan flops, taps and the placer's buffers). At 52%,
# with the SRAMs and halos (3,440 um2) and the plan's die relation w = 2h + 47.4 um (die twice as
# tall as wide), h = 82.1 um: 296 rows and the margins. The width is w rounded to sites.
set die_width        211.572
set die_height       82.08
set core_margin      1.08

# SRAMs in the corners away from the pins, pins facing the lanes
set sram_west_name   *u_sram_low*
set sram_west_orient MY
set sram_east_orient R0
set sram_halo        {2.0 2.0}

# Pins between the SRAM halos, lanes 0 to 7 west of the control pins
set pin_layer        M5
set pin_depth        0.24
set lane_count       16
set lane_ports       {issue_data result_data}
set control_pitch    0.144

# Grid
set strap_pitch_m5   2.16
set strap_pitch_m6   4.32
set strap_offset_m6  0.513

# Routing
# Between the M6 strap pairs (0.672 um) a stripe of 23 M6 tracks, 34% of them, is kept for the top.
set min_routing_layer    M2
set max_routing_layer    M6
set min_clock_layer      M4
set top_reserve_layer    M6
set top_reserve_height   1.472
set top_reserve_offset   [expr {$strap_offset_m6 + 0.672 + ($strap_pitch_m6 - 0.672 - $top_reserve_height) / 2}]

# Taps, by the platform's rule
set tap_distance     25

# Placement
set place_density    0.62
set setup_margin_ps  20

# Scan
set scan_chains      4
set scan_master      SDFHx1_ASAP7_75t_L
