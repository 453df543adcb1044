# ============================================================================
# layout_figures.tcl  Areas and tile channels of a routed level
# ============================================================================

# Writes one figure a line, name and value, to FIGURES. The targets are
# judged by layout_figures.py.

set platform $::env(FLOW_HOME)/platforms/asap7

read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach vt {R L SL} {
  read_lef $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
foreach lef $::env(EXTRA_LEFS) {
  read_lef $lef
}
read_def $::env(DEF)

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]
set out   [open $::env(FIGURES) w]

proc area_um2 {box} {
  expr {[$box dx] * double([$box dy]) / $::dbu / $::dbu}
}

proc figure {name value} {
  puts $::out [format "%-24s %s" $name $value]
}

# ============================================================================
# Areas
# ============================================================================

set die_um2  [area_um2 [$block getDieArea]]
set core_um2 [area_um2 [$block getCoreArea]]

# Cells by kind
set cells_um2 0.0
set taps_um2  0.0
set blocks_um2 0.0
set fill_um2  0.0
set unplaced  0
set blocks    {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set name   [$master getName]
  set area   [expr {[$master getWidth] * double([$master getHeight]) / $dbu / $dbu}]
  if {![$inst isPlaced]} {
    incr unplaced
  }
  if {[$master isBlock]} {
    set blocks_um2 [expr {$blocks_um2 + $area}]
    lappend blocks $inst
  } elseif {[$master getType] eq "CORE_WELLTAP"} {
    set taps_um2 [expr {$taps_um2 + $area}]
  } elseif {[$master getType] eq "CORE_SPACER" || [string match FILLER* $name] \
            || [string match DECAP* $name]} {
    set fill_um2 [expr {$fill_um2 + $area}]
  } else {
    set cells_um2 [expr {$cells_um2 + $area}]
  }
}

# Rows cover the core less the blocks, their halos and any plain channel
set rows_um2 0.0
foreach row [$block getRows] {
  set rows_um2 [expr {$rows_um2 + [area_um2 [$row getBBox]]}]
}

figure die_um2    [format %.3f $die_um2]
figure core_um2   [format %.3f $core_um2]
figure cells_um2  [format %.3f $cells_um2]
figure taps_um2   [format %.3f $taps_um2]
figure blocks_um2 [format %.3f $blocks_um2]
figure fill_um2   [format %.3f $fill_um2]
figure rows_um2   [format %.3f $rows_um2]
figure blocks     [llength $blocks]
figure unplaced   $unplaced

# ============================================================================
# Tile channels
# ============================================================================

set tiles {}
foreach inst $blocks {
  if {[[$inst getMaster] getName] eq "gemm_tile"} {
    lappend tiles $inst
  }
}
set tiles [lsort -command {apply {{a b} {
  expr {[[$a getBBox] xMin] - [[$b getBBox] xMin]}
}}} $tiles]
figure tiles [llength $tiles]

# A channel runs between the facing edges of two neighbouring tiles, over
# the height that both share. Cells standing in it are counted, since the
# channel is meant to hold wires only.
for {set index 1} {$index < [llength $tiles]} {incr index} {
  set west [[lindex $tiles [expr {$index - 1}]] getBBox]
  set east [[lindex $tiles $index] getBBox]
  set x0 [$west xMax]
  set x1 [$east xMin]
  set y0 [expr {max([$west yMin], [$east yMin])}]
  set y1 [expr {min([$west yMax], [$east yMax])}]
  set inside 0
  if {$x1 > $x0 && $y1 > $y0} {
    foreach inst [$block getInsts] {
      if {[[$inst getMaster] isBlock]} {
        continue
      }
      set box [$inst getBBox]
      if {[$box xMax] > $x0 && [$box xMin] < $x1 && [$box yMax] > $y0 && [$box yMin] < $y1} {
        incr inside
      }
    }
  }
  set pair "[expr {$index - 1}]_$index"
  figure channel_${pair}_um    [format %.3f [expr {($x1 - $x0) / double($dbu)}]]
  figure channel_${pair}_cells $inside
}

close $out
puts "figures written to $::env(FIGURES)"
