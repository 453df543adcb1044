# ============================================================================
# route.tcl  Cluster global and detailed routing with repair between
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

source flow/common/cells.tcl
set_dont_use [concat $no_scan_cells $clock_cells]

# Signals route on M2 to M7 and reach pins on M1. M8 and M9 carry only the
# supply mesh. The trees stay on M4 to M7 above the register pins.
set_routing_layers -signal M2-M7 -clock M4-M7

# ============================================================================
# Global route
# ============================================================================

# The lower layers in front of each memory's pin edge are left to the wires
# that reach its pins: passing wires are kept out of an 8 um strip there and
# take M5 to M7 over the memories instead. Without it, the wires from the
# outer stores to the result port crowded the pins of stores 2 and 5.
set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]
set strip 8.0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ni {fakeregfile_128x64 fakeram7_64x256}} {
    continue
  }
  set box [$inst getBBox]
  set x0 [expr {[$box xMin] / double($dbu)}]
  set x1 [expr {[$box xMax] / double($dbu)}]
  set y0 [expr {[$box yMin] / double($dbu)}]
  set y1 [expr {[$box yMax] / double($dbu)}]
  if {[$inst getOrient] in {R0 MX}} {
    set region [list [expr {$x0 - $strip}] $y0 $x0 $y1]
  } else {
    set region [list $x1 $y0 [expr {$x1 + $strip}] $y1]
  }
  foreach layer {M2 M3 M4} {
    set_global_routing_region_adjustment $region -layer $layer -adjustment 0.4
  }
}

# The first route may end with a few tracks over, since repair moves cells
# and the route is made again below. Read route.congestion.rpt before
# changing the floorplan or the density.
global_route -congestion_report_file $results/route.congestion.rpt -verbose -allow_congestion

set_case_analysis 0 [get_ports scan_en]
estimate_parasitics -global_routing
source flow/common/report_slack.tcl
report_corner_slack groute

# ============================================================================
# Repair on global routes
# ============================================================================

# Slew and capacitance with scan_en free, so that its own tree is repaired
# too: held constant, it was passed by and left 21 pins at 358 ps at SS.
# Setup in functional mode, hold with scan_en free, as after the tree.
unset_case_analysis [get_ports scan_en]
repair_design
set_case_analysis 0 [get_ports scan_en]
repair_timing -setup -setup_margin 5
unset_case_analysis [get_ports scan_en]
set_false_path -hold -to [get_pins -of_objects [get_cells -filter "ref_name =~ SDFH*" *] -filter "name == SE"]
repair_timing -hold -hold_margin 8
detailed_placement
check_placement

# Routes of the nets that repair touched are made again. A few gcells
# that straddle a tile edge under an M7 strap have no free track, and a
# wire or two crossing there is left for the detailed router, so the count
# of tracks over is read in the log (GRT-9038) rather than stopping here.
global_route -congestion_report_file $results/route.congestion.rpt -verbose -allow_congestion
set_case_analysis 0 [get_ports scan_en]
estimate_parasitics -global_routing
report_corner_slack groute
report_wire_length -summary -global_route

write_db  $results/groute.odb
write_def $results/groute.def

# ============================================================================
# Detailed route
# ============================================================================

detailed_route \
  -output_drc $results/route.drc.rpt \
  -bottom_routing_layer M1 \
  -top_routing_layer M7 \
  -verbose 1

# ASAP7's technology LEF has no antenna rules, so this finds nothing. It
# stays to show that nothing was left out.
puts "antenna violations: [check_antennas]"
source tools/hooks/wiring.tcl
source tools/hooks/finish_route.tcl

# Shorted nets are torn up and routed again in this session, around the
# rest of the routed layout, which the router then works on too. A round is
# kept only if it leaves fewer violations: on one layout the router found
# dozens of pins walled in when called again and gave up at once.
set block [ord::get_db_block]
proc route_report {report} {
  set names {}
  set count 0
  set kind ""
  set file [open $report]
  foreach line [split [read $file] "\n"] {
    if {[regexp {^violation type: (.*)} $line -> kind]} {
      incr count
    }
    if {$kind eq "Short" && [regexp {srcs:(.*)} $line -> sources]} {
      foreach source $sources {
        set name [string range $source 4 end]
        if {[string match net:* $source] && $name ni {VDD VSS}} {
          dict set names $name 1
        }
      }
    }
  }
  close $file
  list $count [dict keys $names]
}

proc save_route {} {
  write_db  $::results/route.odb
  write_def $::results/route.def
  file copy -force $::results/route.drc.rpt $::results/route_kept.drc.rpt
}

save_route
lassign [route_report $results/route.drc.rpt] best names
for {set round 1} {$round <= 2 && [llength $names] > 0} {incr round} {
  global_route -start_incremental
  foreach name $names {
    set net [$block findNet $name]
    if {$net ne "NULL" && [$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
    }
  }
  global_route -end_incremental
  detailed_route -output_drc $results/route.drc.rpt \
    -bottom_routing_layer M1 -top_routing_layer M7 -verbose 1
  source tools/hooks/finish_route.tcl
  lassign [route_report $results/route.drc.rpt] count names
  puts "short reroute round $round: $count violations left"
  if {$count >= $best} {
    break
  }
  set best $count
  save_route
}
file copy -force $results/route_kept.drc.rpt $results/route.drc.rpt
puts "router violations kept: $best"
source tools/hooks/wiring.tcl
report_wire_length -summary -detailed_route
