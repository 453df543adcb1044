# ============================================================================
# final.tcl  Cluster top-metal grid on the routed database, extraction and
#            final timing
# ============================================================================

# Starts from the last repair's database (repair.odb) and changes only the
# layers that carry nothing but the supplies: M8, M9 and the vias between
# M7, M8 and M9. Cells, placement, clock tree, pins, outline and every wire
# and via of M1 to M7 stay as they were; the stage compares them before and
# after, and the sign-off's frozen check compares the final layout with
# repair.odb.

set platform $::env(FLOW_HOME)/platforms/asap7
set results  $::env(RESULTS)
set rules    $platform/rcx_patterns.rules

source flow/cluster/corners.tcl
read_db $::env(INPUT)
set ::clock_tree_built 1
read_sdc $::env(SDC)
set_propagated_clock [all_clocks]
source $platform/setRC.tcl
set_thread_count $::env(THREADS)
source flow/common/report_slack.tcl

set block [ord::get_db_block]
set tech  [ord::get_db_tech]
set dbu   [$block getDbUnitsPerMicron]
set die   [$block getDieArea]

# ============================================================================
# The top mesh
# ============================================================================

# Width, spacing, pitch and offset in um of the M8 (horizontal) and M9
# (vertical) straps, each pitch holding one strap of each net. M8 and M9
# must keep 1 um between straps of 1 um or more (M8.S.8, M9.S.8) and be at
# most 2 um wide (M8.W.5, M9.W.5).
array set top_m8 {width 2.0 spacing 1.0 pitch 6.0 offset 1.0}
array set top_m9 {width 2.0 spacing 1.0 pitch 6.0 offset 1.0}
# Gap in um between an M9 strap's end and the die's north or south edge
set top_edge_gap 0.5

# ============================================================================
# The supply shapes, by layer
# ============================================================================

# Layers whose supply shapes this stage may change
set top_layers {M8 M9}
set top_vias   {M7-M8 M8-M9}

# Key of a supply shape: its layer, or its lower and upper layer for a via
proc shape_key {box} {
  if {[$box isVia]} {
    set via [$box getBlockVia]
    if {$via eq "NULL"} {
      set via [$box getTechVia]
    }
    return "[[$via getBottomLayer] getName]-[[$via getTopLayer] getName]"
  }
  return [[$box getTechLayer] getName]
}

# Every supply shape of VDD and VSS as text, sorted, by key
proc supply_shapes {} {
  set shapes [dict create]
  foreach net {VDD VSS} {
    foreach swire [[$::block findNet $net] getSWires] {
      foreach box [$swire getWires] {
        set name [expr {[$box isVia] ? [[expr {[$box getBlockVia] ne "NULL" ? [$box getBlockVia] : [$box getTechVia]}] getName] : ""}]
        dict lappend shapes [shape_key $box] \
          "$net $name [$box xMin] [$box yMin] [$box xMax] [$box yMax] [$box getWireShapeType]"
      }
    }
  }
  dict for {key list} $shapes {
    dict set shapes $key [lsort $list]
  }
  return $shapes
}

set before [supply_shapes]

# M7 straps and the vias between M6 and M7, kept to be put back as they
# were: the grid generator ends each M7 strap at the outermost M8 strap it
# crosses, so a new M8 pitch would move the ends.
set held_m7 {}
set held_v6 {}
foreach net {VDD VSS} {
  foreach swire [[$block findNet $net] getSWires] {
    foreach box [$swire getWires] {
      set key [shape_key $box]
      if {$key eq "M7"} {
        lappend held_m7 [list $net [$box xMin] [$box yMin] [$box xMax] [$box yMax] [$box getWireShapeType]]
      } elseif {$key eq "M6-M7"} {
        lappend held_v6 [list $net [[$box getBlockVia] getName] {*}[$box getViaXY] [$box getWireShapeType] \
          [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
      }
    }
  }
}

# ============================================================================
# The grid, built again with the new top mesh
# ============================================================================

# M1 to M7 and the macro grids are defined as in grid.tcl, and come out the
# same (checked below); M8 and M9 change.
set_voltage_domain -name CORE -power VDD -ground VSS
pdngen -ripup

define_pdn_grid -name cluster -voltage_domains CORE -starts_with POWER
add_pdn_stripe -grid cluster -layer M1 -width 0.018 -followpins
add_pdn_stripe -grid cluster -layer M2 -width 0.018 -followpins
add_pdn_stripe -grid cluster -layer M5 -width 0.12  -spacing 0.072 -pitch 2.7 -offset 0.3
add_pdn_stripe -grid cluster -layer M6 -width 0.288 -spacing 0.096 -pitch 2.7 -offset 0.513
add_pdn_stripe -grid cluster -layer M7 -width 0.544 -spacing 0.256 -pitch 5.4 -offset 1.0

add_pdn_stripe -grid cluster -layer M8 -width $::top_m8(width) -spacing $::top_m8(spacing) \
  -pitch $::top_m8(pitch) -offset $::top_m8(offset)
add_pdn_stripe -grid cluster -layer M9 -width $::top_m9(width) -spacing $::top_m9(spacing) \
  -pitch $::top_m9(pitch) -offset $::top_m9(offset)

add_pdn_connect -grid cluster -layers {M1 M2}
add_pdn_connect -grid cluster -layers {M2 M5}
add_pdn_connect -grid cluster -layers {M5 M6}
add_pdn_connect -grid cluster -layers {M6 M7} -cut_pitch 0.078
add_pdn_connect -grid cluster -layers {M7 M8}
add_pdn_connect -grid cluster -layers {M8 M9} -cut_pitch 0.114

define_pdn_grid -name tiles -macro -cells gemm_tile -voltage_domains CORE -starts_with POWER
add_pdn_stripe -grid tiles -layer M7 -width 0.544 -spacing 0.256 -pitch 2.7 -offset 0.5
add_pdn_connect -grid tiles -layers {M6 M7} -cut_pitch 0.078
add_pdn_connect -grid tiles -layers {M7 M8}

define_pdn_grid -name buffers -macro -cells fakeregfile_128x64 \
  -voltage_domains CORE -starts_with POWER -halo 1.0
add_pdn_stripe -grid buffers -layer M5 -width 0.12 -spacing 0.072 -pitch 1.0 -offset 1.0 -number_of_straps 7
add_pdn_connect -grid buffers -layers {M4 M5}
add_pdn_connect -grid buffers -layers {M5 M6}

define_pdn_grid -name stores -macro -cells fakeram7_64x256 \
  -voltage_domains CORE -starts_with POWER -halo 1.0
add_pdn_stripe -grid stores -layer M5 -width 0.12 -spacing 0.072 -pitch 1.0 -offset 1.5 -number_of_straps 31
add_pdn_connect -grid stores -layers {M4 M5}
add_pdn_connect -grid stores -layers {M5 M6}

pdngen

# ============================================================================
# M7 and the M6 to M7 vias put back
# ============================================================================

set m7 [$tech findLayer M7]
foreach net {VDD VSS} {
  set net_swire($net) [lindex [[$block findNet $net] getSWires] 0]
  foreach wire [[$block findNet $net] getSWires] {
    foreach box [$wire getWires] {
      if {[shape_key $box] in {M7 M6-M7}} {
        odb::dbSBox_destroy $box
      }
    }
  }
}
foreach shape $held_m7 {
  lassign $shape net x0 y0 x1 y1 type
  odb::dbSBox_create $net_swire($net) $m7 $x0 $y0 $x1 $y1 $type
}
foreach shape $held_v6 {
  lassign $shape net name x y type
  set via [$block findVia $name]
  if {$via eq "NULL"} {
    error "the M6 to M7 via $name is gone from the block"
  }
  odb::dbSBox_create $net_swire($net) $via $x $y $type
}

# A new M7 to M8 via must lie on an M7 strap as it was. Where the generator
# placed one on a strap end that it had moved, the via is made again with
# as many rows of cuts as the strap's overlap with the M8 strap holds, or
# removed if that is none. The held straps are looked up by the micron of
# x that they cover.
set m7_bins [dict create]
foreach shape $held_m7 {
  lassign $shape net x0 y0 x1 y1
  for {set bin [expr {$x0 / $dbu}]} {$bin <= $x1 / $dbu} {incr bin} {
    dict lappend m7_bins "$net $bin" [list $x0 $y0 $x1 $y1]
  }
}

# The held strap under a via, as {x0 y0 x1 y1}: the one that holds it whole
# if there is one, else the one that it overlaps most; {} if none
proc held_strap {net box} {
  set key "$net [expr {[$box xCenter] / $::dbu}]"
  if {![dict exists $::m7_bins $key]} {
    return {}
  }
  set best {}
  set best_overlap 0
  foreach strap [dict get $::m7_bins $key] {
    lassign $strap x0 y0 x1 y1
    if {[$box xMin] < $x0 || [$box xMax] > $x1} {
      continue
    }
    set overlap [expr {min([$box yMax], $y1) - max([$box yMin], $y0)}]
    if {$overlap > $best_overlap} {
      set best $strap
      set best_overlap $overlap
    }
  }
  return $best
}

# A via of the same kind with ROWS rows of cuts
proc via_with_rows {via rows} {
  set name "[$via getName]_r$rows"
  set fitted [$::block findVia $name]
  if {$fitted eq "NULL"} {
    set params [$via getViaParams]
    $params setNumCutRows $rows
    set fitted [odb::dbVia_create $::block $name]
    $fitted setViaGenerateRule [$via getViaGenerateRule]
    $fitted setViaParams $params
  }
  return $fitted
}

set refitted 0
set dropped 0
foreach net {VDD VSS} {
  foreach wire [[$block findNet $net] getSWires] {
    foreach box [$wire getWires] {
      if {[shape_key $box] ne "M7-M8"} {
        continue
      }
      set strap [held_strap $net $box]
      if {$strap ne {} && [$box yMin] >= [lindex $strap 1] && [$box yMax] <= [lindex $strap 3]} {
        continue
      }
      set via [$box getBlockVia]
      set type [$box getWireShapeType]
      set centre_x [lindex [$box getViaXY] 0]
      # The overlap of the M8 strap (the via's height) and the held strap
      if {$strap ne {}} {
        set low  [expr {max([$box yMin], [lindex $strap 1])}]
        set high [expr {min([$box yMax], [lindex $strap 3])}]
      }
      odb::dbSBox_destroy $box
      if {$strap eq {}} {
        incr dropped
        continue
      }
      set params  [$via getViaParams]
      set rows    [$params getNumCutRows]
      set cut     [$params getYCutSize]
      set spacing [$params getYCutSpacing]
      set enclose [expr {max([$params getYBottomEnclosure], [$params getYTopEnclosure])}]
      while {$rows > 0 && $rows * $cut + ($rows - 1) * $spacing + 2 * $enclose > $high - $low} {
        incr rows -1
      }
      if {$rows == 0} {
        incr dropped
        continue
      }
      odb::dbSBox_create $net_swire($net) [via_with_rows $via $rows] $centre_x [expr {($low + $high) / 2}] $type
      incr refitted
    }
  }
}
puts "top grid: $refitted M7 to M8 vias made again to fit the held M7 strap ends, $dropped removed"

# ============================================================================
# M9 out to the die's north and south edges
# ============================================================================

# Bumps whose pads run off the north or south edge feed the M9 straps under
# the part of the pad that is on the die. The straps end at the core, 4.5
# to 7.1 um inside the die, so such a pad fed VDD at one point a strap and
# VSS at none. Each strap now runs on to half the M9 spacing rule from the
# edge, so that the strap ends of abutting clusters stand 1 um apart.
set edge_gap [expr {round($::top_edge_gap * $dbu)}]
set m9 [$tech findLayer M9]
set pieces 0
foreach net {VDD VSS} {
  set straps {}
  foreach wire [[$block findNet $net] getSWires] {
    foreach box [$wire getWires] {
      if {![$box isVia] && [$box getTechLayer] eq $m9} {
        lappend straps [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
      }
    }
  }
  foreach strap $straps {
    lassign $strap x0 y0 x1 y1
    if {$y0 > [$die yMin] + $edge_gap} {
      odb::dbSBox_create $net_swire($net) $m9 $x0 [expr {[$die yMin] + $edge_gap}] $x1 $y0 STRIPE
      incr pieces
    }
    if {$y1 < [$die yMax] - $edge_gap} {
      odb::dbSBox_create $net_swire($net) $m9 $x0 $y1 $x1 [expr {[$die yMax] - $edge_gap}] STRIPE
      incr pieces
    }
  }
}
puts "top grid: $pieces M9 strap ends run out to [format %.1f $::top_edge_gap] um from the die's edges"

# ============================================================================
# Only the top layers changed
# ============================================================================

set after [supply_shapes]
set changed {}
foreach key [lsort -unique [concat [dict keys $before] [dict keys $after]]] {
  set old [expr {[dict exists $before $key] ? [dict get $before $key] : {}}]
  set new [expr {[dict exists $after $key] ? [dict get $after $key] : {}}]
  set same [expr {$old eq $new}]
  puts [format "top grid: %-6s %6d shapes before, %6d after%s" $key [llength $old] [llength $new] \
    [expr {$same ? "" : ", changed"}]]
  if {!$same && $key ni [concat $top_layers $top_vias]} {
    lappend changed $key
  }
}
if {[llength $changed] > 0} {
  error "the top grid stage changed supply shapes on [join $changed {, }]"
}

# ============================================================================
# Results
# ============================================================================

write_db  $results/final.odb
write_def $results/final.def
write_verilog -remove_cells {TAPCELL* FILLER*} $results/final.v

# Extracted with the new M8 over the top's M7 wires
proc extract_corners {spef} {
  extract_parasitics -ext_model_file $::rules
  write_spef $spef
  foreach corner $::corners {
    read_spef -corner $corner $spef
  }
  read_sdc $::env(SDC)
  set_propagated_clock [all_clocks]
}
extract_corners $results/final.spef
report_corner_slack final
report_clock_skew
report_design_area
report_wire_length -summary -detailed_route
