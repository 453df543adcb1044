# ============================================================================
# place.tcl  Cluster placement, scan chains, repair and placed timing
# ============================================================================

set platform $::env(FLOW_HOME)/platforms/asap7
set results  $::env(RESULTS)

source flow/common/libraries.tcl
read_liberty $::env(TILE_LIB)
read_db $::env(INPUT)
read_sdc $::env(SDC)
source $platform/setRC.tcl
set_thread_count $::env(THREADS)

source flow/common/cells.tcl
set_dont_use $no_scan_cells

# Repair at placement may not drive long wires with the slow hold buffers,
# which it took for the lightest drivers. On one grid, barring them took the
# worst functional slack from -113 ps to -44 ps. Hold repair after the tree
# has them again.
set_dont_use {HB*_ASAP7_75t_*}

# scan_en stays free through layout. Its net then gets a buffer tree, and the
# shift paths are timed and repaired together with the functional ones.
unset_case_analysis [get_ports scan_en]

# ============================================================================
# Spare cells
# ============================================================================

# Ten groups across each band, in two rows at a quarter and three quarters
# of its height. Where a point falls on a memory, the group moves to the
# nearest free rows. With columns 53 um apart, every place in a band lies
# within about 30 um of a group.
source flow/common/spares.tcl
set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]
set core  [$block getCoreArea]
set tile_bottom [$core yMax]
set tile_top    [$core yMin]
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq "gemm_tile"} {
    set tile_bottom [expr {min($tile_bottom, [[$inst getBBox] yMin])}]
    set tile_top    [expr {max($tile_top, [[$inst getBBox] yMax])}]
  }
}
set spare_points {}
foreach {low high} [list [$core yMin] $tile_bottom $tile_top [$core yMax]] {
  foreach share {0.25 0.75} {
    for {set column 0} {$column < 10} {incr column} {
      lappend spare_points [list \
        [expr {([$core xMin] + ($column + 0.5) * [$core dx] / 10.0) / $dbu}] \
        [expr {($low + $share * ($high - $low)) / double($dbu)}]]
    }
  }
}
set clock_net  [[$block findBTerm clk] getNet]
set enable_net [[$block findBTerm scan_en] getNet]
puts "spare cells: [spare_groups spare_ $spare_points $clock_net $enable_net]"

# ============================================================================
# Global placement
# ============================================================================

set density 0.62
global_placement -density $density

global_placement -incremental -timing_driven -density $density

# The control regions of the floorplan only steer the global placement. Kept
# through repair and legalization, they pulled each repair buffer into its
# driver's group, so that legalization dragged it into the region (one moved
# 328 um), and pushed gates that were not members out of them (one moved
# 40 um); the repair's estimate of +39 ps became -137 ps once legalized.
set block [ord::get_db_block]
foreach group [$block getGroups] {
  foreach inst [$group getInsts] {
    $group removeInst $inst
  }
  odb::dbGroup_destroy $group
}
foreach region [$block getRegions] {
  odb::dbRegion_destroy $region
}

# ============================================================================
# Scan chains
# ============================================================================

source flow/common/scan.tcl

# The chains are stitched after the timing-driven placement, so that its
# buffer trees on the flops' outputs don't bury the SI pins and the repair
# below buffers each long hop of a chain on a branch of its own.

# A flop's domain is the port that its clock pin leads back to, through
# buffers and clock gates.
proc clock_port {net} {
  while {[llength [$net getBTerms]] == 0} {
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      }
    }
    if {$driver eq ""} {
      return ""
    }
    set input [$driver findITerm CLK]
    if {$input eq "NULL"} {
      set input [$driver findITerm A]
    }
    set net [$input getNet]
  }
  [lindex [$net getBTerms] 0] getName
}

set core_flops {}
set apb_flops {}
foreach flop [scan_flops] {
  switch [clock_port [[$flop findITerm CLK] getNet]] {
    clk     { lappend core_flops $flop }
    pclk    { lappend apb_flops $flop }
    default { error "scan flop [$flop getName] has no clock port" }
  }
}

# A chain must not end on the first stage of a synchronizer, whose output
# would then reach a port.
proc scan_chain_end {chain} {
  set last [lindex $chain end]
  if {[string match {*sync*stage*0*} [$last getName]]} {
    set chain [lreplace $chain end-1 end $last [lindex $chain end-1]]
  }
  return $chain
}

# The core flops lie in the two bands. Chains 32 to 38 are shared between
# the bands by their flop counts and never cross the tile row, and each band
# is cut into strips from west to east. Chain 39 takes the APB flops.
set block [ord::get_db_block]
set tile_middle 0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq "gemm_tile"} {
    set box [$inst getBBox]
    set tile_middle [expr {([$box yMin] + [$box yMax]) / 2}]
  }
}
set south_flops {}
set north_flops {}
foreach flop $core_flops {
  if {[lindex [scan_center $flop] 1] < $tile_middle} {
    lappend south_flops $flop
  } else {
    lappend north_flops $flop
  }
}
set north_chains [expr {max(1, round(7.0 * [llength $north_flops] / [llength $core_flops]))}]
set south_chains [expr {7 - $north_chains}]

# Each chain's ports move to the band's own edge, beside the chain's ends,
# on the nearest M5 track that no other pin of that edge holds.
proc scan_ports_beside {port first last edge} {
  set block [ord::get_db_block]
  set die [$block getDieArea]
  set dbu [$block getDbUnitsPerMicron]
  set edge_y [expr {$edge eq "south" ? [$die yMin] : [$die yMax]}]
  set y [expr {$edge_y / double($dbu)}]
  set pitch 0.048
  set taken {}
  foreach bterm [$block getBTerms] {
    foreach pin [$bterm getBPins] {
      foreach box [$pin getBoxes] {
        if {[$box yMin] == $edge_y || [$box yMax] == $edge_y} {
          dict set taken [expr {round(([$box xMin] + [$box xMax]) / 2.0 / $dbu / $pitch)}] 1
        }
      }
    }
  }
  foreach {name flop} [list "scan_in\[$port\]" $first "scan_out\[$port\]" $last] {
    set track [expr {round([lindex [scan_center $flop] 0] / double($dbu) / $pitch)}]
    for {set step 0} {1} {incr step} {
      set free ""
      foreach candidate [list [expr {$track + $step}] [expr {$track - $step}]] {
        if {![dict exists $taken [expr {$candidate - 1}]] && ![dict exists $taken $candidate] \
            && ![dict exists $taken [expr {$candidate + 1}]]} {
          set free $candidate
          break
        }
      }
      if {$free ne ""} {
        break
      }
    }
    dict set taken $free 1
    place_pin -pin_name $name -layer M5 -location [list [expr {$free * $pitch + 0.012}] $y] -force_to_die_boundary
  }
}

set port 32
foreach {flops count edge} [list $south_flops $south_chains south $north_flops $north_chains north] {
  foreach strip [scan_split $flops $count] {
    set chain [scan_chain_end [scan_order $strip 2.16]]
    scan_stitch $chain "scan_in\[$port\]" "scan_out\[$port\]"
    scan_ports_beside $port [lindex $chain 0] [lindex $chain end] $edge
    puts "scan chain $port: [llength $chain] flops in the $edge band"
    incr port
  }
}
set chain [scan_chain_end [scan_order $apb_flops 2.16]]
scan_stitch $chain "scan_in\[39\]" "scan_out\[39\]"
puts "scan chain 39: [llength $chain] flops"

# ============================================================================
# Port buffers, electrical and timing repair
# ============================================================================

estimate_parasitics -placement
buffer_ports
repair_design

# Timing repair works on the functional paths with scan_en held at 0. With
# scan_en free it took the scan_en to SE paths, timed at 680 ps but used only
# in shift at 10 ns, as its worst ends (-249 ps) and stopped there, leaving
# the functional ends unrepaired. The electrical repair above keeps scan_en
# free, so that its net still gets its buffer tree.
set_case_analysis 0 [get_ports scan_en]
repair_timing -setup

# ============================================================================
# Detailed placement
# ============================================================================

detailed_placement
improve_placement
check_placement

# ============================================================================
# Timing at placement
# ============================================================================

set_case_analysis 0 [get_ports scan_en]
estimate_parasitics -placement

report_design_area
report_worst_slack -max
report_tns
report_checks -path_delay max -group_path_count 30 -format end > $results/place.endpoints.txt
report_checks -path_delay max -group_path_count 5 -fields {fanout cap slew} > $results/place.paths.txt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $results/place.electrical.txt

# ============================================================================
# Results
# ============================================================================

write_db  $results/place.odb
write_verilog $results/place.v
write_def $results/place.def
