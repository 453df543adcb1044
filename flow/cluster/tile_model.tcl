# ============================================================================
# tile_model.tcl  Slow timing view of the placed tile
# ============================================================================

set platform $::env(FLOW_HOME)/platforms/asap7

source flow/common/libraries.tcl
read_db $::env(INPUT)
read_sdc $::env(SDC)
source $platform/setRC.tcl
set_thread_count $::env(THREADS)

# The clock port's driving cell would count into every arc of the view, and
# the cluster's own tree drives the pin, so the ports are taken as ideal.
set_drive 0 [all_inputs]

estimate_parasitics -placement
write_timing_model -library_name gemm_tile $::env(RESULTS)/gemm_tile.lib
