# ============================================================================
# cluster_slack.tcl  Cluster slack at each tile pin, one corner
# ============================================================================

# Run with one corner (CORNERS) on the routed cluster and release 1.3's
# tile views. For every tile pin, the least slack over the eight tiles is
# written: setup at the slow corner, hold at the fast one.

set corner $::env(CORNERS)
source flow/common/corners.tcl
read_db $::env(INPUT)
set ::clock_tree_built 1
read_sdc $::env(SDC)
set_propagated_clock [all_clocks]
read_spef $::env(SPEF)
set_thread_count $::env(THREADS)

set side [expr {$corner eq "slow" ? "max" : "min"}]
set least {}
set tiles 0
foreach inst [get_cells -filter "ref_name == gemm_tile"] {
  incr tiles
  foreach pin [get_pins -of_objects $inst] {
    set name [get_property $pin lib_pin_name]
    set slack [get_property $pin slack_$side]
    if {![string is double -strict $slack] || $slack > 1e20} {
      continue
    }
    if {![dict exists $least $name] || $slack < [dict get $least $name]} {
      dict set least $name $slack
    }
  }
}
if {$tiles != 8} {
  puts "Error: $tiles tiles found, 8 expected"
  exit 1
}

set out [open $::env(OUTPUT) w]
dict for {name slack} $least {
  puts $out [format "%s\t%.2f" $name $slack]
}
close $out
puts "$corner: [dict size $least] tile pins with a timed path"
