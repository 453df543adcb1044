# ============================================================================
# route.tcl  Recovered tile global and detailed routing with repair between
# ============================================================================

set platform $::env(FLOW_HOME)/platforms/asap7
set results  $::env(RESULTS)

source flow/common/corners.tcl
read_db $::env(INPUT)
set ::clock_tree_built 1
read_sdc $::env(SDC)
set_propagated_clock [all_clocks]
source $platform/setRC.tcl
set_wire_rc -clock -layer M5
set_thread_count $::env(THREADS)

source flow/common/cells.tcl
set_dont_use [concat $no_scan_cells $clock_cells]
unset_case_analysis [get_ports scan_en]

# Signals route on M2 to M6 and reach pins on M1. The tree's nets stay on
# M4 to M6 above the register pins.
set_routing_layers -signal M2-M6 -clock M4-M6

# ============================================================================
# Global route
# ============================================================================

# A route with overflow stops here. Read route.congestion.rpt before
# changing the floorplan or the density.
global_route -congestion_report_file $results/route.congestion.rpt -verbose

estimate_parasitics -global_routing
source flow/common/report_slack.tcl
report_corner_slack groute

# ============================================================================
# Repair on global routes
# ============================================================================

repair_design
repair_timing -setup -setup_margin 5

# Power recovery: cells on paths with more than 15 ps of setup slack at the
# slow corner are made smaller or given a higher threshold, which leaves
# sign-off about 5 ps above its own floor of 10 ps (sign-off read 4 to 5 ps
# more slack than global routes on release 1.3's tile). Hold is repaired
# after it.
repair_timing -recover_power 100 -setup_margin 15
repair_timing -hold -hold_margin 8
detailed_placement
check_placement

# Routes of the nets that repair touched are made again
global_route -congestion_report_file $results/route.congestion.rpt -verbose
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
  -top_routing_layer M6 \
  -verbose 1

# ASAP7's technology LEF has no antenna rules, so this finds nothing. It
# stays to show that nothing was left out.
puts "antenna violations: [check_antennas]"
source tools/hooks/wiring.tcl
report_wire_length -summary -detailed_route

# ============================================================================
# Results
# ============================================================================

# The database is written before any extraction, which would drop the
# router's patches.
write_db  $results/route.odb
write_def $results/route.def
