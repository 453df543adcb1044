# ============================================================================
# pins.tcl  Signal pins copied from the released tile's abstract
# ============================================================================

# The cluster's layout is held, so every signal pin must stand where
# release 1.3's abstract puts it. The pin placer's result depends on the
# netlist, so each pin is placed here from that abstract (PINS_FROM), on
# its layer and with its shape.
set abstract [open $::env(PINS_FROM)]
set pin   ""
set layer ""
set placed 0
while {[gets $abstract line] >= 0} {
  if {[regexp {^\s*PIN\s+(\S+)} $line -> name]} {
    set pin $name
  } elseif {[regexp {^\s*LAYER\s+(\S+)\s*;} $line -> name]} {
    set layer $name
  } elseif {[regexp {^\s*RECT\s+(\S+)\s+(\S+)\s+(\S+)\s+(\S+)\s*;} $line -> x0 y0 x1 y1]} {
    if {$pin eq "" || $pin eq "VDD" || $pin eq "VSS"} {
      continue
    }
    place_pin -pin_name $pin -layer $layer \
      -location [list [expr {($x0 + $x1) / 2.0}] [expr {($y0 + $y1) / 2.0}]] \
      -pin_size [list [expr {$x1 - $x0}] [expr {$y1 - $y0}]]
    incr placed
    set pin ""
  } elseif {[regexp {^\s*OBS} $line]} {
    break
  }
}
close $abstract

set signals 0
foreach term [[ord::get_db_block] getBTerms] {
  if {[$term getSigType] ni {POWER GROUND}} {
    incr signals
  }
}
if {$placed != $signals} {
  puts "Error: $placed pins placed from $::env(PINS_FROM), the netlist has $signals"
  exit 1
}
puts "pins placed from the released abstract: $placed"
