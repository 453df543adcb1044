# ============================================================================
# eco.tcl  Cluster reroute of the nets the router left shorted
# ============================================================================

set results $::env(RESULTS)

source flow/common/libraries.tcl
read_db $::env(INPUT)
set_thread_count $::env(THREADS)
set_routing_layers -signal M2-M7 -clock M4-M7

set block [ord::get_db_block]

# Violation count of a report, and the signal nets of its shorts, or of
# every violation where there is no short
proc report_nets {report} {
  set shorts {}
  set others {}
  set count 0
  set kind ""
  set file [open $report]
  foreach line [split [read $file] "\n"] {
    if {[regexp {^violation type: (.*)} $line -> kind]} {
      incr count
    }
    if {[regexp {srcs:(.*)} $line -> sources]} {
      foreach source $sources {
        if {![string match net:* $source]} {
          continue
        }
        set name [string range $source 4 end]
        if {$name in {VDD VSS}} {
          continue
        }
        if {$kind eq "Short"} {
          dict set shorts $name 1
        }
        dict set others $name 1
      }
    }
  }
  close $file
  list $count [dict keys [expr {[dict size $shorts] > 0 ? $shorts : $others}]] $shorts
}

# Faults that stop the layout: shorts and opens in a report, and nets with
# no wire at all. Extraction refuses a layout with shorts, and sign-off one
# with opens.
proc blocking_count {report} {
  set count [llength [unrouted_nets]]
  set file [open $report]
  foreach line [split [read $file] "\n"] {
    if {[regexp {^violation type: (Short|Open)$} $line]} {
      incr count
    }
  }
  close $file
  return $count
}

# ============================================================================
# Walled-in pins
# ============================================================================

# A cell placed behind a memory, next to its halo, can have its pin walled
# in, so that its net from the memory's pins is left with no wire at all.
# Each such cell moves to the front of the memory pin it takes, 3 um out,
# is legalized there, and the nets of every moved cell are routed again.
proc unrouted_nets {} {
  set nets {}
  foreach net [[ord::get_db_block] getNets] {
    if {[$net isSpecial] || [$net getSigType] in {POWER GROUND}} {
      continue
    }
    if {[llength [$net getITerms]] + [llength [$net getBTerms]] >= 2 && [$net getWire] eq "NULL"} {
      lappend nets $net
    }
  }
  return $nets
}

proc free_walled_in {nets} {
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  set moved {}
  foreach net $nets {
    set target ""
    foreach iterm [$net getITerms] {
      if {[[[$iterm getInst] getMaster] isBlock]} {
        lassign [$iterm getAvgXY] found x y
        set target [list [expr {$x + 3 * $dbu}] $y]
      }
    }
    if {$target eq ""} {
      continue
    }
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      if {![[$inst getMaster] isBlock] && [$inst getPlacementStatus] ne "FIRM"} {
        $inst setLocation {*}$target
        lappend moved $inst
      }
    }
  }
  if {[llength $moved] == 0} {
    return
  }
  detailed_placement
  global_route -start_incremental
  foreach inst $moved {
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL" && ![$net isSpecial] && [$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
      }
    }
  }
  global_route -end_incremental
  detailed_route -output_drc $::results/eco_round.drc.rpt \
    -bottom_routing_layer M2 -top_routing_layer M7 -verbose 1
  puts "walled-in pins: [llength $moved] cells moved"
}

# A pin that the round left without a way in, among other cells' pins, gets
# room: its cell is padded by a site on each side and legalized, and the
# nets of every cell that moved are routed again.
proc free_crowded {nets} {
  set block [ord::get_db_block]
  set cells {}
  foreach net $nets {
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      if {![[$inst getMaster] isBlock] && [$inst getPlacementStatus] ne "FIRM"} {
        lappend cells $inst
      }
    }
  }
  if {[llength $cells] == 0} {
    return
  }
  set before {}
  foreach inst [$block getInsts] {
    dict set before [$inst getName] [$inst getLocation]
  }
  set_placement_padding -instances [lmap inst $cells {$inst getName}] -left 1 -right 1
  detailed_placement
  set moved {}
  foreach inst [$block getInsts] {
    if {[dict get $before [$inst getName]] ne [$inst getLocation]} {
      lappend moved $inst
    }
  }
  global_route -start_incremental
  foreach inst $moved {
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL" && ![$net isSpecial] && [$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
      }
    }
  }
  global_route -end_incremental
  detailed_route -output_drc $::results/eco_round.drc.rpt \
    -bottom_routing_layer M2 -top_routing_layer M7 -verbose 1
  puts "crowded pins: [llength $cells] cells padded, [llength $moved] cells moved"
}

# ============================================================================
# Reroute rounds
# ============================================================================

# Every reroute here runs from M2 up, reaching pins on M1 only where it
# must. Allowed to route on M1 as well, the router came back from a round
# on five torn-up nets with 3,044 violations, 3,020 of them M1 spacing
# between cells' pins and the rails; from M2 up the same round cleared the
# route's one short and left none.
#
# A round tears up the wires of the shorted nets and routes them again, and
# the router then works on every violation left around them. On the cluster,
# tearing up the ten nets of five shorts took the violations from 71 to 3,
# where tearing up every net in a violation after a new global route had
# walled pins in and left thousands. Rounds run only while shorts are left,
# since extraction refuses a layout with them. A round's layout is kept if
# it has fewer shorts and opens, or as many and fewer violations in all: a
# short traded for a few spacing violations is a gain. A round that doesn't
# gain ends the stage with the best layout kept. A round that leaves as many
# shorts and opens elsewhere is not kept, but the next round starts from it,
# since its shorts lie on other nets.
file copy -force $results/route.drc.rpt $results/eco.drc.rpt
lassign [report_nets $results/eco.drc.rpt] best names shorts
set best_blocking [blocking_count $results/eco.drc.rpt]
puts "violations before the reroute: $best, [dict size $shorts] nets in shorts, $best_blocking shorts and opens"
write_db $results/eco.odb

for {set round 1} {$round <= 3 && $best > 0 && [dict size $shorts] > 0} {incr round} {
  global_route -start_incremental
  set torn 0
  foreach name $names {
    set net [$block findNet $name]
    if {$net ne "NULL" && [$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
      incr torn
    }
  }
  global_route -end_incremental
  detailed_route -output_drc $results/eco_round.drc.rpt \
    -bottom_routing_layer M2 -top_routing_layer M7 -verbose 1
  set unrouted [unrouted_nets]
  if {[llength $unrouted] > 0} {
    free_walled_in $unrouted
  }
  set unrouted [unrouted_nets]
  if {[llength $unrouted] > 0} {
    free_crowded $unrouted
  }
  set drc_report $results/eco_round.drc.rpt
  source tools/hooks/mend_report.tcl
  lassign [report_nets $results/eco_round.drc.rpt] count names shorts
  set blocking [blocking_count $results/eco_round.drc.rpt]
  puts "reroute round $round: $torn nets torn up, $count violations left, $blocking shorts and opens, [llength [unrouted_nets]] nets without wires"
  if {$blocking > $best_blocking} {
    break
  }
  if {$blocking < $best_blocking || $count < $best} {
    set best $count
    set best_blocking $blocking
    file copy -force $results/eco_round.drc.rpt $results/eco.drc.rpt
    write_db $results/eco.odb
  }
}

source tools/hooks/wiring.tcl
puts "violations after the reroute: $best, $best_blocking shorts and opens"
