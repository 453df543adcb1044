# ============================================================================
# mend_report.tcl  Layout tool's mending, with its report named by the caller
# ============================================================================

# As finish_route.tcl, for a stage that keeps several reports: the
# violations left after the mending go to the file named by drc_report.
puts "violations after mending: [finish_route]"
detailed_route -check_only -output_drc $drc_report \
  -bottom_routing_layer M1 -top_routing_layer M7
