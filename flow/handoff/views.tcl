# ============================================================================
# views.tcl  Timing view of one level at one corner and mode
# ============================================================================

# Runs in a session of its own for each corner and mode, with that corner
# alone loaded (CORNERS), so that no view takes another corner's delays.
source flow/common/corners.tcl
read_db $::env(INPUT)
set_thread_count $::env(THREADS)

set ::clock_tree_built 1
read_sdc $::env(SDC)
set_propagated_clock [all_clocks]
read_spef $::env(SPEF)

write_timing_model -library_name $::env(LIBRARY) -cell_name $::env(DESIGN) $::env(VIEW)
