# ============================================================================
# check_report.tcl  Layout tool's violation report, without mending
# ============================================================================

# detailed_route -check_only is laypnr's alone. It writes the router's
# violations of the loaded layout to the report named by drc_report and
# changes no wire.
detailed_route -check_only -output_drc $drc_report \
  -bottom_routing_layer M1 -top_routing_layer M7
