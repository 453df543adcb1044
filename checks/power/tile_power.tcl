# ============================================================================
# tile_power.tcl  Power of the routed tile from simulated activity
# ============================================================================

# Power is counted at the typical corner, as for sign-off
set ::env(CORNERS) typical
source flow/common/corners.tcl
read_db $::env(INPUT)
set_thread_count $::env(THREADS)

set ::clock_tree_built 1
read_sdc $::env(SDC)
set_propagated_clock [all_clocks]
read_spef $::env(SPEF)

# ============================================================================
# Activity
# ============================================================================

# Each net of the gate-level run gives its toggles per clock cycle and duty
# to every pin on it. Inputs of the tile take theirs as ports.
set clock   clk
set missing 0
set in [open $::env(ACTIVITY)]
while {[gets $in line] >= 0} {
  lassign [split $line "\t"] name activity duty
  set net [sta::find_net $name]
  if {$net eq "NULL"} {
    incr missing
    continue
  }
  set pins [get_pins -quiet -of_objects $net]
  if {[llength $pins] > 0} {
    set_power_activity -pins $pins -activity $activity -duty $duty -clock $clock
  }
  set port [get_ports -quiet $name]
  if {[llength $port] == 1 && [get_property $port direction] eq "input"} {
    set_power_activity -input_ports $port -activity $activity -duty $duty -clock $clock
  }
}
close $in

# Pins of the tile's cells that the run annotated
set pins 0
set annotated 0
foreach inst [get_cells *] {
  if {[get_property $inst is_hierarchical]} {
    continue
  }
  foreach pin [get_pins -quiet -of_objects $inst] {
    if {[$pin is_pwr_gnd] || [$pin net] eq "NULL"} {
      continue
    }
    incr pins
    if {[lindex [get_property $pin activity] 2] eq "user"} {
      incr annotated
    }
  }
}

set out [open $::env(OUT).annotation.json w]
puts $out "{\"pins\": $pins, \"annotated\": $annotated, \"missing_nets\": $missing}"
close $out
puts "annotated $annotated of $pins pins, $missing nets of the activity not found"

# ============================================================================
# Power
# ============================================================================

report_power -digits 6 -format json > $::env(OUT).power.json
report_power -digits 4
