# ============================================================================
# edit.tcl  Metal-only ECO: spare cells connected for revision 2
# ============================================================================

# Reads release 2.0's final database and makes the connections of the
# table (CONNECTIONS), one pin a row. No cell is added, removed, resized or
# moved. Writes the edited database and DEF, the nets whose pins changed
# (the only nets that the route stage may route) and a report of the pins.

set results $::env(RESULTS)

read_db $::env(INPUT)
set block [ord::get_db_block]

proc cell_places {} {
  set places {}
  foreach inst [$::block getInsts] {
    lappend places "[$inst getName] [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]"
  }
  return [lsort $places]
}
set places_before [cell_places]

# ============================================================================
# Connections
# ============================================================================

set changed [dict create]
set report {}
set spares [dict create]
set file [open $::env(CONNECTIONS)]
set number 0
foreach line [split [read $file] "\n"] {
  incr number
  set line [string trim [lindex [split $line "#"] 0]]
  if {$line eq ""} {
    continue
  }
  if {[llength $line] != 3} {
    error "connections line $number: expected instance, pin and net"
  }
  lassign $line inst_name pin_name net_name

  set inst [$block findInst $inst_name]
  if {$inst eq "NULL"} {
    error "connections line $number: no instance $inst_name"
  }
  set iterm [$inst findITerm $pin_name]
  if {$iterm eq "NULL"} {
    error "connections line $number: $inst_name has no pin $pin_name"
  }
  set net [$block findNet $net_name]
  if {$net eq "NULL"} {
    if {![string match eco_* $net_name]} {
      error "connections line $number: no net $net_name in the start layout"
    }
    set net [odb::dbNet_create $block $net_name]
    $net setSigType SIGNAL
  }

  # A spare cell's inputs must come off its group's tie net, and its output
  # must have been open.
  set old [$iterm getNet]
  set old_name [expr {$old eq "NULL" ? "-" : [$old getName]}]
  if {[regexp {^(spare_\d+)_} $inst_name -> group]} {
    dict set spares $inst_name $group
    if {[$iterm isOutputSignal]} {
      if {$old ne "NULL"} {
        error "connections line $number: output $inst_name/$pin_name is on $old_name"
      }
    } elseif {$old_name ne "${group}_low" && $old_name ne $net_name} {
      error "connections line $number: $inst_name/$pin_name is on $old_name, not its tie net"
    }
  }

  # Tie nets and spare gates are marked dont_touch against repair. The
  # mark is lifted for the edit alone and set again after it.
  set marked {}
  foreach object [list $old $net $inst] {
    if {$object ne "NULL" && [$object isDoNotTouch]} {
      $object setDoNotTouch 0
      lappend marked $object
    }
  }
  if {$old ne "NULL"} {
    $iterm disconnect
    dict set changed $old_name 1
  }
  $iterm connect $net
  foreach object $marked {
    $object setDoNotTouch 1
  }
  dict set changed $net_name 1
  lappend report [format "%-40s %-4s %-24s %s" $inst_name $pin_name $old_name $net_name]
}
close $file

# ============================================================================
# Checks
# ============================================================================

if {[cell_places] ne $places_before} {
  error "the edit changed a cell or a place"
}
foreach name [dict keys $changed] {
  set net [$block findNet $name]
  set drivers 0
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      incr drivers
    }
  }
  if {$drivers != 1 && [llength [$net getBTerms]] == 0} {
    error "net $name has $drivers drivers after the edit"
  }
}

# ============================================================================
# Results
# ============================================================================

set file [open $results/edit_nets.txt w]
puts $file [join [lsort [dict keys $changed]] "\n"]
close $file

set file [open $results/edit.txt w]
puts $file [format "%-40s %-4s %-24s %s" instance pin start_net net]
puts $file [join $report "\n"]
close $file

set file [open $results/edit_spares.txt w]
foreach name [lsort [dict keys $spares]] {
  puts $file "[dict get $spares $name] $name [[[$block findInst $name] getMaster] getName]"
}
close $file

puts "revision 2 edit: [llength $report] pins connected, [dict size $changed] nets changed,\
  [dict size $spares] spare cells used"
write_db  $results/edit.odb
write_def $results/edit.def
