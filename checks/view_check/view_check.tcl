# ============================================================================
# view_check.tcl  Port timing of the cluster or of its view
# ============================================================================

# One corner per session (CORNER). Times either the routed cluster, its
# netlist with the memories' and the tile's views and its SPEF, or a wrapper
# holding one instance of the cluster's view, under the same constraints.
# Writes the worst path of every port group to OUT.

set ::env(CORNERS) $::env(CORNER)
source flow/common/corners.tcl

foreach netlist $::env(NETLISTS) {
  read_verilog $netlist
}
link_design $::env(TOP)
set_thread_count $::env(THREADS)

set ::clock_tree_built 1
read_sdc $::env(SDC)
set_propagated_clock [all_clocks]
if {[info exists ::env(SPEF)]} {
  read_spef $::env(SPEF)
}

# ============================================================================
# Port groups
# ============================================================================

# A group is one bus, or one single-bit port. Clock inputs carry no data.
set clock_ports {}
foreach clock [all_clocks] {
  lappend clock_ports {*}[lmap source [get_property $clock sources] {get_full_name $source}]
}

set groups {}
foreach port [get_ports *] {
  set name [get_full_name $port]
  if {$name in $clock_ports} {
    continue
  }
  set direction [get_property $port direction]
  dict lappend groups [list $direction [regsub {\[\d+\]$} $name ""]] $port
}

# ============================================================================
# Worst paths
# ============================================================================

# Inputs get their worst setup and hold paths into the level, outputs their
# latest and earliest paths out of it. Each path is written whole, with its clock edges,
# so that the judge can take the port's own delay and the edges out.
set out [open $::env(OUT) w]
puts $out "corner $::env(CORNER)"
foreach key [lsort -index 1 [dict keys $groups]] {
  lassign $key direction group
  set ports [dict get $groups $key]
  if {$direction eq "input"} {
    set checks {setup max hold min}
    set side -from
  } else {
    set checks {clock_to_output max clock_to_output_min min}
    set side -to
  }
  foreach {check delay} $checks {
    with_output_to_variable text {
      report_checks $side $ports -path_delay $delay -group_path_count 1 -format full_clock -digits 3
    }
    puts $out "#### $group $check [llength $ports]"
    puts $out $text
  }
}
close $out
puts "view check: [dict size $groups] port groups written to $::env(OUT)"
