# ============================================================================
# wiring.tcl  Layout tool's own count of wiring faults
# ============================================================================

# check_wiring is a command of laypnr alone. It lists loops, dead ends and
# opens on the routed nets, which the router's violation report leaves out.
puts "wiring faults: [check_wiring]"
