# ============================================================================
# grid.tcl  Cluster power grid from the bumps to the rails
# ============================================================================

set results $::env(RESULTS)

read_db $::env(INPUT)
set_thread_count $::env(THREADS)

add_global_connection -net VDD -inst_pattern .* -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern .* -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# ============================================================================
# Core grid
# ============================================================================

define_pdn_grid -name cluster -voltage_domains CORE -starts_with POWER

# Rails and the straps over the top's own cells. M5 and M6 stand every ten
# rows, since the drop from the straps to the rails of dense register banks
# outweighed the mesh's own at twice that pitch.
add_pdn_stripe -grid cluster -layer M1 -width 0.018 -followpins
add_pdn_stripe -grid cluster -layer M2 -width 0.018 -followpins
add_pdn_stripe -grid cluster -layer M5 -width 0.12  -spacing 0.072 -pitch 2.7 -offset 0.3
add_pdn_stripe -grid cluster -layer M6 -width 0.288 -spacing 0.096 -pitch 2.7 -offset 0.513

# Mesh under the bumps. M8 and M9 carry a third of their area for each net,
# as the trial drop run at the worst bump offset asked (see the grid record).
add_pdn_stripe -grid cluster -layer M7 -width 0.544 -spacing 0.256 -pitch 5.4 -offset 1.0
add_pdn_stripe -grid cluster -layer M8 -width 1.6 -spacing 1.0 -pitch 5.2 -offset 1.0
add_pdn_stripe -grid cluster -layer M9 -width 1.6 -spacing 1.0 -pitch 5.2 -offset 1.0

# Cut pitches keep the V6 and V8 arrays inside the kit's spacing rules.
add_pdn_connect -grid cluster -layers {M1 M2}
add_pdn_connect -grid cluster -layers {M2 M5}
add_pdn_connect -grid cluster -layers {M5 M6}
add_pdn_connect -grid cluster -layers {M6 M7} -cut_pitch 0.078
add_pdn_connect -grid cluster -layers {M7 M8}
add_pdn_connect -grid cluster -layers {M8 M9} -cut_pitch 0.114

# ============================================================================
# Tiles
# ============================================================================

# Over each tile the M7 straps stand every 2.7 um, across the tile's M6
# supply pins, so that little current runs along M6 between the levels.
# The grid is relative to the tile, so every tile gets the same crossings.
define_pdn_grid -name tiles -macro -cells gemm_tile -voltage_domains CORE -starts_with POWER
add_pdn_stripe -grid tiles -layer M7 -width 0.544 -spacing 0.256 -pitch 2.7 -offset 0.5
add_pdn_connect -grid tiles -layers {M6 M7} -cut_pitch 0.078
add_pdn_connect -grid tiles -layers {M7 M8}

# ============================================================================
# Memories
# ============================================================================

# M5 straps cross the macros' M4 supply pins every micron, since a buffer
# macro draws 3 mW on 8 um of width, and stop at least 0.9 um short of
# either edge, clear of the signal pins. The grids' halo stays inside the
# rows' halo, so that the core's M5 straps still reach the rails beside the
# macros.
define_pdn_grid -name buffers -macro -cells fakeregfile_128x64 \
  -voltage_domains CORE -starts_with POWER -halo 1.0
add_pdn_stripe -grid buffers -layer M5 -width 0.12 -spacing 0.072 -pitch 1.0 -offset 1.0 -number_of_straps 7
add_pdn_connect -grid buffers -layers {M4 M5}
add_pdn_connect -grid buffers -layers {M5 M6}

define_pdn_grid -name stores -macro -cells fakeram7_64x256 \
  -voltage_domains CORE -starts_with POWER -halo 1.0
add_pdn_stripe -grid stores -layer M5 -width 0.12 -spacing 0.072 -pitch 1.0 -offset 1.5 -number_of_straps 31
add_pdn_connect -grid stores -layers {M4 M5}
add_pdn_connect -grid stores -layers {M5 M6}

pdngen

# ============================================================================
# Results
# ============================================================================

write_db  $results/grid.odb
write_def $results/grid.def
