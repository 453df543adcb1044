# ============================================================================
# tile_model.tcl  Slow timing view of the placed tile
# ============================================================================

set platform $::env(FLOW_HOME)/platforms/asap7

source flow/common/libraries.tcl
read_db $::env(INPUT)
set_thread_count $::env(THREADS)

# The view is written from a copy of the tile's constraints without their
# driving cells, which would count the clock port's driver into every arc.
set copies $::env(RESULTS)/tile_constraints
file mkdir $copies
foreach sdc [glob [file dirname $::env(SDC)]/gemm_tile*.sdc] {
  set in [open $sdc r]
  set out [open $copies/[file tail $sdc] w]
  foreach line [split [read $in] \n] {
    if {![string match set_driving_cell* $line]} {
      puts $out $line
    }
  }
  close $in
  close $out
}
read_sdc $copies/[file tail $::env(SDC)]
source $platform/setRC.tcl

estimate_parasitics -placement
write_timing_model -library_name gemm_tile $::env(RESULTS)/gemm_tile.lib
