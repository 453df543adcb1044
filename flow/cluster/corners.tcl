# ============================================================================
# corners.tcl  Cluster corners with the tile's view of each
# ============================================================================

# The tile's view of each corner was written in a session with that corner
# alone. BLOCK_VIEWS names it with % in place of the corner.
source flow/common/corners.tcl
foreach corner $corners {
  read_liberty -corner $corner [string map [list % $corner] $::env(BLOCK_VIEWS)]
}
