# ============================================================================
# final.tcl  Tile extraction, last repair, fill and final timing
# ============================================================================

set platform $::env(FLOW_HOME)/platforms/asap7
set results  $::env(RESULTS)
set rules    $platform/rcx_patterns.rules

source flow/common/corners.tcl
read_db $::env(INPUT)
set ::clock_tree_built 1
read_sdc $::env(SDC)
set_propagated_clock [all_clocks]
source $platform/setRC.tcl
set_thread_count $::env(THREADS)

source flow/common/cells.tcl
set_dont_use [concat $no_scan_cells $clock_cells]
set_routing_layers -signal M2-M6 -clock M4-M6
source flow/common/report_slack.tcl
source flow/common/drc_places.tcl

# ASAP7 has one set of extraction rules, so one SPEF serves both corners.
proc extract_corners {spef} {
  extract_parasitics -ext_model_file $::rules
  write_spef $spef
  foreach corner $::corners {
    read_spef -corner $corner $spef
  }
}

# Worst setup and hold slack over the loaded corners, in ps
proc worst_slack {} {
  set worst {}
  foreach scene [sta::scenes] {
    foreach side {max min} {
      lappend worst [expr {1e12 * [sta::worst_slack_scene $scene $side]}]
    }
  }
  tcl::mathfunc::min {*}$worst
}

# ============================================================================
# Timing of the routed tile
# ============================================================================

# Shift paths are timed and repaired together with the functional ones.
unset_case_analysis [get_ports scan_en]
extract_corners $results/route.spef
report_corner_slack route

# ============================================================================
# Last repair
# ============================================================================

# Runs where the extracted wires leave under 6 ps, since the input ports'
# hold paths lose about 5 ps from global to detailed routes, or where the
# sign-off DRC deck found faults that the router's check does not see
# (drc_places.txt). Cells that repair adds, sizes or moves lose their
# wires, and the router mends those nets alone, with the nets at the listed
# places. It routes them from M2 up and reaches pins on M1 only where it
# must, as the listed faults were V0 and M1 shapes at cell pins.
set listed [nets_at_places flow/tile/drc_places.txt]
if {[worst_slack] < 6 || [llength $listed] > 0} {
  set before {}
  foreach inst [[ord::get_db_block] getInsts] {
    dict set before [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation]]
  }

  global_route -start_incremental
  if {[worst_slack] < 6} {
    repair_timing -setup -setup_margin 2
    repair_timing -hold -hold_margin 7
    detailed_placement
    check_placement
  }

  set touched {}
  foreach inst [[ord::get_db_block] getInsts] {
    set now [list [[$inst getMaster] getName] [$inst getLocation]]
    set name [$inst getName]
    if {[dict exists $before $name] && [dict get $before $name] eq $now} {
      continue
    }
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL" && ![$net isSpecial]} {
        dict set touched [$net getName] $net
      }
    }
  }
  foreach name $listed {
    dict set touched $name [[ord::get_db_block] findNet $name]
  }
  foreach net [dict values $touched] {
    if {[$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
    }
  }
  puts "last repair: [dict size $touched] nets rerouted, [llength $listed] of them at listed places"
  global_route -end_incremental
  detailed_route -output_drc $results/final.drc.rpt -bottom_routing_layer M2 -top_routing_layer M6
  extract_corners $results/repair.spef
  report_corner_slack repair
}

# ============================================================================
# Fill
# ============================================================================

# Plain fillers of each threshold flavor close every gap in the rows, since
# the placer fills beside a cell with its own flavor. Decap cells are left
# out, as their M1 can break spacing to wires drawn before them.
filler_placement {FILLER_ASAP7_75t_* FILLERxp5_ASAP7_75t_*}
global_connect
check_placement
source tools/hooks/wiring.tcl

# ============================================================================
# Results
# ============================================================================

write_db  $results/final.odb
write_def $results/final.def
write_verilog -remove_cells {TAPCELL* FILLER*} $results/final.v

extract_corners $results/final.spef
report_corner_slack final
report_clock_skew
report_design_area
report_wire_length -summary -detailed_route
