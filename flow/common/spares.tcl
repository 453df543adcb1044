# ============================================================================
# spares.tcl  Spare cell groups for later metal-only changes
# ============================================================================

# Each group stands in one row: a tie-low cell, the gates below and two
# scan flops. The gates' inputs and the flops' data inputs hang on the tie
# cell, their outputs are left open. The flops take the clock net at the
# group's place and the scan enable, and are stitched into the chains with
# the other scan flops, so that the tree balances them and the shift test
# covers them. Gates and tie cells are kept from repair; the flops are left
# free, since the tree builder stops on a flop that may not be touched.
set spare_gates {
  INVx2_ASAP7_75t_R    inv
  BUFx2_ASAP7_75t_R    buf
  NAND2x1_ASAP7_75t_R  nand2
  NOR2x1_ASAP7_75t_R   nor2
  AOI21x1_ASAP7_75t_R  aoi21
  OAI21x1_ASAP7_75t_R  oai21
  AOI22x1_ASAP7_75t_R  aoi22
  OAI22x1_ASAP7_75t_R  oai22
}
set spare_tie  TIELOx1_ASAP7_75t_R
set spare_flop SDFHx1_ASAP7_75t_R

# ============================================================================
# Free places
# ============================================================================

# Boxes (in database units) that no group may overlap: the blocks, grown
# by a margin, and the fixed cells (taps and end caps)
proc spare_keepouts {margin_um} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set boxes {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
      set margin [expr {round($margin_um * $dbu)}]
    } elseif {[$inst getPlacementStatus] eq "FIRM" || [$inst getPlacementStatus] eq "LOCKED"} {
      set margin 0
    } else {
      continue
    }
    set box [$inst getBBox]
    lappend boxes [list [expr {[$box xMin] - $margin}] [expr {[$box yMin] - $margin}] \
      [expr {[$box xMax] + $margin}] [expr {[$box yMax] + $margin}]]
  }
  return $boxes
}

# The nearest point to (x, y), in um, at which a group of the given width
# lies inside the core and clear of every keep-out box, searched on rings
# of 1 um steps. An error where none lies within the reach. A group stands
# in one row from the row edge at or below the point, with a row height
# free at each end.
proc spare_place {x y width_um keepouts reach_um} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set core [$block getCoreArea]
  set height [expr {round(0.27 * $dbu)}]
  set width [expr {round($width_um * $dbu)}]
  set pad $height
  for {set ring 0} {$ring <= $reach_um} {incr ring} {
    for {set dx -$ring} {$dx <= $ring} {incr dx} {
      foreach dy [lsort -unique [list [expr {$ring - abs($dx)}] [expr {abs($dx) - $ring}]]] {
        set x0 [expr {round(($x + $dx) * $dbu)}]
        set y0 [expr {[$core yMin] + (round(($y + $dy) * $dbu) - [$core yMin]) / $height * $height}]
        set x0 [expr {$x0 - $pad}]
        set x1 [expr {$x0 + $width + 2 * $pad}]
        set y1 [expr {$y0 + $height}]
        if {$x0 < [$core xMin] || $y0 < [$core yMin] || $x1 > [$core xMax] || $y1 > [$core yMax]} {
          continue
        }
        set clear 1
        foreach box $keepouts {
          lassign $box bx0 by0 bx1 by1
          if {$x0 < $bx1 && $x1 > $bx0 && $y0 < $by1 && $y1 > $by0} {
            set clear 0
            break
          }
        }
        if {$clear} {
          return [list [expr {($x0 + $pad) / double($dbu)}] [expr {$y0 / double($dbu)}]]
        }
      }
    }
  }
  error "no free place for a spare group within $reach_um um of $x $y"
}

# ============================================================================
# Groups
# ============================================================================

# Width of one group in um, as its cells stand side by side
proc spare_width {} {
  global spare_gates spare_tie spare_flop
  set db [ord::get_db]
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  set masters [concat [list $spare_tie] [dict keys $spare_gates] [list $spare_flop $spare_flop]]
  set width 0
  foreach name $masters {
    incr width [[$db findMaster $name] getWidth]
  }
  expr {$width / double($dbu)}
}

# Makes group NAME at (x, y) um. The clock net and the scan enable net are
# odb nets. Returns the number of cells made.
proc spare_group {name x y clock enable} {
  global spare_gates spare_tie spare_flop
  set block [ord::get_db_block]
  set db [ord::get_db]
  set dbu [$block getDbUnitsPerMicron]

  # The row under the point, and the site at or left of it
  set row ""
  foreach candidate [$block getRows] {
    set box [$candidate getBBox]
    if {[$box yMin] <= round($y * $dbu) && round($y * $dbu) < [$box yMax]
        && [$box xMin] <= round($x * $dbu) && round($x * $dbu) < [$box xMax]} {
      set row $candidate
      break
    }
  }
  if {$row eq ""} {
    error "no row under the spare group $name at $x $y"
  }
  set box [$row getBBox]
  set site [[$row getSite] getWidth]
  set row_y [$box yMin]
  set position [expr {[$box xMin] + (round($x * $dbu) - [$box xMin]) / $site * $site}]
  set orient [$row getOrient]
  set cells {}

  set tie [odb::dbInst_create $block [$db findMaster $spare_tie] ${name}_tie]
  set tie_net [odb::dbNet_create $block ${name}_low]
  [$tie findITerm L] connect $tie_net
  lappend cells $tie

  dict for {master kind} $spare_gates {
    set gate [odb::dbInst_create $block [$db findMaster $master] ${name}_$kind]
    foreach iterm [$gate getITerms] {
      if {[$iterm isInputSignal]} {
        $iterm connect $tie_net
      }
    }
    lappend cells $gate
  }

  foreach index {0 1} {
    set flop [odb::dbInst_create $block [$db findMaster $spare_flop] ${name}_flop$index]
    set output [odb::dbNet_create $block ${name}_flop${index}_q]
    [$flop findITerm D] connect $tie_net
    [$flop findITerm CLK] connect $clock
    [$flop findITerm SE] connect $enable
    [$flop findITerm QN] connect $output
    [$flop findITerm SI] connect $output
    lappend cells $flop
  }

  foreach cell $cells {
    $cell setOrient $orient
    $cell setLocation $position $row_y
    $cell setPlacementStatus FIRM
    set position [expr {$position + [[$cell getMaster] getWidth]}]
    if {![string match SDFH* [[$cell getMaster] getName]]} {
      $cell setDoNotTouch 1
    }
  }
  $tie_net setDoNotTouch 1
  return [llength $cells]
}

# Makes one group at each point of a list of {x y} in um, at the nearest
# free place, and connects the supplies. Groups are made ahead of global
# placement and stand firm, so that the placer leaves their sites alone.
# Returns the number of cells made.
proc spare_groups {prefix points clock enable {reach_um 40}} {
  set keepouts [spare_keepouts 2.7]
  set width [spare_width]
  set made 0
  set index 0
  foreach point $points {
    lassign [spare_place {*}$point $width $keepouts $reach_um] x y
    set name [format "%s%02d" $prefix $index]
    incr made [spare_group $name $x $y $clock $enable]
    puts [format "spare group %s at %.2f %.2f um" $name $x $y]
    incr index
  }
  global_connect
  return $made
}
