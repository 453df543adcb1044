# ============================================================================
# eco.tcl  Cluster reroute of the nets the router left faulty
# ============================================================================

set platform $::env(FLOW_HOME)/platforms/asap7
set results  $::env(RESULTS)

source flow/cluster/corners.tcl
read_db $::env(INPUT)
set ::clock_tree_built 1
read_sdc $::env(SDC)
set_propagated_clock [all_clocks]
source $platform/setRC.tcl
set_wire_rc -clock -layer M5
set_thread_count $::env(THREADS)
set_routing_layers -signal M2-M7 -clock M4-M7

set block [ord::get_db_block]

# Nets named in a violation report, and the report's count
proc report_nets {report} {
  set names {}
  set count 0
  set file [open $report]
  foreach line [split [read $file] "\n"] {
    if {[string match "violation type:*" $line]} {
      incr count
    }
    if {[regexp {srcs:(.*)} $line -> sources]} {
      foreach source $sources {
        if {[string match net:* $source]} {
          dict set names [string range $source 4 end] 1
        }
      }
    }
  }
  close $file
  list $count [dict keys $names]
}

# ============================================================================
# Reroute rounds
# ============================================================================

# Each round tears up the wires of every signal net in a violation and
# routes them again around the rest. The first round on the cluster took
# the violations from 176 to 75, and later rounds gained nothing, so a round
# that doesn't gain ends the stage, and the best layout is kept.
file copy -force $results/route.drc.rpt $results/eco.drc.rpt
lassign [report_nets $results/eco.drc.rpt] best names
puts "violations before the reroute: $best"
write_db $results/eco.odb

global_route -allow_congestion
for {set round 1} {$round <= 3 && $best > 0} {incr round} {
  set nets {}
  foreach name $names {
    set net [$block findNet $name]
    if {$net ne "NULL" && ![$net isSpecial]} {
      lappend nets $net
    }
  }
  global_route -start_incremental
  foreach net $nets {
    if {[$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
    }
  }
  global_route -end_incremental
  detailed_route -output_drc $results/eco_round.drc.rpt \
    -bottom_routing_layer M1 -top_routing_layer M7 -verbose 1
  set drc_report $results/eco_round.drc.rpt
  source tools/hooks/mend_report.tcl
  lassign [report_nets $results/eco_round.drc.rpt] count names
  puts "reroute round $round: [llength $nets] nets, $count violations left"
  if {$count >= $best} {
    break
  }
  set best $count
  file copy -force $results/eco_round.drc.rpt $results/eco.drc.rpt
  write_db $results/eco.odb
}
puts "violations after the reroute: $best"
