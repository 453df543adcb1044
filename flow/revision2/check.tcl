# ============================================================================
# check.tcl  Router rule check of the ECO's routes, in OpenROAD
# ============================================================================

# The layout tool's own check passed an end-of-line fault between a new
# route and a held wire that OpenROAD's check finds, so the ECO's routes
# are checked here, in boxes around the routed nets.
set platform $::env(FLOW_HOME)/platforms/asap7

read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach vt {R L SL} {
  read_lef $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
foreach lef $::env(MACRO_LEFS) {
  read_lef $lef
}
read_def $::env(INPUT)
set_thread_count $::env(THREADS)

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]

# A grid of gcells for the checker, about 3 um a side
if {[$block getGCellGrid] eq "NULL"} {
  odb::dbGCellGrid_create $block
}
set grid [$block getGCellGrid]
set die  [$block getDieArea]
set step [expr {3 * $dbu}]
$grid resetGrid
$grid addGridPatternX [$die xMin] [expr {[$die dx] / $step}] $step
$grid addGridPatternY [$die yMin] [expr {[$die dy] / $step}] $step

set file [open $::env(BOXES)]
set index 0
foreach line [split [string trim [read $file]] "\n"] {
  drt::check_drc -box $line -output_file $::env(REPORT).$index -marker_name revision
  incr index
}
close $file
puts "revision 2 check: $index boxes checked"
