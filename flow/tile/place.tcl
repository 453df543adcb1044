# ============================================================================
# place.tcl  Tile placement, scan chains, repair and placed timing
# ============================================================================

set platform $::env(FLOW_HOME)/platforms/asap7
set results  $::env(RESULTS)

source flow/common/libraries.tcl
read_db $::env(INPUT)
read_sdc $::env(SDC)
source $platform/setRC.tcl
set_routing_layers -signal M2-M6 -clock M4-M6
set_thread_count $::env(THREADS)

source flow/common/cells.tcl
set_dont_use [concat $no_scan_cells $clock_cells]

# scan_en stays free through layout. Its net then gets a buffer tree, and the
# shift paths are timed and repaired together with the functional ones.
unset_case_analysis [get_ports scan_en]

# ============================================================================
# Spare cells
# ============================================================================

# Four groups, two beside the control logic and the operand registers along
# the south edge and two among the lanes further north, each a quarter of
# the width in from its side
source flow/common/spares.tcl
set core [[ord::get_db_block] getCoreArea]
set dbu  [[ord::get_db_block] getDbUnitsPerMicron]
set spare_points {}
foreach y {0.2 0.7} {
  foreach x {0.25 0.75} {
    lappend spare_points [list \
      [expr {([$core xMin] + $x * [$core dx]) / double($dbu)}] \
      [expr {([$core yMin] + $y * [$core dy]) / double($dbu)}]]
  }
}
set clock_net  [[[ord::get_db_block] findBTerm clk] getNet]
set enable_net [[[ord::get_db_block] findBTerm scan_en] getNet]
puts "spare cells: [spare_groups spare_ $spare_points $clock_net $enable_net]"

# ============================================================================
# First global placement
# ============================================================================

set density 0.70
global_placement -density $density

# ============================================================================
# Scan chains
# ============================================================================

# Four chains, one for each quarter of the tile from west to east, from
# scan_in[i] to scan_out[i].
source flow/common/scan.tcl
set strips [scan_split [scan_flops] 4]
for {set i 0} {$i < 4} {incr i} {
  set chain [scan_order [lindex $strips $i] 1.08]
  scan_stitch $chain "scan_in\[$i\]" "scan_out\[$i\]"
  puts "scan chain $i: [llength $chain] flops"
}

# ============================================================================
# Timing-driven global placement
# ============================================================================

global_placement -incremental -timing_driven -density $density

# ============================================================================
# Port buffers and repair
# ============================================================================

estimate_parasitics -placement
buffer_ports -buffer_cell BUFx2_ASAP7_75t_R
repair_design
repair_timing -setup

# ============================================================================
# Detailed placement
# ============================================================================

detailed_placement
improve_placement
check_placement

# ============================================================================
# Timing at placement
# ============================================================================

set_case_analysis 0 [get_ports scan_en]
estimate_parasitics -placement

report_design_area
report_worst_slack -max
report_tns
report_checks -path_delay max -group_path_count 30 -format end > $results/place.endpoints.txt
report_checks -path_delay max -group_path_count 5 -fields {fanout cap slew} > $results/place.paths.txt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $results/place.electrical.txt

# ============================================================================
# Results
# ============================================================================

write_db  $results/place.odb
write_def $results/place.def
write_verilog $results/place.v
