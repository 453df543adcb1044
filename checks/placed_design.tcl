# ============================================================================
# placed_design.tcl  Floorplan and scan targets of a placed level
# ============================================================================

# Reads the technology and cell LEFs, the level's placed DEF and the layout
# settings, and prints one line per target. Any miss, and any target that
# can't be judged, ends the script with an error, so make stops.

set level    $::env(LEVEL)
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
set misses 0

proc um {value} {
  expr {$value / double($::dbu)}
}

proc judge {name ok text} {
  if {$ok} {
    puts [format "PASS  %-28s %s" $name $text]
  } else {
    puts [format "MISS  %-28s %s" $name $text]
    incr ::misses
  }
}

# ============================================================================
# Targets
# ============================================================================

# Utilization at placement may not pass the routed target, because the clock
# tree and repair only add cells.
set targets [dict create \
  gemm_tile    {util_max 68.0 util_min 45.0 top_layer M6 aspect {1.8 2.2}} \
  gemm_cluster {util_max 63.0 util_min 40.0 top_layer M7 channel_max 12.0 keep_out 1.0}]
if {![dict exists $targets $level]} {
  error "no targets for level $level"
}
set target [dict get $targets $level]

# ============================================================================
# Outline and utilization
# ============================================================================

set core   [$block getCoreArea]
set core_w [um [$core dx]]
set core_h [um [$core dy]]
set core_x [um [$core xMin]]
set core_y [um [$core yMin]]
set die    [$block getDieArea]
set die_w  [um [$die dx]]
set die_h  [um [$die dy]]

set used 0.0
set unplaced 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set type   [$master getType]
  if {[string match "CORE_SPACER" $type] || [string match "*FILLER*" [$master getName]] \
      || [string match "DECAP*" [$master getName]]} {
    continue
  }
  if {![$inst isPlaced]} {
    incr unplaced
  }
  set used [expr {$used + [um [$master getWidth]] * [um [$master getHeight]]}]
}
set util [expr {100.0 * $used / ($core_w * $core_h)}]
judge placed [expr {$unplaced == 0}] "$unplaced instances unplaced"
judge utilization [expr {$util <= [dict get $target util_max] && $util >= [dict get $target util_min]}] \
  [format "%.1f%% of %.1f x %.1f um core (placement range %.0f to %.0f%%)" $util $core_w $core_h \
    [dict get $target util_min] [dict get $target util_max]]

if {[dict exists $target aspect]} {
  lassign [dict get $target aspect] low high
  set aspect [expr {$die_h / $die_w}]
  judge aspect [expr {$aspect >= $low && $aspect <= $high}] \
    [format "die %.2f x %.2f um, height %.2f times the width" $die_w $die_h $aspect]
}

# ============================================================================
# Pins
# ============================================================================

# Each port's side, from the centre of its first pin shape
proc side_of {bterm} {
  set die [[ord::get_db_block] getDieArea]
  foreach bpin [$bterm getBPins] {
    foreach box [$bpin getBoxes] {
      set x [expr {([$box xMin] + [$box xMax]) / 2}]
      set y [expr {([$box yMin] + [$box yMax]) / 2}]
      set distances [dict create \
        south [expr {$y - [$die yMin]}] north [expr {[$die yMax] - $y}] \
        west  [expr {$x - [$die xMin]}] east  [expr {[$die xMax] - $x}]]
      set best south
      dict for {name distance} $distances {
        if {$distance < [dict get $distances $best]} {
          set best $name
        }
      }
      return [list $best [um $x] [um $y]]
    }
  }
  return {none 0 0}
}

proc port_sides {patterns side} {
  set wrong {}
  set count 0
  foreach bterm [[ord::get_db_block] getBTerms] {
    set name [$bterm getName]
    if {[$bterm getSigType] in {POWER GROUND}} {
      continue
    }
    foreach pattern $patterns {
      if {[string match $pattern $name]} {
        incr count
        if {[lindex [side_of $bterm] 0] ne $side} {
          lappend wrong $name
        }
        break
      }
    }
  }
  judge "pins/$side [lindex $patterns 0]" [expr {$count > 0 && [llength $wrong] == 0}] \
    "$count ports, [llength $wrong] off the $side edge [lrange $wrong 0 3]"
}

# Pins of bits LOW..HIGH of a bus lie between fractions FROM and TO of the
# die width
proc bus_span {bus low high from to label} {
  set die_w [um [[[ord::get_db_block] getDieArea] dx]]
  set outside {}
  for {set bit $low} {$bit <= $high} {incr bit} {
    set bterm [[ord::get_db_block] findBTerm "$bus\[$bit\]"]
    if {$bterm eq "NULL"} {
      lappend outside "$bus\[$bit\] missing"
      continue
    }
    set x [lindex [side_of $bterm] 1]
    if {$x < $from * $die_w - 0.5 || $x > $to * $die_w + 0.5} {
      lappend outside "$bus\[$bit\]"
    }
  }
  judge "pin_order/$label" [expr {[llength $outside] == 0}] \
    [format "%s\[%d:%d\] within %.0f%% to %.0f%% of the width, %d outside %s" \
      $bus $high $low [expr {100 * $from}] [expr {100 * $to}] [llength $outside] [lrange $outside 0 2]]
}

if {$level eq "gemm_tile"} {
  port_sides {op_* clk rst_n scan_* test_mode} south
  port_sides {pp_*} north
  for {set column 0} {$column < 4} {incr column} {
    bus_span op_b [expr {25 * $column}] [expr {25 * $column + 24}] \
      [expr {$column / 4.0}] [expr {($column + 1) / 4.0}] "op_b_column_$column"
  }
  for {set row 0} {$row < 4} {incr row} {
    bus_span pp_data [expr {48 * $row}] [expr {48 * $row + 47}] \
      [expr {$row / 4.0}] [expr {($row + 1) / 4.0}] "pp_data_row_$row"
  }
  bus_span op_a 0 99 0.25 0.75 op_a_middle
} else {
  port_sides {fill_*} south
  port_sides {res_*} north
  port_sides {apb_* pclk presetn} west
}

# ============================================================================
# Blocks and macros
# ============================================================================

proc blocks_of {master_name} {
  set found {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] getName] eq $master_name} {
      lappend found $inst
    }
  }
  lsort -command {apply {{a b} {
    expr {[[$a getBBox] xMin] - [[$b getBBox] xMin]}
  }}} $found
}

if {$level eq "gemm_cluster"} {
  set tiles   [blocks_of gemm_tile]
  set buffers [blocks_of fakeregfile_128x64]
  set stores  [blocks_of fakeram7_64x256]
  judge blocks/count [expr {[llength $tiles] == 8 && [llength $buffers] == 18 && [llength $stores] == 8}] \
    "[llength $tiles] tiles, [llength $buffers] buffer macros, [llength $stores] stores"

  # Tiles: one row, R0, plain channels
  set rows {}
  set orients {}
  set widest 0.0
  set previous ""
  foreach tile $tiles {
    lappend rows [[$tile getBBox] yMin]
    lappend orients [$tile getOrient]
    if {$previous ne ""} {
      set gap [um [expr {[[$tile getBBox] xMin] - [[$previous getBBox] xMax]}]]
      set widest [expr {max($widest, $gap)}]
    }
    set previous $tile
  }
  judge tiles/row [expr {[llength [lsort -unique $rows]] == 1}] "tile bottoms at [lsort -unique [lmap y $rows {um $y}]] um"
  judge tiles/orientation [expr {[lsort -unique $orients] eq "R0"}] "orientations [lsort -unique $orients]"
  judge tiles/channels [expr {$widest <= [dict get $target channel_max]}] \
    [format "widest channel %.2f um (limit %.0f)" $widest [dict get $target channel_max]]

  # Stores above the tiles, buffers below
  set tile_top    [um [[[lindex $tiles 0] getBBox] yMax]]
  set tile_bottom [um [[[lindex $tiles 0] getBBox] yMin]]
  set misplaced {}
  foreach store $stores {
    if {[um [[$store getBBox] yMin]] < $tile_top} {
      lappend misplaced [$store getName]
    }
  }
  foreach buffer $buffers {
    if {[um [[$buffer getBBox] yMax]] > $tile_bottom} {
      lappend misplaced [$buffer getName]
    }
  }
  judge macros/bands [expr {[llength $misplaced] == 0}] "[llength $misplaced] macros outside their band [lrange $misplaced 0 2]"

  # Orientation: every macro of one kind faces the same way, or mirrors its
  # neighbour in a facing pair
  set orient_set [lsort -unique [lmap inst [concat $buffers $stores] {$inst getOrient}]]
  judge macros/orientation [expr {[llength $orient_set] <= 2 && [lsearch -regexp $orient_set {R90|R270|MXR90|MYR90}] < 0}] \
    "macro orientations $orient_set"

  # Keep-out: no standard cell within the halo of a macro or tile
  set keep_out [expr {round([dict get $target keep_out] * $dbu)}]
  set intruders 0
  set blocks [concat $tiles $buffers $stores]
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
      continue
    }
    set box [$inst getBBox]
    foreach macro $blocks {
      set mbox [$macro getBBox]
      if {[$box xMax] > [$mbox xMin] - $keep_out && [$box xMin] < [$mbox xMax] + $keep_out \
          && [$box yMax] > [$mbox yMin] - $keep_out && [$box yMin] < [$mbox yMax] + $keep_out} {
        incr intruders
        break
      }
    }
  }
  judge macros/keep_out [expr {$intruders == 0}] \
    "$intruders cells within [dict get $target keep_out] um of a macro or tile"

  # Fill lanes under the tiles they feed
  for {set tile 0} {$tile < 8} {incr tile} {
    set box [[lindex $tiles $tile] getBBox]
    set die_w [um [[$block getDieArea] dx]]
    set lane [expr {$tile + 1}]
    bus_span fill_data [expr {64 * $lane}] [expr {64 * $lane + 63}] \
      [expr {[um [$box xMin]] / $die_w}] [expr {[um [$box xMax]] / $die_w}] "fill_lane_$lane"
  }
  bus_span res_data 0 255 0.25 0.75 res_middle
}

# ============================================================================
# Scan
# ============================================================================

# Every flop is a scan flop with its enable on scan_en, possibly through a
# buffer tree
set plain 0
set scan {}
foreach inst [$block getInsts] {
  set name [[$inst getMaster] getName]
  if {[string match "DFF*" $name] || [string match "DHL*" $name]} {
    incr plain
  } elseif {[string match "SDF*" $name]} {
    lappend scan $inst
  }
}
judge scan/flops [expr {$plain == 0 && [llength $scan] > 0}] "[llength $scan] scan flops, $plain plain flops"

# The port that drives a net through buffers and pairs of inverters
proc root_port {net} {
  set inversions 0
  for {set depth 0} {$depth < 32} {incr depth} {
    foreach bterm [$net getBTerms] {
      return [expr {$inversions % 2 == 0 ? [$bterm getName] : ""}]
    }
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      }
    }
    if {$driver eq "" || ![regexp {^(BUF|HB|INV)} [[$driver getMaster] getName]]} {
      return ""
    }
    if {[string match "INV*" [[$driver getMaster] getName]]} {
      incr inversions
    }
    set net [[$driver findITerm A] getNet]
    if {$net eq "NULL"} {
      return ""
    }
  }
  return ""
}

set stray 0
foreach inst $scan {
  set net [[$inst findITerm SE] getNet]
  if {$net eq "NULL" || [root_port $net] ne "scan_en"} {
    incr stray
  }
}
judge scan/enable [expr {$stray == 0}] "$stray scan flops whose SE is not on scan_en"

# Chains: from each scan_in port along SI pins, through any buffers or
# inverters that repair put on the way, at most 2,000 flops each
proc next_on_chain {net} {
  set frontier [list $net]
  for {set depth 0} {$depth < 64 && [llength $frontier] > 0} {incr depth} {
    set following {}
    foreach net $frontier {
      foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
          continue
        }
        set pin    [[$iterm getMTerm] getName]
        set master [[[$iterm getInst] getMaster] getName]
        if {$pin eq "SI"} {
          return [$iterm getInst]
        }
        if {[regexp {^(BUF|HB|INV)} $master]} {
          set out [[[$iterm getInst] findITerm Y] getNet]
          if {$out ne "NULL"} {
            lappend following $out
          }
        }
      }
    }
    set frontier $following
  }
  return ""
}

set chains 0
set longest 0
set stitched 0
foreach bterm [$block getBTerms] {
  if {![string match "scan_in*" [$bterm getName]]} {
    continue
  }
  set net [$bterm getNet]
  set length 0
  while {$length <= [llength $scan]} {
    set next [next_on_chain $net]
    if {$next eq ""} {
      break
    }
    incr length
    set net [[$next findITerm QN] getNet]
  }
  if {$length > 0} {
    incr chains
    set stitched [expr {$stitched + $length}]
    set longest [expr {max($longest, $length)}]
  }
}
judge scan/chains [expr {$chains > 0 && $longest <= 2000 && $stitched == [llength $scan]}] \
  "$chains chains, longest $longest flops, $stitched of [llength $scan] scan flops on a chain"

# ============================================================================
# Routing layers
# ============================================================================

# The layout settings name the highest signal layer; wires already drawn
# must keep below it too
set top_layer [dict get $target top_layer]
set settings [open $::env(LAYOUT_SETTINGS)]
set text [read $settings]
close $settings
set found [regexp {set_routing_layers\s+-signal\s+\S+-(\S+)} $text -> setting]
judge layers/setting [expr {$found && $setting eq $top_layer}] \
  "signal layers end at [expr {$found ? $setting : {nothing found}}] (target $top_layer)"

# Signal wires are read from the DEF's NETS section, which holds no supply
set def [open $::env(DEF)]
set in_nets 0
set high_wires 0
set allowed [lmap level {1 2 3 4 5 6 7 8 9} {expr {$level <= [string range $top_layer 1 end] ? "M$level" : [continue]}}]
while {[gets $def line] >= 0} {
  if {[regexp {^\s*NETS\s} $line]} {
    set in_nets 1
  } elseif {[regexp {^\s*END NETS} $line]} {
    set in_nets 0
  } elseif {$in_nets} {
    foreach {all layer} [regexp -all -inline {(?:ROUTED|NEW)\s+(M\d)} $line] {
      if {$layer ni $allowed} {
        incr high_wires
      }
    }
  }
}
close $def
judge layers/wires [expr {$high_wires == 0}] "$high_wires signal wire segments above $top_layer"

# ============================================================================
# Verdict
# ============================================================================

if {$misses > 0} {
  error "$level: $misses floorplan or scan targets missed"
}
puts "$level: every floorplan and scan target met"
