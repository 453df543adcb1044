# ============================================================================
# floorplan.tcl  Cluster outline, tile row, macros, pins and taps
# ============================================================================

set platform $::env(FLOW_HOME)/platforms/asap7
set results  $::env(RESULTS)

source flow/common/libraries.tcl
read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach vt {R L SL} {
  read_lef $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
read_lef $platform/lef/fakeregfile_128x64.lef
read_lef $platform/lef/fakeram7_64x256.lef
read_lef $::env(TILE_LEF)
read_verilog $::env(INPUT)
link_design gemm_cluster
read_sdc $::env(SDC)
set_thread_count $::env(THREADS)

source flow/common/cells.tcl
set_dont_use $no_scan_cells

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]

proc snap {value grid} {
  expr {round($value / $grid) * $grid}
}

proc snap_down {value grid} {
  expr {floor($value / $grid + 1e-6) * $grid}
}

# ============================================================================
# Blocks
# ============================================================================

# Blocks are found by master and ordered by the indices in their instance
# names: g_tile[t] for tiles and stores, g_lane[l].g_macro[m] for buffers,
# where lane 0 holds the A operands and lane t+1 the B operands of tile t.
proc blocks_of {master_name} {
  set found {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] getName] eq $master_name} {
      lappend found [list [regexp -all -inline {\d+} [$inst getName]] $inst]
    }
  }
  lmap pair [lsort -command compare_indices $found] { lindex $pair 1 }
}

proc compare_indices {a b} {
  foreach x [lindex $a 0] y [lindex $b 0] {
    if {$x != $y} {
      return [expr {$x < $y ? -1 : 1}]
    }
  }
  return 0
}

proc size_of {inst} {
  set master [$inst getMaster]
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  list [expr {[$master getWidth] / double($dbu)}] [expr {[$master getHeight] / double($dbu)}]
}

set tiles   [blocks_of gemm_tile]
set buffers [blocks_of fakeregfile_128x64]
set stores  [blocks_of fakeram7_64x256]
if {[llength $tiles] != 8 || [llength $buffers] != 18 || [llength $stores] != 8} {
  error "expected 8 tiles, 18 buffer macros and 8 stores, found\
    [llength $tiles], [llength $buffers] and [llength $stores]"
}
set a_buffers [lrange $buffers 0 1]
set b_buffers [lrange $buffers 2 end]

lassign [size_of [lindex $tiles 0]]   tile_w   tile_h
lassign [size_of [lindex $buffers 0]] buffer_w buffer_h
lassign [size_of [lindex $stores 0]]  store_w  store_h

# ============================================================================
# Outline
# ============================================================================

# The top's cells double in layout. The first trial placement read 1.73
# times the synthesized area (scan flops, taps beside 34 blocks, buffers on
# wires of up to 600 um), and the clock tree and the hold buffers at the
# memories' inputs are taken as another 0.27.
set cell_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {![$master isBlock]} {
    set cell_area [expr {$cell_area + [$master getWidth] * double([$master getHeight]) / $dbu / $dbu}]
  }
}
set cell_growth 2.0
set target_util 0.64
set tile_area   [expr {8 * $tile_w * $tile_h}]
set macro_area  [expr {18 * $buffer_w * $buffer_h + 8 * $store_w * $store_h}]
set core_area   [expr {($tile_area + $macro_area + $cell_growth * $cell_area) / $target_util}]

# Tiles stand on a multiple of 0.432 um (a site and a M5 pitch) so that
# their pins meet the cluster's tracks. Their width is a multiple of it too.
set site_w     0.054
set row_h      0.270
set tile_grid  0.432
set tile_pitch [snap_down [expr {$tile_w + 12.0}] $tile_grid]
set channel    [expr {$tile_pitch - $tile_w}]
set end_space  [expr {2 * $tile_grid + ($tile_grid - fmod($tile_w, $tile_grid))}]
set margin_x   [expr {10 * $tile_grid}]
set margin_y   [expr {16 * $row_h}]
set core_w     [expr {8 * $tile_pitch - $channel + 2 * $end_space}]
set core_h     [expr {ceil($core_area / $core_w / (2 * $row_h)) * 2 * $row_h}]
set die_w      [expr {$core_w + 2 * $margin_x}]
set die_h      [expr {$core_h + 2 * $margin_y}]

puts [format "outline: cells %.0f um2, tiles %.0f um2, macros %.0f um2" $cell_area $tile_area $macro_area]
puts [format "outline: core %.3f x %.3f um (%.0f um2), die %.3f x %.3f um" \
  $core_w $core_h [expr {$core_w * $core_h}] $die_w $die_h]

# What is left of the height after the tiles and both macro rows is shared
# evenly between the bands.
set spare [expr {$core_h - $tile_h - $buffer_h - $store_h}]
if {$spare < 16.0} {
  error "bands too low, [format %.1f $spare] um beside the macros"
}
set south_h [snap [expr {$buffer_h + $spare / 2}] [expr {2 * $row_h}]]
set north_h [expr {$core_h - $south_h - $tile_h}]
puts [format "outline: south band %.2f um, tiles %.2f um, north band %.2f um, channel %.3f um" \
  $south_h $tile_h $north_h $channel]

initialize_floorplan -site asap7sc7p5t \
  -die_area  [list 0 0 $die_w $die_h] \
  -core_area [list $margin_x $margin_y [expr {$margin_x + $core_w}] [expr {$margin_y + $core_h}]]
source $platform/openRoad/make_tracks.tcl
set_routing_layers -signal M2-M7 -clock M4-M7

# ============================================================================
# Tiles
# ============================================================================

proc place_block {inst x y orient} {
  place_macro -macro_name [$inst getName] -location [list $x $y] -orientation $orient -exact
  $inst setPlacementStatus FIRM
}

set tile_y [expr {$margin_y + $south_h}]
set tile_x {}
for {set t 0} {$t < 8} {incr t} {
  lappend tile_x [expr {$margin_x + $end_space + $t * $tile_pitch}]
  place_block [lindex $tiles $t] [lindex $tile_x $t] $tile_y R0
}
set middle [expr {[lindex $tile_x 3] + $tile_w + $channel / 2}]

# ============================================================================
# South band
# ============================================================================

# The fakeregfile pins lie on the left edge in R0. Every operand buffer
# macro is mirrored, so that its pins face east. Unmirrored macros facing
# west carried four fifths of the router violations that would not clear,
# while the mirrored ones beside them routed clean. Each B pair stands under
# its tile with a 21.6 um channel for the west macro's logic, and the A pair
# in the middle with 14 um. Macros are placed from west to east, each at
# least 18 um past the pins of the one before, which moves the pairs next
# to the A pair aside where they would crowd it.
set b_channel  21.6
set a_channel  14.04
set logic_room 18.0

# Memory pins are 24 nm wide M4 shapes on the macro edge, on the 48 nm M4
# track pitch from the die origin. Each memory stands on a multiple of
# 2.16 um in y, which keeps it on its row grid and puts every pin on a
# track. In x, the pin edge stands 10 nm inside the first M5 track in front
# of it. Edges elsewhere left hundreds of shorts on M4 in front of the pins.
set macro_grid 2.16
proc pin_edge_on_track {x width} {
  set edge [expr {0.002 + round(($x + $width - 0.002) / 0.048) * 0.048}]
  return [expr {$edge - $width}]
}
set buffer_y [snap [expr {$margin_y + ($south_h - $buffer_h) / 2}] $macro_grid]

# Wanted west edges, in order from west to east
set wanted {}
for {set t 0} {$t < 8} {incr t} {
  set center [expr {[lindex $tile_x $t] + $tile_w / 2}]
  if {$t == 3} { set center [expr {$center - $channel / 2}] }
  if {$t == 4} { set center [expr {$center + $channel / 2}] }
  if {$t == 4} {
    lappend wanted [list [lindex $a_buffers 0] [expr {$middle - $a_channel / 2 - $buffer_w}]]
    lappend wanted [list [lindex $a_buffers 1] [expr {$middle + $a_channel / 2}]]
  }
  lappend wanted [list [lindex $b_buffers [expr {2 * $t}]] [expr {$center - $b_channel / 2 - $buffer_w}]]
  lappend wanted [list [lindex $b_buffers [expr {2 * $t + 1}]] [expr {$center + $b_channel / 2}]]
}

set pins_before -1e9
foreach entry $wanted {
  lassign $entry inst x
  set x [pin_edge_on_track [expr {max($x, $pins_before + $logic_room)}] $buffer_w]
  place_block $inst $x $buffer_y MY
  set pins_before [expr {$x + $buffer_w}]
}

# ============================================================================
# North band
# ============================================================================

# Stores of the west half are mirrored, so that every store has its pins
# toward the middle, where the result selection runs to the port.
set store_y [snap [expr {$tile_y + $tile_h + ($north_h - $store_h) / 2}] $macro_grid]
for {set t 0} {$t < 8} {incr t} {
  if {$t < 4} {
    place_block [lindex $stores $t] [lindex $tile_x $t] $store_y MY
  } else {
    set x [snap [expr {[lindex $tile_x $t] + $tile_w - $store_w}] $site_w]
    place_block [lindex $stores $t] $x $store_y R0
  }
}

# ============================================================================
# Halos and keep-outs
# ============================================================================

set halo 2.16
cut_rows -halo_width_x $halo -halo_width_y $halo

# The channels between the tiles are kept plain: their rows are removed, so
# that every track in them is left to the wires between the bands. Cells
# placed there had crowded the mouth of the middle channel past what the
# router could fill.
set band_bottom [expr {round($tile_y * $dbu)}]
set band_top    [expr {round(($tile_y + $tile_h) * $dbu)}]
set removed 0
foreach row [$block getRows] {
  set box [$row getBBox]
  if {[$box yMin] >= $band_bottom && [$box yMax] <= $band_top} {
    odb::dbRow_destroy $row
    incr removed
  }
}
puts "channel rows removed: $removed"

# A soft blockage beside each macro's pin edge keeps global placement out,
# so that the hold buffers on the macro inputs find room there later.
set keepout 5.4
foreach inst [concat $buffers $stores] {
  set box [$inst getBBox]
  set reach [expr {round(($halo + $keepout) * $dbu)}]
  if {[$inst getOrient] eq "MY"} {
    set x0 [$box xMax]
    set x1 [expr {[$box xMax] + $reach}]
  } else {
    set x0 [expr {[$box xMin] - $reach}]
    set x1 [$box xMin]
  }
  set blockage [odb::dbBlockage_create $block $x0 [$box yMin] $x1 [$box yMax]]
  $blockage setSoft
}

# ============================================================================
# Pins
# ============================================================================

proc bus_bits {bus low high} {
  set names {}
  for {set bit $low} {$bit <= $high} {incr bit} {
    lappend names "$bus\[$bit\]"
  }
  return $names
}

proc edge_region {edge low high} {
  format "%s:%.3f-%.3f" $edge $low $high
}

# Each B lane and the tile's four scan chains lie under the tile they serve.
# The middle of the south edge is kept for the A lane, the control lane and
# the clock. The top's own core chains start there too, and placement moves
# their ports beside the chains' ends once they are stitched.
set middle_half 22.0
for {set t 0} {$t < 8} {incr t} {
  set low  [expr {[lindex $tile_x $t] + 2.0}]
  set high [expr {[lindex $tile_x $t] + $tile_w - 2.0}]
  if {$t == 3} { set high [expr {$middle - $middle_half - 1.0}] }
  if {$t == 4} { set low  [expr {$middle + $middle_half + 1.0}] }
  set lane [expr {$t + 1}]
  set names [concat [bus_bits fill_data [expr {64 * $lane}] [expr {64 * $lane + 63}]] \
    [bus_bits scan_in [expr {4 * $t}] [expr {4 * $t + 3}]] \
    [bus_bits scan_out [expr {4 * $t}] [expr {4 * $t + 3}]]]
  set_io_pin_constraint -pin_names $names -region [edge_region bottom $low $high]
}

set names [concat [bus_bits fill_data 0 63] [bus_bits fill_data 576 639] \
  fill_valid fill_ready clk rst_n scan_en test_mode \
  [bus_bits scan_in 32 38] [bus_bits scan_out 32 38]]
set_io_pin_constraint -pin_names $names \
  -region [edge_region bottom [expr {$middle - $middle_half}] [expr {$middle + $middle_half}]]

# Result port in the middle of the north edge
set names [concat res_valid res_ready [bus_bits res_data 0 255]]
set_io_pin_constraint -pin_names $names \
  -region [edge_region top [expr {$middle - 40.0}] [expr {$middle + 40.0}]]

# APB and its own scan chain on the west edge, beside the bridge
set names [concat pclk presetn apb_psel apb_penable apb_pwrite \
  [bus_bits apb_paddr 0 11] [bus_bits apb_pwdata 0 31] [bus_bits apb_prdata 0 31] \
  apb_pready apb_pslverr scan_in\[39\] scan_out\[39\]]
set_io_pin_constraint -pin_names $names -region [edge_region left $margin_y [expr {$margin_y + $south_h}]]

place_pins -hor_layers M4 -ver_layers M5 -corner_avoidance 4.0 -min_distance 2 -min_distance_in_tracks

# ============================================================================
# Taps
# ============================================================================

# A tap closes each row end and another stands every 25 um between, inside
# the kit's 30 um from a tap on both wells.
tapcell -distance 25 -tapcell_master TAPCELL_ASAP7_75t_R -endcap_master TAPCELL_ASAP7_75t_R \
  -halo_width_x $halo -halo_width_y $halo

# ============================================================================
# Scan flops
# ============================================================================

source flow/common/scan.tcl
puts "scan flops swapped: [scan_swap_flops]"

# ============================================================================
# Control regions
# ============================================================================

# The sequencer and the buffer control stay in the middle of the south band
# between the A macros, and the APB bridge at its west end. The regions are
# inclusive, so that other cells may share them. They are drawn after the
# scan swap, which makes the flops anew. The register file is left free: its
# counters take their increments from the sequencer every cycle and its
# accesses come from the bridge, and held at the west end its counter flops
# lay 150 ps of wire behind their adders.
proc control_region {name x0 x1 y0 y1 patterns} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set region [odb::dbRegion_create $block $name]
  $region setRegionType INCLUSIVE
  odb::dbBox_create $region [expr {round($x0 * $dbu)}] [expr {round($y0 * $dbu)}] \
    [expr {round($x1 * $dbu)}] [expr {round($y1 * $dbu)}]
  set group [odb::dbGroup_create $region $name]
  set members 0
  foreach inst [$block getInsts] {
    foreach pattern $patterns {
      if {[string match $pattern [$inst getName]]} {
        $group addInst $inst
        incr members
        break
      }
    }
  }
  puts "region $name: $members cells"
}

set band_y0 $margin_y
set band_y1 [expr {$margin_y + $south_h}]
control_region middle_control [expr {$middle - 40.0}] [expr {$middle + 40.0}] $band_y0 $band_y1 \
  {u_sequencer.* u_buffer_control.*}
control_region west_control $margin_x [expr {[lindex $tile_x 0] + 40.0}] $band_y0 $band_y1 \
  {u_apb_bridge.*}

# ============================================================================
# Results
# ============================================================================

report_design_area
write_db  $results/floorplan.odb
write_def $results/floorplan.def
