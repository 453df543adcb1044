# ============================================================================
# glitch.tcl  Arc delays and arrivals of one tile cell's logic
# ============================================================================

set ::env(CORNERS) typical
source flow/common/corners.tcl
read_db $::env(INPUT)
set_thread_count $::env(THREADS)

set ::clock_tree_built 1
read_sdc $::env(SDC)
set_propagated_clock [all_clocks]
read_spef $::env(SPEF)

set scene [sta::cmd_scene]

# ============================================================================
# Cell arcs
# ============================================================================

# The worst of the conditional arcs between two pins, rise and fall, in ps.
# Arcs from an output (the full adder's CON to SN) are left out, because the
# simulation model computes each output from the inputs.
set out [open $::env(OUT).arcs.tsv w]
puts $out "instance\tfrom\tto\trise_ps\tfall_ps"
set in [open $::env(CELLS)]
while {[gets $in name] >= 0} {
  set inst [get_cells $name]
  set worst [dict create]
  foreach edge [get_timing_edges -of_objects $inst] {
    set from [get_property $edge from_pin]
    if {[get_property $from direction] ne "input"} {
      continue
    }
    set key [list [get_property $from lib_pin_name] [get_property [get_property $edge to_pin] lib_pin_name]]
    set rise [get_property $edge delay_max_rise]
    set fall [get_property $edge delay_max_fall]
    if {[dict exists $worst $key]} {
      lassign [dict get $worst $key] last_rise last_fall
      set rise [expr {max($rise, $last_rise)}]
      set fall [expr {max($fall, $last_fall)}]
    }
    dict set worst $key [list $rise $fall]
  }
  dict for {key delays} $worst {
    puts $out [join [list $name {*}$key {*}$delays] "\t"]
  }
}
close $in
close $out

# ============================================================================
# Source arrivals and net loads
# ============================================================================

# A source net changes at the latest arrival of its driver pin after the
# clock edge, clock latency included.
set out [open $::env(OUT).sources.tsv w]
puts $out "net\trise_ps\tfall_ps"
set in [open $::env(SOURCES)]
while {[gets $in name] >= 0} {
  set net [get_nets $name]
  set driver [get_pins -quiet -of_objects $net -filter "direction == output"]
  if {[llength $driver] != 1} {
    puts "ERROR source net $name has no single driver pin"
    exit 1
  }
  puts $out "$name\t[get_property $driver arrival_max_rise]\t[get_property $driver arrival_max_fall]"
}
close $in
close $out

set out [open $::env(OUT).loads.tsv w]
puts $out "net\tcapacitance_f"
set in [open $::env(NETS)]
while {[gets $in name] >= 0} {
  puts $out "$name\t[[get_nets $name] capacitance $scene max]"
}
close $in
close $out
