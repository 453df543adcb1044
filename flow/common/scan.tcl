# ============================================================================
# scan.tcl  Scan flop swap and chain stitching by location
# ============================================================================

# Each plain flop has a scan twin of the same drive. ASAP7's SDFH has only an
# inverted output, like the DFFHQN it replaces, so the function keeps its
# polarity and the chains invert from one flop to the next.
set scan_twins {
  DFFHQNx1_ASAP7_75t_R SDFHx1_ASAP7_75t_R
  DFFHQNx2_ASAP7_75t_R SDFHx2_ASAP7_75t_R
  DFFHQNx3_ASAP7_75t_R SDFHx3_ASAP7_75t_R
}

# ============================================================================
# Swap
# ============================================================================

# Replaces every plain flop by its scan twin under the same name, with SE on
# the net of the scan_en port. SI is parked on the flop's own output until the
# chains are stitched, so that no input floats and placement is not drawn to
# a common tie net. Returns the number of flops swapped.
proc scan_swap_flops {} {
  global scan_twins
  set block [ord::get_db_block]
  set enable [[$block findBTerm scan_en] getNet]
  set swapped 0
  foreach inst [$block getInsts] {
    set master_name [[$inst getMaster] getName]
    if {![dict exists $scan_twins $master_name]} {
      continue
    }
    set twin [[ord::get_db] findMaster [dict get $scan_twins $master_name]]
    set name [$inst getName]
    set nets {}
    foreach pin {CLK D QN} {
      dict set nets $pin [[$inst findITerm $pin] getNet]
    }
    set placed [$inst isPlaced]
    set location [$inst getLocation]
    set orient [$inst getOrient]

    odb::dbInst_destroy $inst
    set flop [odb::dbInst_create $block $twin $name]
    dict for {pin net} $nets {
      [$flop findITerm $pin] connect $net
    }
    [$flop findITerm SE] connect $enable
    [$flop findITerm SI] connect [dict get $nets QN]
    if {$placed} {
      $flop setOrient $orient
      $flop setLocation {*}$location
      $flop setPlacementStatus PLACED
    }
    incr swapped
  }
  return $swapped
}

# ============================================================================
# Chains
# ============================================================================

proc scan_flops {} {
  set flops {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[string match SDFH* [[$inst getMaster] getName]]} {
      lappend flops $inst
    }
  }
  return $flops
}

proc scan_center {inst} {
  set box [$inst getBBox]
  list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

# Splits the flops into count strips of equal size, west to east.
proc scan_split {flops count} {
  set ranked [lsort -integer -index 0 [lmap inst $flops { list [lindex [scan_center $inst] 0] $inst }]]
  set strips {}
  set size [expr {([llength $ranked] + $count - 1) / $count}]
  for {set i 0} {$i < $count} {incr i} {
    lappend strips [lmap pair [lrange $ranked [expr {$i * $size}] [expr {($i + 1) * $size - 1}]] { lindex $pair 1 }]
  }
  return $strips
}

# Orders one strip so that the chain climbs its west half and comes back down
# its east half, in bands of band_um, turning at the end of each band. Both
# ends then lie at the south edge, next to the scan pins.
proc scan_order {flops band_um} {
  set band [expr {round($band_um * [[ord::get_db_block] getDbUnitsPerMicron])}]
  set placed [lmap inst $flops { concat [scan_center $inst] [list $inst] }]
  set xs [lsort -integer [lmap entry $placed { lindex $entry 0 }]]
  set middle [lindex $xs [expr {[llength $xs] / 2}]]

  set order {}
  foreach half {west east} {
    set rows {}
    foreach entry $placed {
      lassign $entry x y inst
      if {($half eq "west") != ($x < $middle)} {
        continue
      }
      dict lappend rows [expr {$y / $band}] [list $x $inst]
    }
    set bands [lsort -integer [dict keys $rows]]
    if {$half eq "east"} {
      set bands [lreverse $bands]
    }
    set eastward 1
    foreach key $bands {
      set direction [expr {$eastward ? "-increasing" : "-decreasing"}]
      foreach pair [lsort -integer $direction -index 0 [dict get $rows $key]] {
        lappend order [lindex $pair 1]
      }
      set eastward [expr {!$eastward}]
    }
  }
  return $order
}

# The net of a port, made if the netlist left the port unconnected.
proc scan_port_net {port} {
  set block [ord::get_db_block]
  set bterm [$block findBTerm $port]
  set net [$bterm getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $block $port]
    $bterm connect $net
  }
  return $net
}

# Removes the cells that drove a net which has lost its last reader, and then
# their own drivers where those are left unread in turn (the tied scan outputs).
proc scan_sweep {net} {
  if {[llength [$net getBTerms]] > 0} {
    return
  }
  set drivers {}
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      return
    }
    lappend drivers [$iterm getInst]
  }
  foreach inst $drivers {
    set inputs {}
    foreach iterm [$inst getITerms] {
      if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
        lappend inputs [$iterm getNet]
      }
    }
    odb::dbInst_destroy $inst
    foreach input $inputs {
      scan_sweep $input
    }
  }
  odb::dbNet_destroy $net
}

# Connects the flops in their order from in_port to out_port.
proc scan_stitch {flops in_port out_port} {
  set previous [scan_port_net $in_port]
  foreach flop $flops {
    [$flop findITerm SI] connect $previous
    set previous [[$flop findITerm QN] getNet]
  }

  set bterm [[ord::get_db_block] findBTerm $out_port]
  set old [$bterm getNet]
  $bterm disconnect
  $bterm connect $previous
  if {$old ne "NULL"} {
    scan_sweep $old
  }
}
