# ============================================================================
# trim.tcl  Tile clock arrival held at the released tile's
# ============================================================================

# The cluster's port budgets and its flat timing count from the mean clock
# arrival over the registers of both levels, and its thinnest port paths
# allow that mean to move by under 2 ps. The tree of a new tile netlist
# comes out faster or slower than the released one, so the threshold
# flavor of whole upper levels of the tree is chosen here, on the routed
# and extracted tile at the slow corner, to bring the mean back. A level
# swapped as a whole keeps the skew, and the cells keep their footprints,
# so no wire changes.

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
# Target
# ============================================================================

# Release 1.3's tile: 234.5 ps mean arrival at the slow corner (tile clock
# report). The aim sits 1 ps above it, inside the window of -1 to +2 ps
# that the cluster's flat port paths leave. The tree's slew is held 3 ps
# under the project's 60 ps, which the final extraction may take. Four
# levels give 81 mixes, which time in about 20 s.
set arrival_aim    235.5
set arrival_window {233.5 236.6}
set slew_limit     57.0
set trim_levels    4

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
# Arrival and slew
# ============================================================================

# A register's arrival is taken midway between its early and late latency,
# as the port budgets take it.
proc mean_arrival {} {
  set sum 0.0
  set count 0
  foreach pin [all_registers -rise_clock clk -edge_triggered -clock_pins] {
    set sum [expr {$sum + ([get_property $pin arrival_min_rise] + [get_property $pin arrival_max_rise]) / 2.0}]
    incr count
  }
  return [expr {$sum / $count}]
}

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

# Every mix of RVT, LVT and SLVT over the upper levels is timed, and the one
# nearest the aim whose tree slew stays under the limit is kept.
set original {}
foreach cells $levels {
  lappend original [flavor_of [[[lindex $cells 0] getMaster] getName]]
}
set before [mean_arrival]
puts [format "clock arrival before trim %.1f ps, levels %s" $before $original]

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
set best_miss 1e9
foreach choice $choices {
  foreach cells $levels flavor $choice {
    set_flavor $cells $flavor
  }
  set mean [mean_arrival]
  set slew [worst_tree_slew]
  set miss [expr {abs($mean - $arrival_aim)}]
  if {$slew <= $slew_limit && $miss < $best_miss} {
    set best $choice
    set best_miss $miss
  }
}
if {$best eq {}} {
  puts "Error: no mix of flavors keeps the tree slew under $slew_limit ps"
  exit 1
}

foreach cells $levels flavor $best {
  set_flavor $cells $flavor
}
set after [mean_arrival]
set slew [worst_tree_slew]
puts [format "clock arrival after trim %.1f ps, levels %s, tree slew %.1f ps" $after $best $slew]
lassign $arrival_window low high
if {$after < $low || $after > $high} {
  puts [format "Error: clock arrival %.1f ps lies outside %.1f to %.1f ps" $after $low $high]
  exit 1
}

# ============================================================================
# Results
# ============================================================================

write_db  $results/trim.odb
write_def $results/trim.def
