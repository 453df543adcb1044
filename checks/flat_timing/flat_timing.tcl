# ============================================================================
# flat_timing.tcl  Cluster and tile netlists timed flat at one corner
# ============================================================================

# Writes figures (times in ps) and path lists beside OUT. Both corners are
# judged together by flat_timing.py.

set corner   $::env(CORNER)

# One corner per session, so that no view or latency of another corner
# mixes into this one
set ::env(CORNERS) $corner
source flow/common/corners.tcl

# The tile's routed netlist stands for the module gemm_tile, so each of the
# eight instances resolves to it. No LEF is read: a netlist linked from
# Liberty alone keeps the tile instances, which read_spef -path needs.
read_verilog $::env(BLOCK_NETLIST)
read_verilog $::env(TOP_NETLIST)
link_design gemm_cluster
set_thread_count $::env(THREADS)

# ============================================================================
# Parasitics
# ============================================================================

# Both SPEFs are read before the constraints, because the port budgets
# count from the register nearest the mean clock arrival, which the SDC
# picks as it is read. Picked without parasitics, it can land 20 ps off the
# extracted mean at SS.
read_spef -corner $corner $::env(TOP_SPEF)
set tiles [lsort -dictionary [lmap cell [get_cells -filter "ref_name == gemm_tile" *] {get_full_name $cell}]]
foreach tile $tiles {
  read_spef -corner $corner -path $tile $::env(BLOCK_SPEF)
}

# ============================================================================
# Constraints
# ============================================================================

set ::clock_tree_built 1
read_sdc $::env(SDC)
set_propagated_clock [all_clocks]

set out [open $::env(OUT).figures.txt w]
proc figure {name value} {
  puts $::out [format "%-28s %s" $name $value]
}
figure corner $corner
figure tiles  [llength $tiles]

# ============================================================================
# Clock arrivals
# ============================================================================

# A register's arrival is taken midway between its early and late latency,
# as the port budgets take it. The mean takes in the tiles' registers here,
# so it can differ from the top's own timing on the tile's views.
proc midway {pin} {
  expr {([get_property $pin arrival_min_rise] + [get_property $pin arrival_max_rise]) / 2.0}
}

figure clk_mean_arrival_ps [format %.1f [mean_clock_arrival clk]]

# The register that the input budgets count from, read off the clock path of
# a fill port path, where it stands just above the external delay
with_output_to_variable text {
  report_checks -from [get_ports fill_valid] -path_delay max -format full_clock_expanded
}
set reference ""
set previous  ""
foreach line [split $text "\n"] {
  if {[string match "*input external delay*" $line]} {
    regexp {[\^v] (\S+) \(} $previous -> reference
    break
  }
  set previous $line
}
if {$reference eq ""} {
  puts $text
  error "no reference register found on the fill_valid path"
}
figure reference_pin        $reference
figure reference_arrival_ps [format %.1f [midway [get_pins $reference]]]

# Registers of each level, and the tiles' clock pins
set level_sum   {top 0.0 tiles 0.0}
set level_count {top 0 tiles 0}
foreach pin [all_registers -rise_clock clk -edge_triggered -clock_pins] {
  set level top
  set name [get_full_name $pin]
  foreach tile $tiles {
    if {[string first $tile/ $name] == 0} {
      set level tiles
      break
    }
  }
  dict incr level_count $level
  dict set level_sum $level [expr {[dict get $level_sum $level] + [midway $pin]}]
}
foreach level {top tiles} {
  set count [dict get $level_count $level]
  figure ${level}_registers $count
  figure ${level}_arrival_ps [format %.1f [expr {$count ? [dict get $level_sum $level] / $count : 0.0}]]
}
set pin_sum 0.0
foreach tile $tiles {
  set pin_sum [expr {$pin_sum + [midway [get_pins $tile/clk]]}]
}
figure tile_clk_pin_arrival_ps [format %.1f [expr {$pin_sum / [llength $tiles]}]]

# Drivers without parasitics
with_output_to_variable annotation {report_parasitic_annotation}
if {![regexp {Found (\d+) unannotated drivers} $annotation -> unannotated]
    || ![regexp {Found (\d+) partially unannotated drivers} $annotation -> partial]} {
  puts $annotation
  error "report_parasitic_annotation gave no counts"
}
figure unannotated_drivers $unannotated
figure partial_drivers     $partial

# ============================================================================
# Whole design
# ============================================================================

set scene [lindex [sta::scenes] 0]
foreach side {max min} check {setup hold} {
  figure ${check}_wns_ps [format %.1f [expr {1e12 * [sta::worst_slack_scene $scene $side]}]]
  figure ${check}_tns_ps [format %.1f [expr {1e12 * [sta::total_negative_slack_scene_cmd $scene $side]}]]
}

# ============================================================================
# Paths across the tile boundary
# ============================================================================

# A path enters a tile through one of its input pins, or leaves it through
# an output pin. The clock pin carries no data path and is left out.
set tile_cells   [get_cells $tiles]
set tile_inputs  [get_pins -of_objects $tile_cells -filter "direction == input && name != clk"]
set tile_outputs [get_pins -of_objects $tile_cells -filter "direction == output"]
figure tile_input_pins  [llength $tile_inputs]
figure tile_output_pins [llength $tile_outputs]

set paths [open $::env(OUT).paths.txt w]
foreach direction {into out_of} pins [list $tile_inputs $tile_outputs] {
  foreach side {max min} check {setup hold} {
    set found [find_timing_paths -through $pins -path_delay $side -group_path_count 1 -sort_by_slack]
    if {[llength $found] == 0} {
      figure ${direction}_tiles_${check}_ps none
      continue
    }
    # A path's slack property is in the session's time unit, ps here
    set path [lindex $found 0]
    figure ${direction}_tiles_${check}_ps [format %.1f [get_property $path slack]]
    with_output_to_variable text {
      report_checks -through $pins -path_delay $side -group_path_count 5 -format end
    }
    puts $paths "==== worst $check paths $direction the tiles, $corner corner"
    puts $paths $text
    report_checks -through $pins -path_delay $side -group_path_count 1 -fields {slew cap fanout} \
      > $::env(OUT).worst_${direction}_${check}.txt
  }
}
close $paths

# Worst paths of the whole design, for the record
report_checks -path_delay max -group_path_count 5 > $::env(OUT).setup.txt
report_checks -path_delay min -group_path_count 5 > $::env(OUT).hold.txt

close $out
puts "figures written to $::env(OUT).figures.txt"
