# ============================================================================
# breakdown.tcl  Power of every instance of the routed tile
# ============================================================================

set ::env(CORNERS) typical
source flow/common/corners.tcl
read_db $::env(INPUT)
set_thread_count $::env(THREADS)

set ::clock_tree_built 1
read_sdc $::env(SDC)
set_propagated_clock [all_clocks]
read_spef $::env(SPEF)

set clock  clk
set period [expr {[get_property [get_clocks $clock] period] * 1e-12}]

# ============================================================================
# Activity
# ============================================================================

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

# ============================================================================
# Leaf cells and the clock network
# ============================================================================

# Physical cells (fill, taps) have no signal pin and are left out.
set cells {}
foreach inst [get_cells *] {
  if {[get_property $inst is_hierarchical]} {
    continue
  }
  set signal 0
  foreach pin [get_pins -quiet -of_objects $inst] {
    if {![$pin is_pwr_gnd]} {
      set signal 1
      break
    }
  }
  if {$signal} {
    lappend cells $inst
  }
}

# The clock network is every buffer, inverter and clock gate reached from
# the clock port through buffers, inverters and gate outputs.
set on_clock [dict create]
set front [list [get_nets -of_objects [get_ports $clock]]]
while {[llength $front] > 0} {
  set next {}
  foreach net $front {
    foreach pin [get_pins -quiet -of_objects $net] {
      if {[get_property $pin direction] ne "input"} {
        continue
      }
      set inst [$pin instance]
      set name [get_full_name $inst]
      if {[dict exists $on_clock $name]} {
        continue
      }
      set master [get_lib_cells -of_objects $inst]
      if {[get_property $master is_clock_gate]} {
        set kind clock_gate
      } elseif {[get_property $master is_buffer] || [get_property $master is_inverter]} {
        set kind clock_tree
      } else {
        continue
      }
      dict set on_clock $name $kind
      foreach out [get_pins -quiet -of_objects $inst -filter "direction == output"] {
        if {[$out net] ne "NULL"} {
          lappend next [$out net]
        }
      }
    }
  }
  set front $next
}

# ============================================================================
# Annotation
# ============================================================================

set pins 0
set annotated 0
foreach inst $cells {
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
puts "annotated $annotated of $pins pins, $missing nets of the activity not found"

# ============================================================================
# Power of each instance
# ============================================================================

# sta::instance_power gives internal, switching, leakage and total in W for
# one instance at a scene. report_power -instances gives the same figures
# but only as text or JSON for the whole list.
set scene [sta::cmd_scene]

set flops {}
set still {}
set table [open $::env(OUT).instances.tsv w]
set connections [open $::env(OUT).pins.tsv w]
puts $table "instance\tmaster\tclass\tinternal_w\tswitching_w\tleakage_w\toutputs\toutput_toggles"
puts $connections "instance\tpin\tdirection\tnet\ttoggles"
foreach inst $cells {
  set name   [get_full_name $inst]
  set master [get_lib_cells -of_objects $inst]
  if {[dict exists $on_clock $name]} {
    set class [dict get $on_clock $name]
  } elseif {[regexp {^(input|output)\d+$} $name]} {
    set class port_buffer
  } elseif {[get_property $master is_sequential]} {
    set class flop
    lappend flops $inst
  } elseif {[regexp {^hold\d+$} $name]} {
    set class hold_buffer
  } elseif {[regexp {^(rebuffer|load_slew)\d+$} $name]} {
    set class repair_buffer
  } else {
    set class combinational
  }

  set outputs 0
  set output_toggles 0.0
  foreach pin [get_pins -quiet -of_objects $inst] {
    if {[$pin is_pwr_gnd] || [$pin net] eq "NULL"} {
      continue
    }
    set direction [get_property $pin direction]
    set activity [get_property $pin activity]
    set rate [expr {[lindex $activity 0] * $period}]
    if {$direction eq "output"} {
      incr outputs
      set output_toggles [expr {$output_toggles + $rate}]
    }
    if {$class eq "flop" && ![get_property $pin is_clock]} {
      lappend still $pin [lindex $activity 1]
    }
    puts $connections "$name\t[get_property $pin lib_pin_name]\t$direction\t[get_full_name [$pin net]]\t[format %.6g $rate]"
  }

  lassign [sta::instance_power $inst $scene] internal switching leakage
  puts $table [join [list $name [get_property $master name] $class $internal $switching $leakage \
                       $outputs [format %.6g $output_toggles]] "\t"]
}
close $table

# Ports and the nets that they sit on
foreach port [get_ports *] {
  set net [get_nets -quiet -of_objects $port]
  if {[llength $net] == 1} {
    puts $connections "[get_full_name $port]\tport\t[get_property $port direction]\t[get_full_name $net]\t"
  }
}
close $connections

report_power -digits 6 -format json > $::env(OUT).power.json

# ============================================================================
# Flops with their clock pin alone toggling
# ============================================================================

# Every flop pin but the clock is set still, keeping its duty, so that the
# internal power left is what the clock pin costs. The output pin is set too,
# which also stills the switching of the net it drives, but only the flops'
# internal power is read from this pass. The duties were taken in the first
# pass, because reading a pin's activity after each change propagates the
# activity of the whole design again.
foreach {pin duty} $still {
  set_power_activity -pins $pin -activity 0 -duty $duty -clock $clock
}

set table [open $::env(OUT).flops.tsv w]
puts $table "instance\tclock_internal_w"
foreach inst $flops {
  puts $table "[get_full_name $inst]\t[lindex [sta::instance_power $inst $scene] 0]"
}
close $table

set out [open $::env(OUT).annotation.json w]
puts $out "{\"pins\": $pins, \"annotated\": $annotated, \"missing_nets\": $missing, \"period_s\": $period}"
close $out
