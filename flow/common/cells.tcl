# ============================================================================
# cells.tcl  Library cells barred from the flow
# ============================================================================

# Flops with no scan twin, falling-edge flops, flops with asynchronous set or
# reset, and latches. None of these can join a scan chain.
set no_scan_cells {
  DFFHQx4_ASAP7_75t_*
  DFFLQx4_ASAP7_75t_*
  DFFLQNx*_ASAP7_75t_*
  DFFASRHQNx1_ASAP7_75t_*
  DHLx*_ASAP7_75t_*
  DLLx*_ASAP7_75t_*
  SDFLx*_ASAP7_75t_*
}

# Scan flops come in only by the swap after the floorplan.
set scan_cells {
  SDFHx*_ASAP7_75t_*
}

# Balanced clock inverters are left to the clock tree, so that repair builds
# data and enable trees from plain buffers and inverters.
set clock_cells {
  CKINVDCx*_ASAP7_75t_*
}
