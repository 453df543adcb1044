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

# The hold buffer HB4xp67 is barred from hold repair here and after: its
# input pin left the router a same-net M1 corner-spacing fault at every one
# of the 27 cells of it that the first route of the new placement held.
set_dont_use {HB4xp67_ASAP7_75t_*}

# The other hold buffers serve hold repair alone. Taken by setup and slew
# repair as plain buffers they cost 30 to 50 ps each at SS, and one on an
# output path of the result port was the flat check's worst path.
set hold_buffers {HB1xp67_ASAP7_75t_* HB2xp67_ASAP7_75t_* HB3xp67_ASAP7_75t_*}
set_dont_use $hold_buffers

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

# No via may land on a memory's pins. Their M4 pins are 24 nm squares at the
# macro's edge, each in line with a supply strip of the macro 24 nm inside
# it, and a V4 via on a pin took its M4 enclosure onto the strip: the first
# route of the cluster's new placement left three shorts with VDD there, and
# an earlier layout cut and end-of-line faults at the same kind of pin. An
# M5 obstruction over the pin edge, 72 nm outside to 120 nm inside, makes
# the router come in on M4 and climb outside it.
set m5 [[ord::get_db_tech] findLayer M5]
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ni {fakeregfile_128x64 fakeram7_64x256}} {
    continue
  }
  set box [$inst getBBox]
  if {[$inst getOrient] in {R0 MX}} {
    set x0 [expr {[$box xMin] - 72}]
    set x1 [expr {[$box xMin] + 120}]
  } else {
    set x0 [expr {[$box xMax] - 120}]
    set x1 [expr {[$box xMax] + 72}]
  }
  odb::dbObstruction_create $block $m5 $x0 [$box yMin] $x1 [$box yMax]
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

# Setup in functional mode, hold with scan_en free, as after the tree
repair_design
repair_timing -setup -setup_margin 15
unset_case_analysis [get_ports scan_en]
set_false_path -hold -to [get_pins -of_objects [get_cells -filter "ref_name =~ SDFH*" *] -filter "name == SE"]
unset_dont_use $hold_buffers
repair_timing -hold -hold_margin 8
set_dont_use $hold_buffers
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
source tools/hooks/wiring.tcl
report_wire_length -summary -detailed_route

# ============================================================================
# Results
# ============================================================================

# The database is written before any extraction, which would drop the
# router's patches.
write_db  $results/route.odb
write_def $results/route.def
