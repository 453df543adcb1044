# ============================================================================
# ir_placements.tcl  Static drop of the cluster grid at 1.25 times peak
# ============================================================================

# Writes the voltage of every instance pin of each rail, the block outlines
# and the power of each kind of instance into one folder for each bump
# origin under OUT. The levels are summed and the maps drawn by
# ir_placements.py.
#
# The layout is read as a database (INPUT=*.odb) or as DEF with its LEFs
# (INPUT=*.def, LEFS). The sign-off's drop analysis reads DEF in OpenROAD,
# whose solver joins the shapes of a macro's supply pin into one node; the
# router's own solver gives each shape an equal share of the macro's
# current instead, and read 0.17 to 0.20 points more at the top's worst
# cell of the release 1.1 layout (Norham-GEMM cluster integration, section
# 6.3). The make targets run this script in OpenROAD on the DEF, so that its
# figures are the sign-off's where both measure the same thing.

set out $::env(OUT)
file mkdir $out

set block_input $::env(INPUT)
set from_def [string match *.def $block_input]
# ============================================================================
# Settings
# ============================================================================

# Figures of the peak workload, from ir_placements.py record
set settings [dict create]
set in [open $::env(POWER_SETTINGS)]
while {[gets $in line] >= 0} {
  if {[regexp {^(\S+)\s+(.+)$} $line -> key value]} {
    dict set settings $key $value
  }
}
close $in
foreach key {scale supply_v tile_mw cluster_instances} {
  if {![dict exists $settings $key]} {
    error "no $key in $::env(POWER_SETTINGS)"
  }
}
set scale  [dict get $settings scale]
set supply [dict get $settings supply_v]
set vectorless [expr {[dict get $settings cluster_instances] eq "none"}]

# ============================================================================
# Layout
# ============================================================================

# Without the cluster record's power table the top's cells get their power
# from the timer, at the typical corner as for sign-off, which needs the
# database and the Liberty views.
if {$vectorless} {
  if {$from_def} {
    error "the top's power without a record needs the database, not DEF"
  }
  set ::env(CORNERS) typical
  source flow/common/corners.tcl
}
if {$from_def} {
  foreach lef $::env(LEFS) {
    read_lef $lef
  }
  read_def $block_input
} else {
  read_db $block_input
}
set_thread_count $::env(THREADS)

set block [ord::get_db_block]
set tech  [ord::get_db_tech]
set dbu   [$block getDbUnitsPerMicron]

# Resistances are the kit's: each metal's per-micron value in the
# platform's RC settings times the layer's minimum width gives its sheet
# resistance, and each via's value is per cut, in kilohms. A database that
# holds other values is refused. The kit gives M8 and M9 none; they take
# M7's sheet resistance, 0.4 ohm a square, as the sign-off's drop analysis
# takes them.
set rc [open $::env(FLOW_HOME)/platforms/asap7/setRC.tcl]
set kit_ohms [dict create]
foreach line [split [read $rc] "\n"] {
  if {[regexp {^set_layer_rc -layer (\S+) -resistance (\S+)} $line -> name per_um]} {
    set width [expr {[[$tech findLayer $name] getWidth] / double($dbu)}]
    dict set kit_ohms $name [expr {1e3 * $per_um * $width}]
  } elseif {[regexp {^set_layer_rc -via (\S+) -resistance (\S+)} $line -> name kilohms]} {
    dict set kit_ohms $name [expr {1e3 * $kilohms}]
  }
}
close $rc
foreach name {M8 M9} {
  dict set kit_ohms $name [dict get $kit_ohms M7]
}
set ohms [open $out/ohms.txt w]
dict for {name value} $kit_ohms {
  set layer [$tech findLayer $name]
  set held [$layer getResistance]
  if {$held != 0.0 && abs($held - $value) > 1e-6 * $value} {
    error "$name holds $held ohm in the layout, the kit gives $value"
  }
  $layer setResistance $value
  puts $ohms [format "%-3s %.6f" $name $value]
}
close $ohms

# ============================================================================
# Peak-workload power
# ============================================================================

# Memories take the specification's figures, since their views carry no
# usable power, and each tile takes its own sign-off run's power.
set fixed_mw [dict create \
  gemm_tile          [dict get $settings tile_mw] \
  fakeregfile_128x64 3.0 \
  fakeram7_64x256    5.0]

# Or, as the sign-off counts them, at their power in the cluster record's
# table plus the limits' addition to each instance of the macro.
set memories {fakeregfile_128x64 fakeram7_64x256}
set added_mw [dict create]
if {[dict exists $settings memory_count] && [dict get $settings memory_count] eq "signoff"} {
  foreach master $memories {
    dict unset fixed_mw $master
    dict set added_mw $master 0.0
  }
  foreach pair [dict get $settings memory_added_mw] {
    if {![regexp {^(\S+)=([-\d.eE+]+)$} $pair -> master mw] || ![dict exists $added_mw $master]} {
      error "unreadable memory addition '$pair' in $::env(POWER_SETTINGS)"
    }
    dict set added_mw $master $mw
  }
  if {[dict get $settings cluster_instances] eq "none"} {
    error "the sign-off's memory count needs the cluster record's power table"
  }
}

# The top's own cells take the cluster sign-off run's power where it exists.
# Otherwise the timer gives each cell its power with every input toggling
# once in two cycles, the full-entropy data of the peak workload, and the
# activity propagated through the logic.
set recorded [dict create]
set source   vectorless
if {[dict get $settings cluster_instances] ne "none"} {
  set source record
  set in [open [dict get $settings cluster_instances]]
  gets $in
  while {[gets $in line] >= 0} {
    set fields [split $line "\t"]
    dict set recorded [lindex $fields 0] [expr {1e3 * [lindex $fields end]}]
  }
  close $in
} else {
  set ::clock_tree_built 1
  read_sdc $::env(SDC)
  set_propagated_clock [all_clocks]
  read_spef $::env(SPEF)
  set_power_activity -input -activity 0.5 -duty 0.5
}

if {$vectorless} {
  set scene [lindex [sta::scenes] 0]
}
set power_mw [dict create gemm_tile 0.0 memories 0.0 logic 0.0]
set missing 0
foreach inst [$block getInsts] {
  set name   [$inst getName]
  set master [[$inst getMaster] getName]
  if {[dict exists $fixed_mw $master]} {
    set mw [dict get $fixed_mw $master]
    set kind [expr {$master eq "gemm_tile" ? "gemm_tile" : "memories"}]
  } elseif {[[$inst getMaster] getType] in {CORE_WELLTAP CORE_SPACER}} {
    continue
  } elseif {$source eq "record"} {
    set key [string map {\\ {}} $name]
    if {![dict exists $recorded $key]} {
      incr missing
      continue
    }
    set mw [dict get $recorded $key]
    set kind logic
    if {$master in $memories} {
      set mw [expr {$mw + [dict get $added_mw $master]}]
      set kind memories
    }
  } else {
    set mw [expr {1e3 * [lindex [sta::instance_power [sta::find_instance $name] $scene] 3]}]
    set kind logic
  }
  dict set power_mw $kind [expr {[dict get $power_mw $kind] + $mw}]
  set_pdnsim_inst_power -inst $name -power [expr {$scale * $mw * 1e-3}]
}
if {$missing > 0} {
  error "$missing cells of the layout have no power in the cluster record"
}

set summary [open $out/power.txt w]
puts $summary "logic_source $source"
dict for {kind mw} $power_mw {
  puts $summary [format "%-12s %.3f" ${kind}_mw $mw]
}
puts $summary [format "%-12s %.3f" scale $scale]
puts $summary [format "%-12s %.3f" supply_v $supply]
close $summary

# ============================================================================
# Outlines
# ============================================================================

set outlines [open $out/outlines.txt w]
set die [$block getDieArea]
puts $outlines [format "die - %.3f %.3f %.3f %.3f" 0.0 0.0 \
  [expr {[$die xMax] / double($dbu)}] [expr {[$die yMax] / double($dbu)}]]
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  set box [$inst getBBox]
  puts $outlines [format "%s %s %.3f %.3f %.3f %.3f" $master [string map {\\ {}} [$inst getName]] \
    [expr {[$box xMin] / double($dbu)}] [expr {[$box yMin] / double($dbu)}] \
    [expr {[$box xMax] / double($dbu)}] [expr {[$box yMax] / double($dbu)}]]
}
close $outlines

# ============================================================================
# Drop from the bumps
# ============================================================================

# The bump array stands at the cluster flow's sign-off origin, or at each
# origin that BUMP_ORIGINS lists (x y pairs in um), where a cluster abuts its
# neighbours on the chip. Each origin's results go into OUT/signoff or
# OUT/o_X_Y, with X and Y as given.
source flow/cluster/bumps.tcl
set origins [list [list signoff $bump_origin_x $bump_origin_y]]
if {[info exists ::env(BUMP_ORIGINS)] && [string trim $::env(BUMP_ORIGINS)] ne ""} {
  set given $::env(BUMP_ORIGINS)
  if {[llength $given] % 2 != 0} {
    error "BUMP_ORIGINS '$given' is not a list of x y pairs in um"
  }
  set origins {}
  foreach {x y} $given {
    if {![string is double -strict $x] || ![string is double -strict $y]} {
      error "BUMP_ORIGINS '$given' is not a list of x y pairs in um"
    }
    lappend origins [list given $x $y]
  }
}

# Each net is fed as the sign-off feeds it: the feed points become the
# boxes of one pin of the net, a square as wide as the strap under each
# point, and the solver holds every node inside them at the rail's voltage.
# A net that has pins of its own would be fed there too, so none may.
foreach net {VDD VSS} {
  set supply_net [$block findNet $net]
  if {[llength [$supply_net getBTerms]] > 0} {
    error "$net has pins of its own in the layout; the check feeds it only at the bumps"
  }
  set feed_term($net) [odb::dbBTerm_create $supply_net ir_feed_$net]
}
set m9 [$tech findLayer M9]

set_pdnsim_net_voltage -net VDD -voltage $supply
set_pdnsim_net_voltage -net VSS -voltage 0.0
foreach origin $origins {
  lassign $origin origin_kind origin_x origin_y
  set folder [expr {$origin_kind eq "signoff" ? "$out/signoff" : "$out/o_${origin_x}_${origin_y}"}]
  file mkdir $folder
  file copy -force $out/power.txt $out/outlines.txt $out/ohms.txt $folder

  set feeds [bump_feeds $origin_x $origin_y]
  set bumps [open $folder/bumps.txt w]
  puts $bumps "pad_um $bump_pad"
  puts $bumps [format "origin_um %s %.3f %.3f" $origin_kind $origin_x $origin_y]
  foreach feed $feeds {
    lassign $feed net x y
    puts $bumps [format "%s %.3f %.3f" $net $x $y]
  }
  close $bumps

  foreach net {VDD VSS} {
    foreach pin [$feed_term($net) getBPins] {
      odb::dbBPin_destroy $pin
    }
    set pin [odb::dbBPin_create $feed_term($net)]
    set count 0
    foreach feed $feeds {
      lassign $feed feed_net x y points
      if {$feed_net ne $net} {
        continue
      }
      foreach point $points {
        lassign $point point_x point_y width
        set half [expr {round($width * $dbu / 2.0)}]
        set centre_x [expr {round($point_x * $dbu)}]
        set centre_y [expr {round($point_y * $dbu)}]
        odb::dbBox_create $pin $m9 [expr {$centre_x - $half}] [expr {$centre_y - $half}] \
          [expr {$centre_x + $half}] [expr {$centre_y + $half}]
        incr count
      }
    }
    if {$count == 0} {
      error "no feed point of $net at origin ($origin_x, $origin_y)"
    }
    $pin setPlacementStatus FIRM
    puts "feed points of $net at origin ($origin_x, $origin_y): $count"
    analyze_power_grid -net $net -voltage_file $folder/$net.voltage.csv
  }
}
puts "drop analysis written to $out"
