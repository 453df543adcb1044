# ============================================================================
# report_slack.tcl  Setup and hold slack of each loaded corner
# ============================================================================

# Prints and writes RESULTS/STAGE.slack.txt, one line a corner, with the
# worst and total negative slack in ps, and the worst paths beside it.
proc report_corner_slack {stage} {
  set lines [list [format "%-8s %10s %10s %10s %10s" corner wns_setup tns_setup wns_hold tns_hold]]
  foreach scene [sta::scenes] {
    set values {}
    foreach side {max min} {
      lappend values [expr {1e12 * [sta::worst_slack_scene $scene $side]}]
      lappend values [expr {1e12 * [sta::total_negative_slack_scene_cmd $scene $side]}]
    }
    lappend lines [format "%-8s %10.1f %10.1f %10.1f %10.1f" [$scene name] {*}$values]
  }
  set text [join $lines "\n"]
  puts $text

  set results $::env(RESULTS)
  set file [open $results/$stage.slack.txt w]
  puts $file $text
  close $file
  foreach side {max min} {
    report_checks -path_delay $side -group_path_count 5 -fields {slew cap fanout} \
      > $results/$stage.paths_$side.txt
  }
  report_check_types -max_slew -max_capacitance -max_fanout -violators > $results/$stage.electrical.txt
}
