# ============================================================================
# views.tcl  Tile timing view of one corner and its abstract
# ============================================================================

# Runs in a session of its own for each corner, with that corner alone
# loaded (CORNERS), so that no view takes another corner's delays.

set platform $::env(FLOW_HOME)/platforms/asap7
set results  $::env(RESULTS)
set corner   $::env(CORNERS)
set design   $::env(DESIGN)

source flow/common/corners.tcl
read_db $::env(INPUT)
set ::clock_tree_built 1
read_sdc $::env(SDC)
set_propagated_clock [all_clocks]
read_spef $::env(SPEF)

write_timing_model -library_name ${design}_$corner -cell_name $design $results/${design}_$corner.lib

# ============================================================================
# Abstract and constraints
# ============================================================================

# Written once, with the slow view. Signal pins stay on M5 and the supply
# pins on the M6 straps, and every layer in use is blocked over the tile.
if {$corner eq "slow"} {
  write_abstract_lef -bloat_occupied_layers $results/$design.lef
  write_sdc -map_hpins $results/$design.sdc
}
