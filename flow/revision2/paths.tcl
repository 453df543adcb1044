# ============================================================================
# paths.tcl  Slack and routed length of the ECO's nets
# ============================================================================

# For each net that the ECO routed: the worst setup slack at SS and hold
# slack at FF of the paths through it, its routed length and the spare
# buffers that drive it.

set results $::env(RESULTS)

source flow/cluster/corners.tcl
read_db $::env(INPUT)
set ::clock_tree_built 1
foreach corner $::corners {
  read_spef -corner $corner $::env(SPEF)
}
read_sdc $::env(SDC)
set_propagated_clock [all_clocks]

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]

proc worst_slack {net side corner} {
  set paths [find_timing_paths -through [get_nets $net] -path_delay $side -corner $corner]
  if {[llength $paths] == 0} {
    return "-"
  }
  return [format %.1f [expr {1e12 * [[lindex $paths 0] slack]}]]
}

set file [open $::env(NETS)]
set nets [split [string trim [read $file]] "\n"]
close $file

set out [open $results/eco_paths.txt w]
puts $out [format "%-24s %9s %9s %10s  %s" net setup_ps hold_ps length_um driver]
foreach name $nets {
  set net [$block findNet $name]
  set length 0
  if {[$net getWire] ne "NULL"} {
    set length [[$net getWire] getLength]
  }
  set driver "-"
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      set driver "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
    }
  }
  puts $out [format "%-24s %9s %9s %10.1f  %s" $name [worst_slack $name max slow] \
    [worst_slack $name min fast] [expr {$length / double($dbu)}] $driver]
}
close $out
puts "revision 2 paths: [llength $nets] nets reported"
