# ============================================================================
# revision_edit.tcl  Functional ECO: netlist patch, placement, clock and scan
# ============================================================================

# Starts from the released final layout. Only the patch's cells are placed,
# in free sites beside their logic; every other cell keeps its place, and
# the fill is taken out only where a new cell goes.

set platform $::env(FLOW_HOME)/platforms/asap7
set results  $::env(RESULTS)

source flow/cluster/corners.tcl
read_db $::env(INPUT)
set ::clock_tree_built 1
read_sdc $::env(SDC)
set_propagated_clock [all_clocks]
source $platform/setRC.tcl
set_thread_count $::env(THREADS)

set block [ord::get_db_block]
set db    [ord::get_db]
set dbu   [$block getDbUnitsPerMicron]

# Worst slack over the loaded corners on wires estimated from placement
proc report_new_slack {label} {
  estimate_parasitics -placement
  set_case_analysis 0 [get_ports scan_en]
  set setup [tcl::mathfunc::min {*}[lmap scene [sta::scenes] { expr {1e12 * [sta::worst_slack_scene $scene max]} }]]
  unset_case_analysis [get_ports scan_en]
  set hold [tcl::mathfunc::min {*}[lmap scene [sta::scenes] { expr {1e12 * [sta::worst_slack_scene $scene min]} }]]
  puts [format "revision: %s, worst setup %.1f ps, worst hold %.1f ps (placement estimate)" $label $setup $hold]
}

# No start cell moved
proc check_unmoved {when} {
  set moved {}
  foreach inst [$::block getInsts] {
    set name [$inst getName]
    if {[dict exists $::start_places $name]} {
      lassign [dict get $::start_places $name] x y orient
      if {[list {*}[$inst getLocation] [$inst getOrient]] ne [list $x $y $orient]} {
        lappend moved "$name [[$inst getMaster] getName] ($x $y $orient) -> ([$inst getLocation] [$inst getOrient]) [$inst getPlacementStatus]"
      }
    }
  }
  if {[llength $moved] > 0} {
    error "start cells moved $when: [join [lrange $moved 0 9] {; }]"
  }
}

# ============================================================================
# Start state
# ============================================================================

set start_places [dict create]
set start_pins   [dict create]
foreach inst [$block getInsts] {
  dict set start_places [$inst getName] [list {*}[$inst getLocation] [$inst getOrient] [$inst getPlacementStatus]]
}
foreach net [$block getNets] {
  if {[$net isSpecial]} {
    continue
  }
  dict set start_pins [$net getName] [lsort [lmap iterm [$net getITerms] {
    string cat [[$iterm getInst] getName] / [[$iterm getMTerm] getName]
  }]]
}

# ============================================================================
# Netlist patch
# ============================================================================

set eco_cells    {}
set eco_deferred {}

proc eco_add_net {name} {
  if {[$::block findNet $name] ne "NULL"} {
    error "net $name is already in the layout"
  }
  odb::dbNet_create $::block $name
}

proc eco_add_cell {name master} {
  set lib_cell [$::db findMaster $master]
  if {$lib_cell eq "NULL"} {
    error "no cell $master for $name"
  }
  set inst [odb::dbInst_create $::block $lib_cell $name]
  if {$inst eq "NULL"} {
    error "cell $name is already in the layout"
  }
  lappend ::eco_cells $inst
}

proc eco_iterm {name pin} {
  set inst [$::block findInst $name]
  if {$inst eq "NULL"} {
    error "no cell $name"
  }
  set iterm [$inst findITerm $pin]
  if {$iterm eq "NULL"} {
    error "$name has no pin $pin"
  }
  return $iterm
}

proc eco_connect {name pin net_name} {
  set net [$::block findNet $net_name]
  if {$net eq "NULL"} {
    error "no net $net_name"
  }
  [eco_iterm $name $pin] connect $net
}

proc eco_disconnect {name pin} {
  [eco_iterm $name $pin] disconnect
}

# A swept cell's sites are filled with half-site fill, so that the new
# cells take them only where no held wire lies over them, like any other
# fill site.
set swept_fill 0
proc eco_remove_cell {name} {
  set inst [$::block findInst $name]
  if {$inst eq "NULL"} {
    error "no cell $name to remove"
  }
  set box    [$inst getBBox]
  set x0     [$box xMin]
  set x1     [$box xMax]
  set y0     [$box yMin]
  set orient [$inst getOrient]
  odb::dbInst_destroy $inst
  set fill [$::db findMaster FILLERxp5_ASAP7_75t_R]
  for {set x $x0} {$x < $x1} {incr x [$fill getWidth]} {
    set filler [odb::dbInst_create $::block $fill eco_FILLER_SWEPT_[incr ::swept_fill]]
    $filler setOrient $orient
    $filler setLocation $x $y0
    $filler setPlacementStatus PLACED
  }
}

report_new_slack "start layout"
source $::env(PATCH)

# Supplies of the new cells
global_connect

# ============================================================================
# Places
# ============================================================================

proc center {inst} {
  set box [$inst getBBox]
  list [expr {([$box xMin] + [$box xMax]) / 2.0}] [expr {([$box yMin] + [$box yMax]) / 2.0}]
}

# The tiles' row has no cell rows; a cell whose logic lies on both sides of
# it goes to the nearer band.
set tile_low  1e12
set tile_high -1e12
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq "gemm_tile"} {
    set box [$inst getBBox]
    set tile_low  [expr {min($tile_low, [$box yMin])}]
    set tile_high [expr {max($tile_high, [$box yMax])}]
  }
}
set row_high_south 0
set row_low_north  1e12
set row_low_south  1e12
set row_high_north 0
foreach row [$block getRows] {
  set box [$row getBBox]
  set row_low_south  [expr {min($row_low_south, [$box yMin])}]
  set row_high_north [expr {max($row_high_north, [$box yMax])}]
  if {[$box yMax] <= $tile_low} {
    set row_high_south [expr {max($row_high_south, [$box yMax])}]
  } elseif {[$box yMin] >= $tile_high} {
    set row_low_north [expr {min($row_low_north, [$box yMin])}]
  }
}

# Fill under an M1 wire or a via from M1 of a routed net stays, since a
# new cell's M1 pins there would short or crowd a wire that is held. Fill
# under an M2 wire or a via from M2 is taken out only for new gates, once
# the new flops and clock gates, which have M2 shapes of their own, are
# legal.
set tech [ord::get_db_tech]
set m1 [$tech findLayer M1]
set m2 [$tech findLayer M2]
set low_margin 60
set low_bin    [expr {2 * $dbu}]
set low_boxes [dict create]
set shapes [odb::dbShape]
set walker [odb::dbWireShapeItr]
foreach net [$block getNets] {
  set wire [$net getWire]
  if {[$net isSpecial] || $wire eq "NULL"} {
    continue
  }
  # The wires of nets that the patch left without pins, or whose pins it
  # changed, are routed again or removed, so they hold no site.
  set pins [lsort [lmap iterm [$net getITerms] {
    string cat [[$iterm getInst] getName] / [[$iterm getMTerm] getName]
  }]]
  if {![dict exists $start_pins [$net getName]] || [dict get $start_pins [$net getName]] ne $pins} {
    continue
  }
  $walker begin $wire
  while {[$walker next $shapes]} {
    if {[$shapes isVia]} {
      set via [$shapes getTechVia]
      if {$via eq "NULL"} {
        set via [$shapes getVia]
      }
      set layer [$via getBottomLayer]
    } else {
      set layer [$shapes getTechLayer]
    }
    if {$layer eq $m1} {
      set kind M1
    } elseif {$layer eq $m2} {
      set kind M2
    } else {
      continue
    }
    set x0 [expr {[$shapes xMin] - $low_margin}]
    set y0 [expr {[$shapes yMin] - $low_margin}]
    set x1 [expr {[$shapes xMax] + $low_margin}]
    set y1 [expr {[$shapes yMax] + $low_margin}]
    for {set bx [expr {$x0 / $low_bin}]} {$bx <= $x1 / $low_bin} {incr bx} {
      for {set by [expr {$y0 / $low_bin}]} {$by <= $y1 / $low_bin} {incr by} {
        dict lappend low_boxes "$kind $bx $by" [list $x0 $y0 $x1 $y1]
      }
    }
  }
}

# Whether a box lies under a held wire of layer kind M1 or M2
proc under_wire {box kind} {
  for {set bx [expr {[$box xMin] / $::low_bin}]} {$bx <= [$box xMax] / $::low_bin} {incr bx} {
    for {set by [expr {[$box yMin] / $::low_bin}]} {$by <= [$box yMax] / $::low_bin} {incr by} {
      if {![dict exists $::low_boxes "$kind $bx $by"]} {
        continue
      }
      foreach low_box [dict get $::low_boxes "$kind $bx $by"] {
        lassign $low_box x0 y0 x1 y1
        if {[$box xMax] > $x0 && [$box xMin] < $x1 && [$box yMax] > $y0 && [$box yMin] < $y1} {
          return 1
        }
      }
    }
  }
  return 0
}

# Neighbours of each new cell over its signal nets; clock, scan enable and
# nets of many pins pull toward no place in particular.
set is_new [dict create]
foreach inst $eco_cells {
  dict set is_new [$inst getName] 1
}
set neighbours [dict create]
foreach inst $eco_cells {
  set list {}
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] ne "SIGNAL" || [llength [$net getITerms]] > 40} {
      continue
    }
    foreach other [$net getITerms] {
      if {[$other getInst] ne $inst} {
        lappend list [$other getInst]
      }
    }
  }
  dict set neighbours [$inst getName] $list
}

# Each stall flag is registered beside its port: the fill flag beside the
# fill port's register that it reads, the result flag beside the pin of
# res_ready, which it taps. The patch's buffers on port inputs stand at
# their pins, so that the taps add little wire to the port nets.
set anchors {
  fill_stall_q    u_buffer_control.offer_q
  result_stall_q  res_ready
}

# A register by its name without the suffix that synthesis gives its kind
proc find_register {key} {
  foreach inst [$::block getInsts] {
    if {[regsub {\$_[A-Z0-9_]+_$} [$inst getName] {}] eq $key} {
      return $inst
    }
  }
  error "no register $key"
}
set anchor_cells [dict create]
foreach inst $eco_cells {
  if {[regexp {^eco_buffer_port_(.*)$} [$inst getName] -> port]} {
    dict set anchors [$inst getName] $port
  }
}
dict for {key beside} $anchors {
  set inst [$block findInst $key]
  if {$inst eq "NULL"} {
    set inst [find_register $key]
  }
  set bterm [$block findBTerm $beside]
  if {$bterm ne "NULL"} {
    set box [$bterm getBBox]
    set place [list [expr {([$box xMin] + [$box xMax]) / 2.0}] [expr {([$box yMin] + [$box yMax]) / 2.0}]]
  } else {
    set place [center [find_register $beside]]
  }
  dict set anchor_cells [$inst getName] $place
}

# Each new cell goes to the mean place of its neighbours, the new ones
# taken where the previous round put them.
set target [dict create]
dict for {name place} $anchor_cells {
  dict set target $name $place
}
for {set round 0} {$round < 40} {incr round} {
  foreach inst $eco_cells {
    if {[dict exists $anchor_cells [$inst getName]]} {
      continue
    }
    set sum_x 0.0
    set sum_y 0.0
    set count 0
    foreach other [dict get $neighbours [$inst getName]] {
      set other_name [$other getName]
      if {[dict exists $is_new $other_name]} {
        if {![dict exists $target $other_name]} {
          continue
        }
        lassign [dict get $target $other_name] x y
      } else {
        lassign [center $other] x y
      }
      set sum_x [expr {$sum_x + $x}]
      set sum_y [expr {$sum_y + $y}]
      incr count
    }
    if {$count > 0} {
      dict set target [$inst getName] [list [expr {$sum_x / $count}] [expr {$sum_y / $count}]]
    }
  }
}
# A new register on the data net of a start register copies that register,
# and goes beside it, so that the shared net gains no more than a stub.
foreach inst $eco_cells {
  set data [$inst findITerm D]
  if {$data eq "NULL" || [$data getNet] eq "NULL"} {
    continue
  }
  foreach other [[$data getNet] getITerms] {
    set twin [$other getInst]
    if {$twin ne $inst && [[$other getMTerm] getName] eq "D" && ![dict exists $is_new [$twin getName]]
        && [string match SDFH* [[$twin getMaster] getName]]} {
      dict set target [$inst getName] [center $twin]
      puts "revision: [$inst getName] goes beside [$twin getName]"
    }
  }
}

# Targets inside the tiles' row go to the nearer band
proc clamp_targets {} {
  foreach inst $::eco_cells {
    set name [$inst getName]
    if {![dict exists $::target $name]} {
      error "new cell $name has no placed neighbour"
    }
    lassign [dict get $::target $name] x y
    set y [expr {min(max($y, $::row_low_south + $::dbu), $::row_high_north - $::dbu)}]
    if {$y > $::row_high_south && $y < $::row_low_north} {
      set y [expr {($y - $::row_high_south < $::row_low_north - $y) ? $::row_high_south - $::dbu : $::row_low_north + $::dbu}]
    }
    dict set ::target $name [list $x $y]
  }
}
clamp_targets

# Flops and clock gates need rows free of held M1 and M2 wires, which are
# scarce beside the register file. The clean fill sites are counted in 5 um
# bins around them, and the gates are placed again around the banks.
set clean_bin  [expr {5 * $dbu}]
set clean_reach 40
set clean [dict create]
set seq_cells [lmap inst $eco_cells { expr {[regexp {^(SDF|ICG|DFF)} [[$inst getMaster] getName]] ? $inst : [continue]} }]
set near [dict create]
foreach inst $seq_cells {
  lassign [dict get $target [$inst getName]] x y
  for {set bx [expr {int(($x / $dbu - $clean_reach) / 5)}]} {$bx <= int(($x / $dbu + $clean_reach) / 5)} {incr bx} {
    for {set by [expr {int(($y / $dbu - $clean_reach) / 5)}]} {$by <= int(($y / $dbu + $clean_reach) / 5)} {incr by} {
      dict set near "$bx $by" 1
    }
  }
}
set site_width [[[lindex [$block getRows] 0] getSite] getWidth]
foreach inst [$block getInsts] {
  if {![string match FILLER* [[$inst getMaster] getName]]} {
    continue
  }
  set box [$inst getBBox]
  set key "[expr {[$box xMin] / $clean_bin}] [expr {[$box yMin] / $clean_bin}]"
  if {![dict exists $near $key] || [under_wire $box M1] || [under_wire $box M2]} {
    continue
  }
  dict incr clean $key [expr {[$box dx] / $site_width}]
}
# Each new bank (a clock gate and its flops) goes as a whole to the nearest
# square of 15 um, on 5 um steps, whose clean sites hold three times its
# flops.
foreach gate $seq_cells {
  if {![string match ICG* [[$gate getMaster] getName]]} {
    continue
  }
  set bank [list $gate]
  foreach iterm [[[$gate findITerm GCLK] getNet] getITerms] {
    if {[$iterm getInst] ne $gate} {
      lappend bank [$iterm getInst]
    }
  }
  set sum_x 0.0
  set sum_y 0.0
  set need 0
  foreach inst $bank {
    lassign [dict get $target [$inst getName]] x y
    set sum_x [expr {$sum_x + $x}]
    set sum_y [expr {$sum_y + $y}]
    incr need [expr {3 * [[$inst getMaster] getWidth] / $site_width}]
  }
  set x [expr {$sum_x / [llength $bank]}]
  set y [expr {$sum_y / [llength $bank]}]
  set best {}
  set best_distance 1e18
  dict for {key count} $clean {
    lassign $key bx by
    set room 0
    foreach dx {-1 0 1} {
      foreach dy {-1 0 1} {
        set neighbour "[expr {$bx + $dx}] [expr {$by + $dy}]"
        if {[dict exists $clean $neighbour]} {
          incr room [dict get $clean $neighbour]
        }
      }
    }
    if {$room < $need} {
      continue
    }
    set cx [expr {($bx + 0.5) * $clean_bin}]
    set cy [expr {($by + 0.5) * $clean_bin}]
    set distance [expr {abs($cx - $x) + abs($cy - $y)}]
    if {$distance < $best_distance} {
      set best $key
      set best_distance $distance
    }
  }
  if {$best eq {}} {
    error "no square of clean sites within $clean_reach um for the bank of [$gate getName]"
  }
  lassign $best bx by
  foreach dx {-1 0 1} {
    foreach dy {-1 0 1} {
      set neighbour "[expr {$bx + $dx}] [expr {$by + $dy}]"
      if {[dict exists $clean $neighbour]} {
        dict set clean $neighbour 0
      }
    }
  }
  set place [list [expr {($bx + 0.5) * $clean_bin}] [expr {($by + 0.5) * $clean_bin}]]
  foreach inst $bank {
    dict set target [$inst getName] $place
    dict set anchor_cells [$inst getName] $place
  }
  puts [format "revision: bank of %s goes to (%.1f, %.1f), %.1f um from its logic" [$gate getName] \
    [expr {[lindex $place 0] / $dbu}] [expr {[lindex $place 1] / $dbu}] [expr {$best_distance / $dbu}]]
}
for {set round 0} {$round < 40} {incr round} {
  foreach inst $eco_cells {
    if {[dict exists $anchor_cells [$inst getName]]} {
      continue
    }
    set sum_x 0.0
    set sum_y 0.0
    set count 0
    foreach other [dict get $neighbours [$inst getName]] {
      set other_name [$other getName]
      if {[dict exists $is_new $other_name]} {
        lassign [dict get $target $other_name] x y
      } else {
        lassign [center $other] x y
      }
      set sum_x [expr {$sum_x + $x}]
      set sum_y [expr {$sum_y + $y}]
      incr count
    }
    if {$count > 0} {
      dict set target [$inst getName] [list [expr {$sum_x / $count}] [expr {$sum_y / $count}]]
    }
  }
}

clamp_targets

foreach inst $eco_cells {
  lassign [dict get $target [$inst getName]] x y
  set master [$inst getMaster]
  $inst setLocation [expr {round($x - [$master getWidth] / 2.0)}] [expr {round($y - [$master getHeight] / 2.0)}]
  $inst setPlacementStatus PLACED
}

# ============================================================================
# Clock leaves and scan enable
# ============================================================================

# New flops and clock gates take the clock from the leaf net of the
# nearest start flop on clk whose clock comes straight from a leaf buffer
# of the tree, and scan enable from that flop's own scan enable net. Only
# flops on clk are candidates, also for the scan chains, since no chain
# crosses between clk and pclk.
# The clock port that a clock net comes from through buffers alone; none
# for a net behind a clock gate
proc clock_port {net} {
  while {1} {
    set bterms [$net getBTerms]
    if {[llength $bterms] > 0} {
      return [[lindex $bterms 0] getName]
    }
    set driver {}
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      }
    }
    if {$driver eq {}} {
      return {}
    }
    set input [$driver findITerm A]
    if {$input eq "NULL"} {
      return {}
    }
    set net [$input getNet]
  }
}

set leaf_flops {}
set port_of_net [dict create]
foreach inst [$block getInsts] {
  if {[dict exists $is_new [$inst getName]] || ![string match SDFH* [[$inst getMaster] getName]]} {
    continue
  }
  set clock_net [[$inst findITerm CLK] getNet]
  if {![dict exists $port_of_net [$clock_net getName]]} {
    dict set port_of_net [$clock_net getName] [clock_port $clock_net]
  }
  if {[dict get $port_of_net [$clock_net getName]] ne "clk"} {
    continue
  }
  set leaf 0
  foreach iterm [$clock_net getITerms] {
    if {[$iterm isOutputSignal] && [string match clkbuf_leaf_* [[$iterm getInst] getName]]} {
      set leaf 1
    }
  }
  lassign [center $inst] x y
  lappend leaf_flops [list $x $y $inst $leaf]
}

proc nearest_flop {inst need_leaf} {
  lassign [center $inst] x y
  set best {}
  set best_distance 1e18
  foreach entry $::leaf_flops {
    lassign $entry fx fy flop leaf
    if {$need_leaf && !$leaf} {
      continue
    }
    set distance [expr {abs($fx - $x) + abs($fy - $y)}]
    if {$distance < $best_distance} {
      set best $flop
      set best_distance $distance
    }
  }
  return $best
}

set scan_new {}
set enable_pins {}
foreach entry $eco_deferred {
  lassign $entry name pin kind
  set inst [$block findInst $name]
  switch $kind {
    clk {
      [$inst findITerm $pin] connect [[[nearest_flop $inst 1] findITerm CLK] getNet]
    }
    scan_en {
      lappend enable_pins [$inst findITerm $pin]
    }
    scan_chain {
      lappend scan_new $inst
    }
    default {
      error "unknown pin kind $kind of $name/$pin"
    }
  }
}

# Scan enable reaches every new pin through one buffer of the patch's own,
# which taps the scan enable net of the start flop nearest to the new pins'
# mean place. One start net then gains one pin, and repair buffers the new
# net. Taps on several start nets had each of them routed again.
if {[llength $enable_pins] > 0} {
  set sum_x 0.0
  set sum_y 0.0
  foreach iterm $enable_pins {
    lassign [center [$iterm getInst]] x y
    set sum_x [expr {$sum_x + $x}]
    set sum_y [expr {$sum_y + $y}]
  }
  set probe [lindex $enable_pins 0]
  set mean_x [expr {$sum_x / [llength $enable_pins]}]
  set mean_y [expr {$sum_y / [llength $enable_pins]}]
  set tapped {}
  set best_distance 1e18
  foreach entry $leaf_flops {
    lassign $entry fx fy flop
    set distance [expr {abs($fx - $mean_x) + abs($fy - $mean_y)}]
    if {$distance < $best_distance} {
      set tapped $flop
      set best_distance $distance
    }
  }
  set enable_buffer [odb::dbInst_create $block [$db findMaster BUFx4_ASAP7_75t_R] eco_buffer_scan_en]
  set enable_net [odb::dbNet_create $block eco_scan_en]
  [$enable_buffer findITerm A] connect [[$tapped findITerm SE] getNet]
  [$enable_buffer findITerm Y] connect $enable_net
  foreach iterm $enable_pins {
    $iterm connect $enable_net
  }
  lassign [center $tapped] x y
  set master [$enable_buffer getMaster]
  $enable_buffer setLocation [expr {round($x - [$master getWidth] / 2.0)}] [expr {round($y - [$master getHeight] / 2.0)}]
  $enable_buffer setPlacementStatus PLACED
  dict set is_new [$enable_buffer getName] 1
  lappend eco_cells $enable_buffer
  puts "revision: scan enable of [llength $enable_pins] new pins from [[[$tapped findITerm SE] getNet] getName]"
}

# ============================================================================
# Clock gates of the new banks
# ============================================================================

# As the tree builder made the start banks' branches, each new clock gate
# is an ICGx4DC on a leaf net, and drives its flops through a BUFx12f leaf
# buffer beside them. One buffer drives the whole bank, so that its flops
# see no skew between branches. The gated nets take the tree's routing
# rule.
set clock_rule [$block findNonDefaultRule CTS_NDR_0]
if {$clock_rule eq "NULL"} {
  error "no routing rule CTS_NDR_0 for the gated clock nets"
}
set gate_master   [$db findMaster ICGx4DC_ASAP7_75t_R]
set buffer_master [$db findMaster BUFx12f_ASAP7_75t_L]
foreach inst $eco_cells {
  if {![string match ICG* [[$inst getMaster] getName]]} {
    continue
  }
  $inst swapMaster $gate_master
  set gated [[$inst findITerm GCLK] getNet]
  set sinks {}
  foreach iterm [$gated getITerms] {
    if {[$iterm isInputSignal]} {
      lappend sinks $iterm
    }
  }
  set ranked [lsort -real -index 0 [lmap iterm $sinks { concat [center [$iterm getInst]] [list $iterm] }]]
  foreach part [list $ranked] side {0} {
    set name "eco_clkbuf_${side}_[$gated getName]"
    set buffer [odb::dbInst_create $block $buffer_master $name]
    set branch [odb::dbNet_create $block "eco_clknet_${side}_[$gated getName]"]
    $branch setSigType CLOCK
    $branch setNonDefaultRule $clock_rule
    [$buffer findITerm A] connect $gated
    [$buffer findITerm Y] connect $branch
    set sum_x 0.0
    set sum_y 0.0
    foreach entry $part {
      lassign $entry x y iterm
      $iterm connect $branch
      set sum_x [expr {$sum_x + $x}]
      set sum_y [expr {$sum_y + $y}]
    }
    set x [expr {$sum_x / [llength $part]}]
    set y [expr {$sum_y / [llength $part]}]
    $buffer setLocation [expr {round($x - [$buffer_master getWidth] / 2.0)}] [expr {round($y - [$buffer_master getHeight] / 2.0)}]
    $buffer setPlacementStatus PLACED
    dict set is_new $name 1
    lappend eco_cells $buffer
  }
  $gated setSigType CLOCK
  $gated setNonDefaultRule $clock_rule
  puts "revision: clock gate [$inst getName] drives [llength $sinks] flops through a leaf buffer"
}
global_connect

# ============================================================================
# Scan
# ============================================================================

# The top's chains traced back from their scan outputs through buffers
# and inverters: chain number of each flop, and each chain's length
proc trace_chains {} {
  set ::chain_of [dict create]
  set lengths [dict create]
  foreach bterm [$::block getBTerms] {
    if {![regexp {^scan_out\[(\d+)\]$} [$bterm getName] -> chain]} {
      continue
    }
    set net [$bterm getNet]
    set length 0
    while {1} {
      set driver {}
      foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
          set driver $iterm
        }
      }
      if {$driver eq {}} {
        break
      }
      set inst [$driver getInst]
      set master [[$inst getMaster] getName]
      if {[string match SDFH* $master]} {
        incr length
        dict set ::chain_of [$inst getName] $chain
        set net [[$inst findITerm SI] getNet]
      } elseif {[regexp {^(BUF|HB|INV)} $master]} {
        set net [[$inst findITerm A] getNet]
      } else {
        break
      }
    }
    if {$length == 0} {
      continue
    }
    if {"scan_in\[$chain\]" ni [lmap b [$net getBTerms] { $b getName }]} {
      error "chain $chain of $length flops does not start at scan_in\[$chain\] (at [$net getName])"
    }
    dict set lengths $chain $length
  }
  return $lengths
}

# New flops join the chain of the nearest start flop as groups of flops
# that lie within 15 um of each other, each group just ahead of that flop,
# in the nearest chain that stays within 2,000 flops. No group goes ahead
# of a synchronizer's stage, whose input must come from one place alone,
# nor ahead of a chain's first flop.
set chain_lengths [trace_chains]

# The first flop of each chain takes scan_in through buffers alone. A group
# ahead of it would make the new flops, whose clock comes later through
# their gate, registers of a port.
set chain_heads [dict create]
foreach {name chain} $chain_of {
  set net [[[$block findInst $name] findITerm SI] getNet]
  while {[llength [$net getBTerms]] == 0} {
    set driver {}
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      }
    }
    if {$driver eq {} || ![regexp {^(BUF|HB)} [[$driver getMaster] getName]]} {
      break
    }
    set net [[$driver findITerm A] getNet]
  }
  if {[llength [$net getBTerms]] > 0} {
    dict set chain_heads $name 1
  }
}
puts "revision: top chain lengths before $chain_lengths"
set chain_limit 2000
set group_reach [expr {15 * $dbu}]
set groups {}
foreach inst $scan_new {
  lassign [center $inst] x y
  set joined 0
  for {set i 0} {$i < [llength $groups]} {incr i} {
    foreach member [lindex $groups $i] {
      lassign [center $member] mx my
      if {abs($mx - $x) + abs($my - $y) <= $group_reach} {
        lset groups $i [concat [lindex $groups $i] [list $inst]]
        set joined 1
        break
      }
    }
    if {$joined} {
      break
    }
  }
  if {!$joined} {
    lappend groups [list $inst]
  }
}

set stitched_before {}
foreach group $groups {
  # Order: a walk from the member nearest to the start flop, always to the
  # nearest member left; the last one feeds the start flop.
  set sum_x 0.0
  set sum_y 0.0
  foreach member $group {
    lassign [center $member] x y
    set sum_x [expr {$sum_x + $x}]
    set sum_y [expr {$sum_y + $y}]
  }
  set probe [lindex $group 0]
  lassign [center $probe] x y
  set next_flop {}
  set best_distance 1e18
  foreach entry $leaf_flops {
    lassign $entry fx fy flop
    set name [$flop getName]
    if {![dict exists $chain_of $name] || [string match *sync.stage* $name] || [dict exists $chain_heads $name]} {
      continue
    }
    if {[dict get $chain_lengths [dict get $chain_of $name]] + [llength $group] > $chain_limit} {
      continue
    }
    set distance [expr {abs($fx - $x) + abs($fy - $y)}]
    if {$distance < $best_distance} {
      set next_flop $flop
      set best_distance $distance
    }
  }
  if {$next_flop eq {}} {
    error "no chain has room for [llength $group] more flops"
  }
  set chain [dict get $chain_of [$next_flop getName]]
  dict incr chain_lengths $chain [llength $group]
  lassign [center $next_flop] nx ny
  set left $group
  set order {}
  set px $nx
  set py $ny
  while {[llength $left] > 0} {
    set best 0
    set best_distance 1e18
    for {set i 0} {$i < [llength $left]} {incr i} {
      lassign [center [lindex $left $i]] x y
      set distance [expr {abs($x - $px) + abs($y - $py)}]
      if {$distance < $best_distance} {
        set best $i
        set best_distance $distance
      }
    }
    set member [lindex $left $best]
    set left [lreplace $left $best $best]
    set order [linsert $order 0 $member]
    lassign [center $member] px py
  }
  # The group is entered through a hold buffer of its own beside the start
  # flop, so that the start net keeps its length, and repair can work on
  # the new net behind it.
  set scan_in [$next_flop findITerm SI]
  set entry [odb::dbInst_create $block [$db findMaster HB1xp67_ASAP7_75t_R] eco_scan_entry_[llength $stitched_before]]
  set entry_net [odb::dbNet_create $block eco_scan_entry_net_[llength $stitched_before]]
  [$entry findITerm A] connect [$scan_in getNet]
  [$entry findITerm Y] connect $entry_net
  set master [$entry getMaster]
  lassign [center $next_flop] x y
  $entry setLocation [expr {round($x - [$master getWidth] / 2.0)}] [expr {round($y - [$master getHeight] / 2.0)}]
  $entry setPlacementStatus PLACED
  dict set is_new [$entry getName] 1
  lappend eco_cells $entry
  set previous $entry_net
  foreach member $order {
    [$member findITerm SI] connect $previous
    set previous [[$member findITerm QN] getNet]
  }
  $scan_in disconnect
  $scan_in connect $previous
  lappend stitched_before [list $chain [$next_flop getName] [llength $order]]
}
global_connect
puts "revision: [llength $scan_new] new flops stitched in [llength $groups] groups: $stitched_before"

set traced [trace_chains]
if {$traced ne $chain_lengths} {
  error "chains after stitching ($traced) differ from the plan ($chain_lengths)"
}
dict for {chain length} $traced {
  if {$length > $chain_limit} {
    error "chain $chain holds $length flops, over $chain_limit"
  }
}
puts "revision: top chain lengths after $traced"

# ============================================================================
# Repair of the new cells
# ============================================================================

# Synthesis sized the patch for its own estimate. Repair may size and
# buffer the new cells and nets alone: every start cell and net is held.
# Its own legalization moves start cells aside to make room, so they are
# put back in their places after it, and the new cells are legalized
# below around them.
foreach inst [$block getInsts] {
  if {![dict exists $is_new [$inst getName]] && ![string match FILLER* [[$inst getMaster] getName]]} {
    $inst setDoNotTouch 1
  }
}

# The patch's buffers on start nets keep their size: a larger one would
# load the start net.
foreach inst $eco_cells {
  if {[string match eco_buffer_* [$inst getName]]} {
    $inst setDoNotTouch 1
  }
}
foreach net [$block getNets] {
  if {[dict exists $start_pins [$net getName]]} {
    $net setDoNotTouch 1
  }
}
source flow/common/cells.tcl
set_dont_use [concat $no_scan_cells $clock_cells {HB4xp67_ASAP7_75t_*}]
set_routing_layers -signal M2-M7 -clock M4-M7

# Hold buffers are kept out of setup repair, which took them as slow
# repeaters.
# Setup is repaired to a margin, since the new nets, routed around held
# wires, come out longer than placement estimates them; hold to the
# flow's 8 ps.
proc repair_new {margin} {
  estimate_parasitics -placement
  set_case_analysis 0 [get_ports scan_en]
  set_dont_use {HB*_ASAP7_75t_*}
  repair_design
  repair_timing -setup -setup_margin $margin
  unset_dont_use {HB*_ASAP7_75t_*}
  set_dont_use {HB4xp67_ASAP7_75t_*}
  unset_case_analysis [get_ports scan_en]
  set_false_path -hold -to [get_pins -of_objects [get_cells -filter "ref_name =~ SDFH*" *] -filter "name == SE"]
  repair_timing -hold -hold_margin 8
  read_sdc $::env(SDC)
  set_propagated_clock [all_clocks]
}

# Cells and nets that repair added join the patch under its prefix.
proc adopt_new {} {
  set ::eco_cells {}
  foreach inst [$::block getInsts] {
    set name [$inst getName]
    if {[dict exists $::start_places $name] || [string match FILLER* [[$inst getMaster] getName]]} {
      continue
    }
    if {![dict exists $::is_new $name] && ![string match eco_* $name]} {
      $inst rename eco_$name
    }
    dict set ::is_new [$inst getName] 1
    lappend ::eco_cells $inst
  }
  foreach net [$::block getNets] {
    set name [$net getName]
    if {![$net isSpecial] && ![dict exists $::start_pins $name] && ![string match eco_* $name]} {
      $net rename eco_$name
    }
  }
}


report_new_slack "patch at its targets"
repair_new 150
adopt_new
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[dict exists $start_places $name]} {
    lassign [dict get $start_places $name] x y orient
    $inst setOrient $orient
    $inst setLocation $x $y
  }
}
check_unmoved "in repair"
report_new_slack "after repair"

# Fill is removed in a window around each new cell, binned by 10 um.
set window_x [expr {round(25.0 * $dbu)}]
set window_y [expr {round(10.0 * $dbu)}]
set bin      [expr {10 * $dbu}]
# Removes the fill in the windows around the new cells, where it lies
# under no held M1 wire, and under no held M2 wire unless gates is set
proc clear_fill {gates} {
  set windows [dict create]
  foreach inst $::eco_cells {
    lassign [center $inst] x y
    set box [list [expr {$x - $::window_x}] [expr {$y - $::window_y}] [expr {$x + $::window_x}] [expr {$y + $::window_y}]]
    for {set bx [expr {int([lindex $box 0] / $::bin)}]} {$bx <= int([lindex $box 2] / $::bin)} {incr bx} {
      for {set by [expr {int([lindex $box 1] / $::bin)}]} {$by <= int([lindex $box 3] / $::bin)} {incr by} {
        dict lappend windows "$bx $by" $box
      }
    }
  }
  set removed 0
  foreach inst [$::block getInsts] {
    if {![string match FILLER* [[$inst getMaster] getName]]} {
      continue
    }
    set box [$inst getBBox]
    set key "[expr {[$box xMin] / $::bin}] [expr {[$box yMin] / $::bin}]"
    if {![dict exists $windows $key]} {
      continue
    }
    if {[under_wire $box M1] || (!$gates && [under_wire $box M2])} {
      continue
    }
    foreach window [dict get $windows $key] {
      lassign $window x0 y0 x1 y1
      if {[$box xMax] > $x0 && [$box xMin] < $x1 && [$box yMax] > $y0 && [$box yMin] < $y1} {
        lappend ::fill_removed [$inst getName]
        odb::dbInst_destroy $inst
        incr removed
        break
      }
    }
  }
  return $removed
}

# Legalizes the new cells that are not locked, every start cell locked
proc legalize {} {
  foreach inst [$::block getInsts] {
    if {![dict exists $::is_new [$inst getName]]} {
      $inst setPlacementStatus LOCKED
    }
  }
  detailed_placement
  foreach inst [$::block getInsts] {
    set name [$inst getName]
    if {[dict exists $::start_places $name]} {
      $inst setPlacementStatus [lindex [dict get $::start_places $name] 3]
    }
  }
}

proc sequential {inst} {
  regexp {^(SDF|ICG|DFF)} [[$inst getMaster] getName]
}

set gates_under_m2 [expr {[info exists ::env(GATES_UNDER_M2)] ? $::env(GATES_UNDER_M2) : 0}]
set fill_removed {}
foreach pass {first second third} {
  # Wanted places of the gates, before the flops make them give way
  set wanted [dict create]
  foreach inst $eco_cells {
    dict set wanted [$inst getName] [$inst getLocation]
  }

  set removed [clear_fill 0]
  legalize
  set more 0
  if {$gates_under_m2} {
    set more [clear_fill 1]
    foreach inst $eco_cells {
      if {[sequential $inst]} {
        $inst setPlacementStatus LOCKED
      } else {
        $inst setLocation {*}[dict get $wanted [$inst getName]]
      }
    }
    legalize
    foreach inst $eco_cells {
      $inst setPlacementStatus PLACED
    }
  }
  puts "revision: $pass pass, $removed fill cells removed for all new cells and $more more for gates"

  check_unmoved "in legalization"
  set distance 0.0
  foreach inst $eco_cells {
    if {![dict exists $target [$inst getName]]} {
      continue
    }
    lassign [dict get $target [$inst getName]] x y
    lassign [center $inst] cx cy
    set distance [expr {max($distance, abs($cx - $x) + abs($cy - $y))}]
  }
  puts [format "revision: %d cells placed, at most %.1f um from their targets" [llength $eco_cells] [expr {$distance / $dbu}]]
  set far {}
  foreach inst $eco_cells {
    if {[dict exists $target [$inst getName]]} {
      lassign [dict get $target [$inst getName]] x y
      lassign [center $inst] cx cy
      lappend far [list [expr {(abs($cx - $x) + abs($cy - $y)) / $dbu}] [$inst getName] [expr {$x / $dbu}] [expr {$y / $dbu}] [expr {$cx / $dbu}] [expr {$cy / $dbu}]]
    }
  }
  puts "revision: farthest [lrange [lsort -real -decreasing -index 0 $far] 0 4]"

  report_new_slack "legalized, $pass pass"
  set_case_analysis 0 [get_ports scan_en]
  report_checks -path_delay max -group_path_count 5 -fields {slew cap fanout} > $results/revision_edit.paths_$pass.txt
  unset_case_analysis [get_ports scan_en]

  # Two more repairs on the legal places, with every start cell locked;
  # their cells then go through the same legalization.
  if {$pass ne "third"} {
    foreach inst [$block getInsts] {
      if {![dict exists $is_new [$inst getName]]} {
        $inst setPlacementStatus LOCKED
      }
    }
    repair_new 150
    adopt_new
    foreach inst [$block getInsts] {
      set name [$inst getName]
      if {[dict exists $start_places $name]} {
        $inst setPlacementStatus [lindex [dict get $start_places $name] 3]
      }
    }
    check_unmoved "in the repair after the $pass legalization"
  }
}
set_case_analysis 0 [get_ports scan_en]
report_checks -path_delay max -group_path_count 5 -fields {slew cap fanout} > $results/revision_edit.paths_max.txt
unset_case_analysis [get_ports scan_en]
foreach inst [$block getInsts] {
  $inst setDoNotTouch 0
}
foreach net [$block getNets] {
  $net setDoNotTouch 0
}

# ============================================================================
# Fill
# ============================================================================

filler_placement -prefix eco_FILLER_ {FILLER_ASAP7_75t_* FILLERxp5_ASAP7_75t_*}

# ============================================================================
# Nets to route
# ============================================================================

# Nets left with no pin go; then the new nets, and every start net whose
# pins changed
set removed_nets {}
foreach net [$block getNets] {
  if {![$net isSpecial] && [llength [$net getITerms]] == 0 && [llength [$net getBTerms]] == 0} {
    lappend removed_nets [$net getName]
    odb::dbNet_destroy $net
  }
}
set route_nets {}
set changed_nets {}
foreach net [$block getNets] {
  if {[$net isSpecial]} {
    continue
  }
  set name [$net getName]
  set pins [lsort [lmap iterm [$net getITerms] {
    string cat [[$iterm getInst] getName] / [[$iterm getMTerm] getName]
  }]]
  if {![dict exists $start_pins $name]} {
    lappend route_nets $name
  } elseif {[dict get $start_pins $name] ne $pins} {
    lappend route_nets $name
    lappend changed_nets $name
  }
}
set file [open $results/revision_route_nets.txt w]
puts $file [join [lsort $route_nets] "\n"]
close $file
set file [open $results/revision_changed_nets.txt w]
puts $file [join [lsort $changed_nets] "\n"]
close $file
set file [open $results/revision_removed_nets.txt w]
puts $file [join [lsort $removed_nets] "\n"]
close $file
set file [open $results/revision_fill_removed.txt w]
puts $file [join [lsort $fill_removed] "\n"]
close $file
puts "revision: [llength $route_nets] nets to route, [llength $changed_nets] of them start nets whose pins changed; [llength $removed_nets] nets removed"

write_db $results/revision_edit.odb
write_def $results/revision_edit.def
