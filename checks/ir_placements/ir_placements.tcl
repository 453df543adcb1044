# ============================================================================
# ir_placements.tcl  Static drop of the cluster grid at 1.25 times peak
# ============================================================================

# Writes the voltage of every instance pin of each rail, the block outlines
# and the power of each kind of instance into OUT. The levels are summed and
# the maps drawn by ir_placements.py.

set out $::env(OUT)
file mkdir $out

# Peak power is counted at the typical corner, as for sign-off
set ::env(CORNERS) typical
source flow/common/corners.tcl
read_db $::env(INPUT)
set_thread_count $::env(THREADS)

set block [ord::get_db_block]
set tech  [ord::get_db_tech]
set dbu   [$block getDbUnitsPerMicron]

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

# The kit gives M8 and M9 no resistance. They take M7's sheet resistance,
# 0.4 ohm a square, as the sign-off drop analysis does.
set m7_ohms [[$tech findLayer M7] getResistance]
foreach name {M8 M9} {
  set layer [$tech findLayer $name]
  if {[$layer getResistance] == 0.0} {
    $layer setResistance $m7_ohms
  }
}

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

set scene [lindex [sta::scenes] 0]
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
# Drop from the bumps
# ============================================================================

# The bump array stands at the cluster flow's sign-off origin unless
# BUMP_ORIGIN gives another, where a cluster abuts its neighbours on the chip.
source flow/cluster/bumps.tcl
set origin [list $bump_origin_x $bump_origin_y]
set origin_kind signoff
if {[info exists ::env(BUMP_ORIGIN)] && $::env(BUMP_ORIGIN) ne ""} {
  if {[llength $::env(BUMP_ORIGIN)] != 2 || ![string is double -strict [lindex $::env(BUMP_ORIGIN) 0]]
      || ![string is double -strict [lindex $::env(BUMP_ORIGIN) 1]]} {
    error "BUMP_ORIGIN '$::env(BUMP_ORIGIN)' is not two numbers in um"
  }
  set origin $::env(BUMP_ORIGIN)
  set origin_kind given
}
set feeds [bump_feeds {*}$origin]
set bumps [open $out/bumps.txt w]
puts $bumps "pad_um $bump_pad"
puts $bumps [format "origin_um %s %.3f %.3f" $origin_kind {*}$origin]
foreach feed $feeds {
  lassign $feed net x y
  puts $bumps [format "%s %.3f %.3f" $net $x $y]
}
close $bumps
set_pdnsim_net_voltage -net VDD -voltage $supply
set_pdnsim_net_voltage -net VSS -voltage 0.0
foreach net {VDD VSS} {
  set volts [expr {$net eq "VDD" ? $supply : 0.0}]
  write_vsrc $feeds $net $volts $out/$net.vsrc
  analyze_power_grid -net $net -vsrc $out/$net.vsrc -voltage_file $out/$net.voltage.csv
}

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
puts "drop analysis written to $out"
