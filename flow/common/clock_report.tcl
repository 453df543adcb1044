# ============================================================================
# clock_report.tcl  Clock insertion delay, skew and slew at one corner
# ============================================================================

# Run once for each corner, with that corner alone loaded (CORNERS), on a
# saved stage (INPUT) with its SPEF if there is one. Writes one line of
# figures in ps to REPORT. The slew of every pin of the tree is held to
# SLEW_LIMIT where that is given.

set platform $::env(FLOW_HOME)/platforms/asap7
set corner   $::env(CORNERS)

source flow/common/corners.tcl
read_db $::env(INPUT)
set ::clock_tree_built 1
read_sdc $::env(SDC)
source $platform/setRC.tcl
set_propagated_clock [all_clocks]
if {[info exists ::env(SPEF)] && $::env(SPEF) ne ""} {
  read_spef $::env(SPEF)
} else {
  estimate_parasitics -placement
}

# ============================================================================
# Arrivals at the registers
# ============================================================================

# A register's arrival is taken midway between its early and late latency,
# derates included, as the port budgets take it.
set arrivals {}
foreach pin [all_registers -rise_clock clk -edge_triggered -clock_pins] {
  set early [get_property $pin arrival_min_rise]
  set late  [get_property $pin arrival_max_rise]
  dict set arrivals [get_full_name $pin] [expr {($early + $late) / 2.0}]
}
set values  [dict values $arrivals]
set count   [llength $values]
set mean    [expr {[tcl::mathop::+ {*}$values] / $count}]
set least   [tcl::mathfunc::min {*}$values]
set most    [tcl::mathfunc::max {*}$values]

# Registers next to the ports, whose spread the port budgets depend on
set port_registers {}
foreach pin [get_fanout -from [all_inputs -no_clocks] -endpoints_only -trace_arcs enabled] {
  if {[get_property $pin is_port]} {
    continue
  }
  lappend port_registers [get_full_name [get_cells -of_objects $pin]]
}
foreach pin [get_fanin -to [all_outputs] -startpoints_only -trace_arcs enabled] {
  if {[get_property $pin is_port]} {
    continue
  }
  lappend port_registers [get_full_name [get_cells -of_objects $pin]]
}
set port_offset 0.0
set port_count 0
foreach register [lsort -unique $port_registers] {
  set clock_pin $register/CLK
  if {![dict exists $arrivals $clock_pin]} {
    continue
  }
  set port_offset [expr {max($port_offset, abs([dict get $arrivals $clock_pin] - $mean))}]
  incr port_count
}

# ============================================================================
# Slew on the tree
# ============================================================================

# Every pin that carries the clock: buffer and gate pins and the register
# clock pins
set worst_slew 0.0
set worst_pin ""
set tree_pins 0
set pins_over 0
foreach inst [get_cells *] {
  foreach pin [get_pins -of_objects $inst] {
    if {![sta::is_clock $pin]} {
      continue
    }
    incr tree_pins
    set slew [get_property $pin slew_max]
    if {[info exists ::env(SLEW_LIMIT)] && $slew > $::env(SLEW_LIMIT)} {
      incr pins_over
    }
    if {$slew > $worst_slew} {
      set worst_slew $slew
      set worst_pin [get_full_name $pin]
    }
  }
}

# ============================================================================
# Report
# ============================================================================

set line [format "%-8s %6d %9.1f %9.1f %9.1f %7.1f %7d %8.1f %8.1f  %s" \
  $corner $count $least $mean $most [expr {$most - $least}] $port_count $port_offset $worst_slew $worst_pin]
puts $line
set file [open $::env(REPORT) w]
puts $file $line
close $file

# A slew over the limit fails the report unless the pending list (PENDING,
# signoff/pending by default) has a row LEVEL.clock.slew whose figure in ps
# the slew, rounded as the row gives it, does not exceed.
set figure ""
if {[info exists ::env(SLEW_LIMIT)] && [info exists ::env(LEVEL)]} {
  set pending_file [expr {[info exists ::env(PENDING)] ? $::env(PENDING) : "signoff/pending"}]
  set pending [open $pending_file]
  foreach row [split [read $pending] "\n"] {
    if {![regexp "^$::env(LEVEL)\\.clock\\.slew\\s" $row]} {
      continue
    }
    if {![regexp {^\S+\s+([-+]?[0-9]+(?:\.([0-9]+))?)\s+ps\M} $row -> figure fraction]} {
      error "$pending_file: no figure in the row '$row'"
    }
    set decimals [string length $fraction]
  }
  close $pending
}

if {[info exists ::env(SLEW_LIMIT)] && $worst_slew > $::env(SLEW_LIMIT)} {
  set text "at $worst_pin, $pins_over of $tree_pins tree pins over $::env(SLEW_LIMIT) ps"
  if {$figure eq ""} {
    puts [format "MISS  clock slew %.1f ps %s" $worst_slew $text]
    exit 1
  }
  set shown [format "%.*f" [expr {max($decimals, 1)}] $worst_slew]
  if {[format "%.*f" $decimals $worst_slew] > $figure} {
    puts "MISS  clock slew $shown ps $text, worse than the $figure ps listed in $pending_file"
    exit 1
  }
  puts "MISS  clock slew $shown ps $text, within the $figure ps listed in $pending_file"
}
