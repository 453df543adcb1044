# ============================================================================
# power.tcl  Tile power grid
# ============================================================================

# Cell rails run on M1 and M2. Straps on M5 repeat every 10 rows (2.7 um),
# with VDD and VSS half a pitch apart so that signal tracks stay evenly
# spread. At release 1.3's 5.4 um the recovered tile read 0.54% of drop
# (against its 0.5% share) on the rails of rows where leaf clock buffers of
# 30 sinks abut, and halving the rails' run to a strap cures that. The M6 straps are the tile's supply pins, on which the cluster's
# M7 straps land.
#
# The M6 straps stand in VSS and VDD pairs, 0.5 um apart, every 42 M6
# tracks (5.376 um), from 0.3 um above the core's south edge. The south edge
# holds the clock root and the operand port buffers, and with the rails
# half a pitch apart the first VDD strap stood 4.1 um in. Its bottom rows
# then read the tile's worst drop (4.19 mV, 0.60% against the 0.5% share).
# In pairs, both rails have a strap within 1.4 um of the south and north
# edges, and no cell is further than half a pitch from either rail, as
# before.

add_global_connection -net VDD -inst_pattern .* -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern .* -pin_pattern {^VSS$} -ground
global_connect

set_voltage_domain -name CORE -power VDD -ground VSS

define_pdn_grid -name tile -voltage_domains CORE -pins M6
add_pdn_stripe -grid tile -layer M1 -width 0.018 -followpins
add_pdn_stripe -grid tile -layer M2 -width 0.018 -followpins
add_pdn_stripe -grid tile -layer M5 -width 0.12  -pitch 2.7 -offset 1.35 -snap_to_grid
add_pdn_stripe -grid tile -layer M6 -width 0.288 -pitch 5.376 -spacing 0.5 -offset 0.3 -snap_to_grid
add_pdn_connect -grid tile -layers {M1 M2}
add_pdn_connect -grid tile -layers {M2 M5}
add_pdn_connect -grid tile -layers {M5 M6}

pdngen
