# ============================================================================
# finish_route.tcl  Layout tool's own mending of the router's last faults
# ============================================================================

# finish_route and detailed_route -check_only are laypnr's alone. After the
# detailed route, the first mends the markers left at pins and opens wire
# loops; the second writes the violations that remain to the stage's report
# in place of those that the route left.
puts "violations after mending: [finish_route]"
detailed_route -check_only -output_drc $results/route.drc.rpt \
  -bottom_routing_layer M1 -top_routing_layer M7
