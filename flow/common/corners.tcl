# ============================================================================
# corners.tcl  Liberty of the slow, typical and fast corners
# ============================================================================

# CORNERS names the corners to load, first the one that synthesis and the
# tree builder work at. A corner named here reads every threshold flavor of
# its process point, with the sequential cells from RVT alone as in
# synthesis. Memory views have a typical corner only and are read into each.

set corner_process {slow SS typical TT fast FF}
set corners [expr {[info exists ::env(CORNERS)] ? $::env(CORNERS) : "slow fast"}]

proc read_corner_liberty {corner process} {
  set lib_dir $::env(FLOW_HOME)/platforms/asap7/lib/NLDM
  foreach vt {RVT LVT SLVT} {
    read_liberty -corner $corner $lib_dir/asap7sc7p5t_INVBUF_${vt}_${process}_nldm_220122.lib.gz
    read_liberty -corner $corner $lib_dir/asap7sc7p5t_SIMPLE_${vt}_${process}_nldm_211120.lib.gz
    read_liberty -corner $corner $lib_dir/asap7sc7p5t_AO_${vt}_${process}_nldm_211120.lib.gz
    read_liberty -corner $corner $lib_dir/asap7sc7p5t_OA_${vt}_${process}_nldm_211120.lib.gz
  }
  read_liberty -corner $corner $lib_dir/asap7sc7p5t_SEQ_RVT_${process}_nldm_220123.lib
  if {[info exists ::env(MACRO_LIBS)]} {
    foreach lib $::env(MACRO_LIBS) {
      read_liberty -corner $corner $lib
    }
  }
}

define_corners {*}$corners
foreach corner $corners {
  read_corner_liberty $corner [dict get $corner_process $corner]
}
