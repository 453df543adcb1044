# ============================================================================
# trim.tcl  Tile clock tree slew trimmed by threshold flavor
# ============================================================================

# The tree is built against estimated wires, and on the routed and
# extracted tile the upper levels' long trunks can read a few picoseconds
# over the project's 60 ps at the slow corner. The threshold flavor of whole
# upper levels of the tree is chosen here so that the slew stays under the
# limit with as few SLVT buffers as can be. A level swapped as a whole keeps
# the skew, and the cells keep their footprints, so no wire changes.

set ::env(CORNERS) slow
source flow/common/corners.tcl
read_db $::env(INPUT)
set ::clock_tree_built 1
read_sdc $::env(SDC)
set_propagated_clock [all_clocks]
set_thread_count $::env(THREADS)

set platform $::env(FLOW_HOME)/platforms/asap7
set results  $::env(RESULTS)
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $results/trim.spef
read_spef $results/trim.spef

# ============================================================================
# Limit
# ============================================================================

# The slew is held 5 ps under the project's 60 ps, which the final
# extraction and repair may take. Four levels give 81 mixes, which time in
# about 20 s.
set slew_limit  55.0
set trim_levels 4

# ============================================================================
# Tree levels
# ============================================================================

# Buffers from the clock pin downwards, level by level, up to the first
# clock gates
set block [ord::get_db_block]
set levels {}
set net [[$block findBTerm clk] getNet]
set nets [list $net]
for {set level 0} {$level < $trim_levels} {incr level} {
  set cells {}
  set next {}
  foreach net $nets {
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      if {![string match BUF* [[$inst getMaster] getName]]} {
        continue
      }
      lappend cells $inst
      lappend next [[$inst findITerm Y] getNet]
    }
  }
  if {$cells eq {}} {
    break
  }
  lappend levels $cells
  set nets $next
}

proc flavor_of {master} {
  regsub {^.*_ASAP7_75t_} $master {} flavor
  return $flavor
}

proc set_flavor {cells flavor} {
  foreach inst $cells {
    set name [[$inst getMaster] getName]
    regsub {_ASAP7_75t_.*$} $name "_ASAP7_75t_$flavor" wanted
    if {$wanted ne $name} {
      replace_cell [$inst getName] $wanted
    }
  }
}

# ============================================================================
# Slew
# ============================================================================

set tree_pins {}
foreach inst [get_cells *] {
  foreach pin [get_pins -of_objects $inst] {
    if {[sta::is_clock $pin]} {
      lappend tree_pins $pin
    }
  }
}

proc worst_tree_slew {} {
  set worst 0.0
  foreach pin $::tree_pins {
    set worst [expr {max($worst, [get_property $pin slew_max])}]
  }
  return $worst
}

# ============================================================================
# Choice
# ============================================================================

# Levels keep their own flavor where the slew allows. Otherwise every mix of
# RVT, LVT and SLVT over the upper levels is timed, and of those under the
# limit the one with the fewest SLVT buffers, then the lowest slew, is kept.
set original {}
foreach cells $levels {
  lappend original [flavor_of [[[lindex $cells 0] getMaster] getName]]
}
set before [worst_tree_slew]
puts [format "tree slew before trim %.1f ps, levels %s" $before $original]

if {$before > $slew_limit} {
  set flavors {R L SL}
  set choices [list {}]
  foreach cells $levels {
    set longer {}
    foreach choice $choices {
      foreach flavor $flavors {
        lappend longer [concat $choice $flavor]
      }
    }
    set choices $longer
  }

  set best {}
  set best_cost {}
  foreach choice $choices {
    foreach cells $levels flavor $choice {
      set_flavor $cells $flavor
    }
    set slew [worst_tree_slew]
    if {$slew > $slew_limit} {
      continue
    }
    set slvt 0
    foreach cells $levels flavor $choice {
      if {$flavor eq "SL"} {
        incr slvt [llength $cells]
      }
    }
    set cost [list $slvt $slew]
    if {$best eq {} || [lindex $cost 0] < [lindex $best_cost 0] ||
        ([lindex $cost 0] == [lindex $best_cost 0] && [lindex $cost 1] < [lindex $best_cost 1])} {
      set best $choice
      set best_cost $cost
    }
  }
  if {$best eq {}} {
    puts "Error: no mix of flavors keeps the tree slew under $slew_limit ps"
    exit 1
  }
  foreach cells $levels flavor $best {
    set_flavor $cells $flavor
  }
  puts [format "tree slew after trim %.1f ps, levels %s" [worst_tree_slew] $best]
}

# ============================================================================
# Results
# ============================================================================

write_db  $results/trim.odb
write_def $results/trim.def
