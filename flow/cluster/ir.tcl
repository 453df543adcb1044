# ============================================================================
# ir.tcl  Trial static drop of the cluster grid
# ============================================================================

source flow/common/libraries.tcl
read_db $::env(INPUT)
set_thread_count $::env(THREADS)

source flow/cluster/bumps.tcl

set block [ord::get_db_block]
set out   $::env(OUT)
file mkdir $out

# Sheet resistances are the kit's. It gives M8 and M9 none, so they take
# M7's 0.4 ohm a square, as the sign-off drop analysis and the check at each
# tile placement take them. They are set on the layers themselves, because
# set_layer_rc counts per micron of a minimum-width wire.
set tech    [ord::get_db_tech]
set m7_ohms [[$tech findLayer M7] getResistance]
foreach name {M8 M9} {
  set layer [$tech findLayer $name]
  if {[$layer getResistance] == 0.0} {
    $layer setResistance $m7_ohms
  }
}
puts [format "IR: M7, M8 and M9 at %.3f %.3f %.3f ohm a square" \
  {*}[lmap name {M7 M8 M9} {[$tech findLayer $name] getResistance}]]

# The grid stage has no cell positions yet, so its cells get a quick
# placement here, which is not saved.
set unplaced 0
foreach inst [$block getInsts] {
  if {![$inst isPlaced]} { incr unplaced }
}
if {$unplaced > 0} {
  global_placement -density 0.6
  detailed_placement
}

# ============================================================================
# Peak-workload power
# ============================================================================

# Tiles and memories take the specification's peak figures. The top's own
# logic is taken at 70 mW, which a vectorless report at placement gave with
# half of the inputs toggling (67 mW at the slow corner, before the clock
# tree), and shares it by cell area, taps left out.
set supply 0.70
set tile_mw 25.0
set logic_mw 70.0
set macro_mw [dict create gemm_tile $tile_mw fakeregfile_128x64 3.0 fakeram7_64x256 5.0]

set logic_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] || [$master getType] eq "CORE_WELLTAP"} { continue }
  set logic_area [expr {$logic_area + [$master getWidth] * double([$master getHeight])}]
}
set total_mw 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[dict exists $macro_mw [$master getName]]} {
    set mw [dict get $macro_mw [$master getName]]
  } elseif {[$master getType] eq "CORE_WELLTAP"} {
    set mw 0.0
  } else {
    set mw [expr {$logic_mw * [$master getWidth] * double([$master getHeight]) / $logic_area}]
  }
  set_pdnsim_inst_power -inst [$inst getName] -power [expr {$mw * 1e-3}]
  set total_mw [expr {$total_mw + $mw}]
}
puts [format "IR: %.1f mW in all, %.1f mW of it in the top's own logic" $total_mw $logic_mw]

set_pdnsim_net_voltage -net VDD -voltage $supply
set_pdnsim_net_voltage -net VSS -voltage 0.0

# ============================================================================
# Drop at each bump offset
# ============================================================================

proc worst_by_tile {csv net supply} {
  set worst [dict create]
  set in [open $csv r]
  gets $in
  while {[gets $in line] >= 0} {
    set fields [split $line ,]
    set inst [lindex [split [lindex $fields 0] /] 0]
    set volts [lindex $fields end]
    set drop [expr {$net eq "VDD" ? $supply - $volts : $volts}]
    if {![dict exists $worst $inst] || $drop > [dict get $worst $inst]} {
      dict set worst $inst $drop
    }
  }
  close $in
  return $worst
}

set tiles {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq "gemm_tile"} { lappend tiles [$inst getName] }
}
set tiles [lsort -dictionary $tiles]

set summary [open $out/summary.txt w]
puts $summary [format "%-8s %-8s %-4s %8s %8s  %s" origin_x origin_y net cells_% worst_% "tiles 0 to 7 (%)"]
# The bump array repeats every 50 um, and a shift of one pitch swaps the
# nets, so origins within one pitch in each direction cover every offset.
set origins {}
foreach origin_x {0.0 12.5 25.0 37.5} {
  foreach origin_y {0.0 12.5 25.0 37.5} {
    lappend origins [list $origin_x $origin_y]
  }
}
foreach origin $origins {
  lassign $origin origin_x origin_y
  set feeds [bump_feeds $origin_x $origin_y]
  set tag [format "%04.1f_%04.1f" $origin_x $origin_y]
  foreach net {VDD VSS} {
    set volts [expr {$net eq "VDD" ? $supply : 0.0}]
    write_vsrc $feeds $net $volts $out/$tag.$net.vsrc
    analyze_power_grid -net $net -vsrc $out/$tag.$net.vsrc -voltage_file $out/$tag.$net.csv
    set worst [worst_by_tile $out/$tag.$net.csv $net $supply]
    set tile_drops {}
    set all 0.0
    set cells 0.0
    dict for {inst drop} $worst {
      set all [expr {max($all, $drop)}]
      if {[lsearch -exact $tiles $inst] < 0} { set cells [expr {max($cells, $drop)}] }
    }
    foreach tile $tiles {
      lappend tile_drops [format %.2f [expr {100.0 * [dict get $worst $tile] / $supply}]]
    }
    puts $summary [format "%-8.1f %-8.1f %-4s %8.2f %8.2f  %s" $origin_x $origin_y $net \
      [expr {100.0 * $cells / $supply}] [expr {100.0 * $all / $supply}] [join $tile_drops " "]]
    flush $summary
  }
}
close $summary
puts [exec cat $out/summary.txt]
