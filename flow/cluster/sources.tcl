# ============================================================================
# sources.tcl  Bump feed points for the sign-off configuration
# ============================================================================

read_db $::env(INPUT)
source flow/cluster/bumps.tcl

set feeds [bump_feeds $bump_origin_x $bump_origin_y]
write_sources_toml $feeds $::env(SOURCES) $bump_origin_x $bump_origin_y
puts "bumps: [llength $feeds], written to $::env(SOURCES)"
