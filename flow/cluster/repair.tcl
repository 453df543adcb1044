# ============================================================================
# repair.tcl  Cluster last repair and fill, the routed database that the
#             top-metal grid stage (final.tcl) starts from
# ============================================================================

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

source flow/common/cells.tcl
set_dont_use [concat $no_scan_cells $clock_cells]

# The hold buffer HB4xp67 is barred from hold repair (see route.tcl).
set_dont_use {HB4xp67_ASAP7_75t_*}

# The other hold buffers serve hold repair alone. Taken by setup and slew
# repair as plain buffers they cost 30 to 50 ps each at SS, and one on an
# output path of the result port was the flat check's worst path.
set hold_buffers {HB1xp67_ASAP7_75t_* HB2xp67_ASAP7_75t_* HB3xp67_ASAP7_75t_*}
set_dont_use $hold_buffers
set_routing_layers -signal M2-M7 -clock M4-M7
source flow/common/report_slack.tcl
source flow/common/drc_places.tcl

# ASAP7 has one set of extraction rules, so one SPEF serves both corners.
# The port budgets count from the register nearest the mean clock arrival,
# which the constraints pick as they are read. Read before extraction, they
# picked another register than sign-off does on the extracted layout, and
# a fill input that the last repair left at +4.2 ps of hold missed by 8.7
# ps at sign-off. They are therefore read again on the extracted wires.
proc extract_corners {spef} {
  extract_parasitics -ext_model_file $::rules
  write_spef $spef
  foreach corner $::corners {
    read_spef -corner $corner $spef
  }
  read_sdc $::env(SDC)
  set_propagated_clock [all_clocks]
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

# Signal nets named in a violation report
proc violation_nets {report} {
  set names {}
  set file [open $report]
  foreach line [split [read $file] "\n"] {
    if {[regexp {srcs:(.*)} $line -> sources]} {
      foreach source $sources {
        if {[string match net:* $source] && [string range $source 4 end] ni {VDD VSS}} {
          dict set names [string range $source 4 end] 1
        }
      }
    }
  }
  close $file
  dict keys $names
}

# Worst hold slack over the loaded corners, in ps
proc worst_hold_slack {} {
  set worst {}
  foreach scene [sta::scenes] {
    lappend worst [expr {1e12 * [sta::worst_slack_scene $scene min]}]
  }
  tcl::mathfunc::min {*}$worst
}

# Hold buffers on input port paths that miss a setup margin, where the
# path's hold has room for it: of each such path, one hold buffer is
# removed, the slowest whose own delay at FF (with 9 ps to spare) the hold
# slack covers. Where none can go, a port's input buffer or a repair buffer
# that hold repair sized to a hold cell is sized back to BUFx2, if the hold
# slack covers the difference at FF with the same 9 ps to spare (an HB2
# input buffer and two HB3 held scan_in[32] at +5.6 ps of setup and over
# 30 ps of hold). Returns the names of the nets that lost a buffer, whose
# wires must be made again; sized cells are found by their new master. Hold repair after the tree and at global route
# pads the input paths for the spread of the tree's early and late arrivals
# between the port's reference register and the capturing one, and on the
# extracted layout those paths kept 35 to 50 ps of hold while setup fell
# to a few picoseconds (two HB3 and an HB2 on a scan_in path).
proc trim_hold_buffers {setup_limit} {
  set rooms {HB3 44 HB2 32 HB1 24}
  set size_rooms {HB3 36 HB2 24 HB1 16}
  set chosen {}
  set sized {}
  set paths [find_timing_paths -path_delay max -group_path_count 1000 \
               -slack_max $setup_limit -from [all_inputs]]
  foreach path $paths {
    set end [get_property $path endpoint]
    set hold [get_property [find_timing_paths -path_delay min -to $end] slack]
    set buffers {}
    set others {}
    foreach point [get_property $path points] {
      set inst [get_cells -of_objects [get_property $point pin]]
      set kind [string range [get_property $inst ref_name] 0 2]
      if {![dict exists $rooms $kind]} {
        continue
      }
      if {[string match hold* [get_full_name $inst]]} {
        dict set buffers $kind [get_full_name $inst]
      } else {
        dict set others $kind [get_full_name $inst]
      }
    }
    set done 0
    dict for {kind room} $rooms {
      if {[dict exists $buffers $kind] && $hold >= $room} {
        dict set chosen [dict get $buffers $kind] 1
        set done 1
        break
      }
    }
    if {$done} {
      continue
    }
    dict for {kind room} $size_rooms {
      if {[dict exists $others $kind] && $hold >= $room} {
        dict set sized [dict get $others $kind] 1
        break
      }
    }
  }

  foreach name [dict keys $sized] {
    set inst [get_cells $name]
    set flavor [lindex [split [get_property $inst ref_name] _] end]
    replace_cell $inst BUFx2_ASAP7_75t_$flavor
  }
  puts "hold cells sized back to BUFx2 on input paths: [dict size $sized]"

  # Removed in one call after the search, because a removal deletes pins
  # that the paths still to be read pass through.
  set nets {}
  set names {}
  foreach name [dict keys $chosen] {
    set inst [[ord::get_db_block] findInst $name]
    if {$inst eq "NULL"} {
      continue
    }
    foreach iterm [$inst getITerms] {
      if {[$iterm getNet] ne "NULL" && ![[$iterm getNet] isSpecial]} {
        lappend nets [[$iterm getNet] getName]
      }
    }
    lappend names $name
  }
  if {[llength $names] > 0} {
    remove_buffers {*}$names
  }
  puts "hold buffers removed from input paths: [llength $names], [llength $nets] nets touched"
  return $nets
}

# Electrical repair of the scan_en buffer tree alone. Under set_case_analysis
# its nets carry a constant and have no slew, so repair with scan_en held
# passed them by (26 SE pins at 364 ps against the 320 ps limit at
# sign-off). Here scan_en is free, and every cell and net outside the tree
# is held with dont_touch for the call, so that only the tree's buffers are
# sized and its nets buffered.
proc repair_scan_enable_tree {} {
  set block [ord::get_db_block]
  unset_case_analysis [get_ports scan_en]
  set tree {}
  foreach cell [get_fanout -from [get_ports scan_en] -only_cells] {
    set name [get_full_name $cell]
    set master [get_property $cell ref_name]
    if {$name ne "" && ![string match SDFH* $master] && ![string match ICG* $master]} {
      dict set tree $name 1
    }
  }
  set held {}
  foreach inst [$block getInsts] {
    if {![dict exists $tree [$inst getName]] && ![$inst isDoNotTouch]} {
      $inst setDoNotTouch 1
      lappend held $inst
    }
  }
  foreach net [$block getNets] {
    if {[$net isSpecial] || [$net isDoNotTouch]} {
      continue
    }
    set in_tree [expr {[$net getName] eq "scan_en"}]
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal] && [dict exists $tree [[$iterm getInst] getName]]} {
        set in_tree 1
      }
    }
    if {!$in_tree} {
      $net setDoNotTouch 1
      lappend held $net
    }
  }
  puts "scan_en tree: [dict size $tree] buffers"
  repair_design
  foreach object $held {
    $object setDoNotTouch 0
  }
  set_case_analysis 0 [get_ports scan_en]
}

# ============================================================================
# Timing of the routed cluster
# ============================================================================

# Timed in functional mode, with scan_en held low. With scan_en free, its
# tree to 11,000 SE pins was timed against the 680 ps clock and missed by
# 1.5 ns, and the last repair that followed broke the routed layout. Shift
# hold was repaired with scan_en free after the tree and at global route.
set_case_analysis 0 [get_ports scan_en]
extract_corners $results/route.spef
report_corner_slack route

# ============================================================================
# Clock tree slew
# ============================================================================

# Held 5 ps under the project's 60 ps, which the last repair and the final
# extraction may take
source flow/common/clock_slew.tcl
set faster_drivers [trim_clock_slew 55]
puts "clock slew: [llength $faster_drivers] tree drivers moved to a faster flavor"

# ============================================================================
# Last repair
# ============================================================================

# Cells that repair adds, sizes or moves lose their wires, and the router
# mends those nets alone. It routes them from M2 up, and reaches pins on M1
# only where it must: allowed to route on M1 as well, it came back from
# every mend of more than a few dozen nets with thousands of M1 spacing
# violations between the cells' pins and the rails (2,413 after the 233
# nets of the scan_en tree's repair, none from M2 up).
set before {}
foreach inst [[ord::get_db_block] getInsts] {
  dict set before [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation]]
}

global_route -start_incremental
set trimmed [trim_hold_buffers 20]
repair_timing -setup -setup_margin 18
repair_scan_enable_tree

# Hold is repaired here only where it lies under 7 ps, as sign-off reads
# hold about 2 ps lower than the flow's extraction does. Only the ends that
# miss are padded, and setup keeps the margin above: with the default
# padding of ends that meet hold narrowly, six missing ends brought 1,584
# hold buffers, among them new ones on the input paths just trimmed, and
# sign-off setup fell to +6.6 ps on scan_in[33].
if {[worst_hold_slack] < 7} {
  unset_dont_use $hold_buffers
  repair_timing -hold -hold_margin 7 -setup_margin 18 -hold_missed_only
}

# Cells that repair left as they were are locked while the new and sized
# ones are legalized, so that only those move and the router mends no
# more nets than repair touched.
set locked {}
foreach inst [[ord::get_db_block] getInsts] {
  set name [$inst getName]
  if {[$inst getPlacementStatus] eq "PLACED" && [dict exists $before $name]
      && [lindex [dict get $before $name] 0] eq [[$inst getMaster] getName]} {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}
detailed_placement
foreach inst $locked {
  $inst setPlacementStatus PLACED
}
check_placement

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
# The nets at the places where the sign-off DRC deck found a fault that the
# router's check does not see are routed again too. The one place once
# listed was a NOR2 input pin that the route entered by two vias 36 nm
# apart, one on each side of the cell's V0 (rule V0.M1.AUX.3).
foreach name [concat $trimmed [nets_at_places flow/cluster/drc_places.txt]] {
  set net [[ord::get_db_block] findNet $name]
  if {$net ne "NULL"} {
    dict set touched $name $net
  }
}
foreach net [dict values $touched] {
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
}
puts "last repair: [dict size $touched] nets rerouted"
global_route -end_incremental
detailed_route -output_drc $results/repair.drc.rpt -bottom_routing_layer M2 -top_routing_layer M7
set drc_report $results/repair.drc.rpt
source tools/hooks/mend_report.tcl

# A sized cell's new pins can sit too near a wire of a net that doesn't
# reach it, which the round above left in place. Those nets are routed
# once more, with the router free to go round the cell.
set names [violation_nets $results/repair.drc.rpt]
if {[llength $names] > 0} {
  global_route -start_incremental
  foreach name $names {
    set net [[ord::get_db_block] findNet $name]
    if {$net ne "NULL" && [$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
    }
  }
  global_route -end_incremental
  detailed_route -output_drc $results/repair.drc.rpt -bottom_routing_layer M2 -top_routing_layer M7
  source tools/hooks/mend_report.tcl
  puts "last repair: [llength $names] nets in violations rerouted"
}
extract_corners $results/repair.spef
report_corner_slack repair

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

# The final stage changes the top-metal grid of this database, and extracts
# and reports the final layout.
write_db  $results/repair.odb
write_def $results/repair.def
