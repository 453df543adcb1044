# ============================================================================
# final.tcl  Metal-only ECO: routed layout, extraction and timing
# ============================================================================

set platform $::env(FLOW_HOME)/platforms/asap7
set results  $::env(RESULTS)
set rules    $platform/rcx_patterns.rules

read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach vt {R L SL} {
  read_lef $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
foreach lef $::env(MACRO_LEFS) {
  read_lef $lef
}
source flow/cluster/corners.tcl
read_def $::env(INPUT)
set ::clock_tree_built 1
read_sdc $::env(SDC)
set_propagated_clock [all_clocks]
source $platform/setRC.tcl
set_thread_count $::env(THREADS)
source flow/common/report_slack.tcl

# ============================================================================
# Checks of the routes
# ============================================================================

# The start's last routed stage left one violation, a supply wire beside
# a tile's pin, which the sign-off's check does not see. Only violations
# that the start's report (START_DRC) lacks stop the stage.
proc violations {path} {
  set file [open $path]
  set text [read $file]
  close $file
  set found {}
  foreach block [lrange [split [string map {"violation type:" "\x01"} $text] "\x01"] 1 end] {
    lappend found [string trim $block]
  }
  return $found
}

set drc_report $results/final.drc.rpt
source tools/hooks/check_report.tcl
source tools/hooks/wiring.tcl
set start_violations [violations $::env(START_DRC)]
set new 0
foreach violation [violations $drc_report] {
  if {[lsearch -exact $start_violations $violation] < 0} {
    puts "new violation: $violation"
    incr new
  }
}
puts "revision 2 final: [llength [violations $drc_report]] router violations,\
  [llength $start_violations] in the start, $new new"
if {$new > 0} {
  error "the routed ECO has $new router violations that the start lacks"
}

# ============================================================================
# Results
# ============================================================================

write_db  $results/final.odb
write_def $results/final.def
write_verilog -remove_cells {TAPCELL* FILLER*} $results/final.v

extract_parasitics -ext_model_file $rules
write_spef $results/final.spef
foreach corner $::corners {
  read_spef -corner $corner $results/final.spef
}
read_sdc $::env(SDC)
set_propagated_clock [all_clocks]
report_corner_slack final
report_clock_skew
report_design_area
report_wire_length -summary -detailed_route
