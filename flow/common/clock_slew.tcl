# ============================================================================
# clock_slew.tcl  Clock tree slew held by the drivers' threshold flavor
# ============================================================================

# The tree is built against estimated wires. On the extracted layout a few
# trunk nets can read over the project's 60 ps at the slow corner. Their
# drivers are moved to a faster threshold flavor (RVT to LVT to SLVT),
# which keeps each cell's footprint and pins, so no wire changes, until the
# slew at every tree pin is under the limit or no faster flavor is left.
# Returns the names of the swapped cells.
proc trim_clock_slew {limit} {
  set faster {R L L SL}
  set swapped {}
  for {set round 0} {$round < 3} {incr round} {
    set drivers {}
    foreach inst [get_cells *] {
      foreach pin [get_pins -of_objects $inst -filter "direction == input"] {
        if {![sta::is_clock $pin] || [get_property $pin slew_max] <= $limit} {
          continue
        }
        set driver [get_pins -quiet -of_objects [get_nets -of_objects $pin] -filter "direction == output"]
        if {$driver ne ""} {
          dict set drivers [get_full_name [get_cells -of_objects $driver]] 1
        }
      }
    }
    if {[dict size $drivers] == 0} {
      break
    }
    set changed 0
    foreach name [dict keys $drivers] {
      set master [get_property [get_cells $name] ref_name]
      if {![regexp {^(.*_ASAP7_75t_)(R|L|SL)$} $master -> stem flavor] || $flavor eq "SL"} {
        continue
      }
      replace_cell $name $stem[dict get $faster $flavor]
      lappend swapped $name
      incr changed
    }
    if {$changed == 0} {
      break
    }
  }
  return $swapped
}
