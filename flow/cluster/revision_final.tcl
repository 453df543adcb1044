# ============================================================================
# revision_final.tcl  Functional ECO: routed layout, extraction and timing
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

set drc_report $results/final.drc.rpt
source tools/hooks/check_report.tcl
source tools/hooks/wiring.tcl
set file [open $drc_report]
set violations [regexp -all {violation type:} [read $file]]
close $file
puts "revision final: $violations router violations"

# ============================================================================
# Results
# ============================================================================

write_db  $results/final.odb
write_def $results/final.def
write_verilog -remove_cells {TAPCELL* FILLER* eco_FILLER*} $results/final.v

proc extract_corners {spef} {
  extract_parasitics -ext_model_file $::rules
  write_spef $spef
  foreach corner $::corners {
    read_spef -corner $corner $spef
  }
  read_sdc $::env(SDC)
  set_propagated_clock [all_clocks]
}
extract_corners $results/final.spef
report_corner_slack final
report_clock_skew
report_design_area
report_wire_length -summary -detailed_route
