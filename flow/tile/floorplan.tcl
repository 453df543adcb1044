# ============================================================================
# floorplan.tcl  Tile outline, pins, taps, scan flops and power grid
# ============================================================================

set platform $::env(FLOW_HOME)/platforms/asap7
set results  $::env(RESULTS)

source flow/common/libraries.tcl
read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach vt {R L SL} {
  read_lef $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
read_verilog $::env(INPUT)
link_design $::env(DESIGN)
read_sdc $::env(SDC)
source $platform/setRC.tcl
set_thread_count $::env(THREADS)

source flow/common/cells.tcl
set_dont_use [concat $no_scan_cells $clock_cells]

# ============================================================================
# Outline
# ============================================================================

# The core is sized so that the routed tile reads 68%. Release 1.4's routed
# tile held 3,953 um2 of cells and taps, and a first layout at 1,000 sites
# by 398 rows held 3,912 um2 (67.4%), which at 68% needs 5,753 um2. 992
# sites by 398 rows give 5,756 um2 and a die of 55.728 x 109.620 um (6,109
# um2), about twice as tall as wide. A margin of 20 sites and 4 rows holds
# the pins and keeps the die width a multiple of 0.432 um (site and M5
# pitch), so that the tile lands on the cluster's tracks.
set site_width  0.054
set row_height  0.27
set core_sites  992
set core_rows   398
set margin_x    [expr {20 * $site_width}]
set margin_y    [expr {4 * $row_height}]
set core_width  [expr {$core_sites * $site_width}]
set core_height [expr {$core_rows * $row_height}]

initialize_floorplan -site asap7sc7p5t \
  -die_area  [list 0 0 [expr {$core_width + 2 * $margin_x}] [expr {$core_height + 2 * $margin_y}]] \
  -core_area [list $margin_x $margin_y [expr {$margin_x + $core_width}] [expr {$margin_y + $core_height}]]
source $platform/openRoad/make_tracks.tcl
set_routing_layers -signal M2-M6 -clock M4-M6

# ============================================================================
# Pins
# ============================================================================

source flow/tile/pins.tcl

# ============================================================================
# Taps
# ============================================================================

# A tap closes each row end and another stands every 25 um between, which
# keeps each cell well inside the kit's 30 um from a tap on both wells.
tapcell -distance 25 -tapcell_master TAPCELL_ASAP7_75t_R -endcap_master TAPCELL_ASAP7_75t_R

# ============================================================================
# Scan flops
# ============================================================================

source flow/common/scan.tcl
puts "scan flops swapped: [scan_swap_flops]"

# ============================================================================
# Power grid
# ============================================================================

source flow/tile/power.tcl

# ============================================================================
# Results
# ============================================================================

report_design_area
write_db  $results/floorplan.odb
write_def $results/floorplan.def
