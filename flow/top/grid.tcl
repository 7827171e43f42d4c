# ============================================================================
# grid.tcl : supply grid of the top level, on the database that is loaded
# ============================================================================
#
# Sourced by pdn.tcl on the floorplan and by regrid.tcl, which builds the
# grid again on a placed database read from DEF.

# ----------------------------------------------------------------------------
# Supply nets
# ----------------------------------------------------------------------------

add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# ----------------------------------------------------------------------------
# Core grid
# ----------------------------------------------------------------------------

# Rails on M1 and M2 join M7 straps by via stacks, since M3 to M6 carry the
# band's buses. M7 and M8 straps cover the whole die, partitions included,
# and M8 holds the block's supply pins for the SoC's M9 grid.
define_pdn_grid -name core -voltage_domains CORE -pins M8
add_pdn_stripe -grid core -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M7 -width 0.544 -spacing 4.856 -pitch 10.8 -offset 2.7 -snap_to_grid
add_pdn_stripe -grid core -layer M8 -width 1.6 -spacing 9.2 -pitch 21.6 -offset 5.4 -snap_to_grid

# V6 and V7 cuts at 80 nm pitch, since the stock arrays break the 45 nm
# cut spacing of the DRC deck. The M2 to M7 stacks hold two columns of
# cuts: with the full strap width, each stack's M3 metal was a 0.508 um bar
# across 14 M3 tracks at every rail, and every supply short and supply
# spacing violation of the top lay within 0.1 um of one (top_signoff_9).
# By an estimate from top_signoff_9 (about 43 mW in the top's own cells,
# some 21,000 stacks a net), about 3 uA passes each stack.
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M7} -cut_pitch {0.08 0.08} -max_columns 2
add_pdn_connect -grid core -layers {M7 M8} -cut_pitch {0.08 0.08}

# ----------------------------------------------------------------------------
# Macro grids
# ----------------------------------------------------------------------------

# Partition supply pins are M6 straps, joined from the M7 straps above.
define_pdn_grid -name partitions -voltage_domains CORE -macro -cells fec_partition
add_pdn_connect -grid partitions -layers {M6 M7} -cut_pitch {0.08 0.08}

# SRAM supply pins are M4 stripes, under M7 straps that cross them. The
# stacks' M5 and M6 metal is put on the routing tracks (-ongrid): off the
# tracks, their M6 pads (one every 0.768 um in each strap column, 16 nm off
# an M6 track) left 9 violations in the detailed route over the west SRAMs,
# where the buses cross on M6 alone, one of them a short between two signal
# nets (top_droute_5); on the tracks the route of the whole top ended with
# none (top_droute_6). On the tracks, a cut pitch of 80 nm put the V4
# cuts of a stack on adjacent M5 tracks, 24 nm apart against the deck's
# 33 (V4.S.1-2-3, 2,418 violations in top_signoff_15, which the router does
# not check); at 96 nm, two M5 tracks, pdngen on one SRAM under these straps
# put them 56 nm apart, with V6 at 48 nm (45 wanted) and M5 and M6 still on
# the tracks.
define_pdn_grid -name srams -voltage_domains CORE -macro -cells $kit_sram -halo {2 2 2 2}
add_pdn_connect -grid srams -layers {M4 M7} -cut_pitch {0.096 0.096} -ongrid {M5 M6}

pdngen
