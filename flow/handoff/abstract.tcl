# ============================================================================
# abstract.tcl  Mode constraints and LEF abstract of one level
# ============================================================================

# Runs at the slow corner, once for each mode. The mode's own constraints
# are written as the timer resolved them on the final layout, so the port
# budgets stand against the layout's mean clock arrival. The functional
# session also writes the abstract.
source flow/common/corners.tcl
read_db $::env(INPUT)
set_thread_count $::env(THREADS)

set ::clock_tree_built 1
read_sdc $::env(SDC)
set_propagated_clock [all_clocks]
read_spef $::env(SPEF)

write_sdc -map_hpins $::env(MODE_SDC)

# ============================================================================
# Supply pins at the bump pads
# ============================================================================

# A level fed from bumps has no supply pins of its own. Each bump pad gets a
# pin on the M9 straps of its net under the pad, at the array origin that
# sign-off assumes. The pins are added to this session's copy only.
set block [ord::get_db_block]
if {[info exists ::env(BUMPS)] && [$block findBTerm VDD] eq "NULL"} {
  source $::env(BUMPS)
  set dbu  [$block getDbUnitsPerMicron]
  set die  [$block getDieArea]
  set m9   [[ord::get_db_tech] findLayer M9]
  set half [expr {round($bump_pad / 2 * $dbu)}]

  foreach name {VDD VSS} type {POWER GROUND} {
    set net [$block findNet $name]
    set terminal($name) [odb::dbBTerm_create $net $name]
    $terminal($name) setIoType INOUT
    $terminal($name) setSigType $type
    $terminal($name) setSpecial
    set straps($name) {}
    foreach swire [$net getSWires] {
      foreach box [$swire getWires] {
        if {![$box isVia] && [[$box getTechLayer] getName] eq "M9"} {
          lappend straps($name) [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
        }
      }
    }
  }

  set pads 0
  set first_i [expr {int(ceil(-$bump_origin_x / $bump_pitch))}]
  set first_j [expr {int(ceil(-$bump_origin_y / $bump_pitch))}]
  for {set i $first_i} {$bump_origin_x + $i * $bump_pitch <= [$die xMax] / double($dbu)} {incr i} {
    for {set j $first_j} {$bump_origin_y + $j * $bump_pitch <= [$die yMax] / double($dbu)} {incr j} {
      set x [expr {round(($bump_origin_x + $i * $bump_pitch) * $dbu)}]
      set y [expr {round(($bump_origin_y + $j * $bump_pitch) * $dbu)}]
      set name [expr {($i + $j) % 2 == 0 ? "VDD" : "VSS"}]

      # Strap pieces under the pad whose centre line crosses it
      set pieces {}
      foreach strap $straps($name) {
        lassign $strap x0 y0 x1 y1
        set center_x [expr {($x0 + $x1) / 2}]
        if {$center_x < $x - $half || $center_x > $x + $half} {
          continue
        }
        set bottom [expr {max($y0, $y - $half)}]
        set top    [expr {min($y1, $y + $half)}]
        if {$top > $bottom} {
          lappend pieces [list $x0 $bottom $x1 $top]
        }
      }
      if {[llength $pieces] == 0} {
        continue
      }

      set pin [odb::dbBPin_create $terminal($name)]
      foreach piece $pieces {
        odb::dbBox_create $pin $m9 {*}$piece
      }
      $pin setPlacementStatus FIRM
      incr pads
    }
  }
  puts "abstract: $pads bump pads with supply pins, origin $bump_origin_x $bump_origin_y um"
}

if {[info exists ::env(LEF)]} {
  write_abstract_lef -bloat_occupied_layers $::env(LEF)
}
