# ============================================================================
# stage_health.tcl  Constraints, macros, supplies and slack of a stage
# ============================================================================

# Reads a saved stage of a level with its functional SDC and fails on an
# unconstrained endpoint, an illegal macro, an unconnected supply pin, an
# unrouted net, or a setup miss or router violation that the pending list
# (PENDING, signoff/pending by default) does not list under LEVEL.STAGE.setup
# or LEVEL.STAGE.drc, or that is worse than the figure listed there.
# Constraints that match nothing are caught from this script's log by the
# make rule that runs it.

set level    $::env(LEVEL)
set stage    $::env(STAGE)
set platform $::env(FLOW_HOME)/platforms/asap7

source flow/common/libraries.tcl
if {[info exists ::env(TILE_LIB)] && $level eq "gemm_cluster"} {
  read_liberty $::env(TILE_LIB)
}
read_db $::env(INPUT)
read_sdc $::env(SDC)
source $platform/setRC.tcl

set block  [ord::get_db_block]
set misses 0

proc judge {name ok text} {
  if {$ok} {
    puts [format "PASS  %-24s %s" $name $text]
  } else {
    puts [format "MISS  %-24s %s" $name $text]
    incr ::misses
  }
}

# ============================================================================
# Unconstrained endpoints
# ============================================================================

# Every register input and output port must be timed against a clock
check_setup -verbose -unconstrained_endpoints -no_clock -loops -multiple_clock > $::env(RESULTS)/$stage.setup_check.txt
set report [open $::env(RESULTS)/$stage.setup_check.txt]
set lines [split [string trim [read $report]] "\n"]
close $report
# An endpoint that check_setup calls unconstrained still counts as timed
# when a set_max_delay bounds it, as for the first stage of a reset
# synchronizer behind an asynchronous port.
set flagged 0
set bounded 0
set section ""
foreach line $lines {
  if {![regexp {\S} $line]} {
    continue
  }
  if {[regexp {^\s+(\S+)$} $line -> name] && $section eq "unconstrained"} {
    set pins [get_pins -quiet $name]
    if {[llength $pins] == 1 && [get_property $pins slack_max] < 1e6} {
      incr bounded
      continue
    }
  } elseif {[regexp {unconstrained endpoints} $line]} {
    set section unconstrained
    continue
  } else {
    set section ""
  }
  incr flagged
}
judge constraints/endpoints [expr {$flagged == 0}] \
  "check_setup lists $flagged lines (unconstrained, unclocked or looped), $bounded endpoints bounded by set_max_delay alone"

# ============================================================================
# Macros
# ============================================================================

set die  [$block getDieArea]
set grid [[ord::get_db_tech] getManufacturingGrid]
set illegal {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  set box [$inst getBBox]
  set inside [expr {[$box xMin] >= [$die xMin] && [$box yMin] >= [$die yMin] \
    && [$box xMax] <= [$die xMax] && [$box yMax] <= [$die yMax]}]
  set on_grid [expr {[$box xMin] % $grid == 0 && [$box yMin] % $grid == 0}]
  set fixed [expr {[$inst getPlacementStatus] in {FIRM LOCKED COVER}}]
  if {!$inside || !$on_grid || !$fixed} {
    lappend illegal "[$inst getName] inside=$inside grid=$on_grid fixed=$fixed"
  }
}
set overlaps 0
set blocks [lmap inst [$block getInsts] {expr {[[$inst getMaster] isBlock] ? $inst : [continue]}}]
foreach a $blocks {
  foreach b $blocks {
    if {$a eq $b || [$a getId] > [$b getId]} {
      continue
    }
    set p [$a getBBox]
    set q [$b getBBox]
    if {[$p xMax] > [$q xMin] && [$q xMax] > [$p xMin] && [$p yMax] > [$q yMin] && [$q yMax] > [$p yMin]} {
      incr overlaps
    }
  }
}
judge macros/legal [expr {[llength $illegal] == 0 && $overlaps == 0}] \
  "[llength $blocks] macros, [llength $illegal] outside the die, off grid or not fixed, $overlaps overlaps [lrange $illegal 0 2]"

# ============================================================================
# Supplies
# ============================================================================

set floating 0
foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    if {[[$iterm getMTerm] getSigType] in {POWER GROUND} && [$iterm getNet] eq "NULL"} {
      incr floating
    }
  }
}
judge supply/pins [expr {$floating == 0}] "$floating supply pins on no net"
# The cluster is fed at its bumps, not at supply pins, so its grid is
# checked for connection without terminals.
set grid_options [expr {[llength [$block getBTerms]] > 0 && [$block findBTerm VDD] ne "NULL" ? {} : {-dont_require_terminals}}]
foreach net {VDD VSS} {
  set found [$block findNet $net]
  judge supply/$net [expr {$found ne "NULL" && ![catch {check_power_grid -net $net {*}$grid_options}]}] \
    "check_power_grid on $net"
}

# ============================================================================
# Pending list
# ============================================================================

set pending_file [expr {[info exists ::env(PENDING)] ? $::env(PENDING) : "signoff/pending"}]

# A row reads LEVEL.STAGE.ITEM, the figure as a number and its unit, then
# the cause. Returns the figure and its count of decimals, or nothing where
# the item is not listed. A row without a figure in the unit stops the check.
proc pending_row {item unit} {
  set listed {}
  set pending [open $::pending_file]
  foreach line [split [read $pending] "\n"] {
    if {![regexp "^${::level}\\.${::stage}\\.${item}\\s" $line]} {
      continue
    }
    if {![regexp {^\S+\s+([-+]?[0-9]+(?:\.([0-9]+))?)\s+(.*)$} $line -> figure fraction rest] \
        || ![regexp "^${unit}\\M" $rest]} {
      error "$::pending_file: no figure in the row '$line'"
    }
    set listed [list $figure [string length $fraction]]
  }
  close $pending
  return $listed
}

proc listed_note {listed} {
  expr {$listed ne "" ? ", listed in $::pending_file" : ""}
}

# ============================================================================
# Routing
# ============================================================================

# A routed stage must leave no signal net without wires. Router violations
# that remain are counted from the stage's report and must be listed.
if {$stage in {route eco final}} {
  set unrouted {}
  foreach net [$block getNets] {
    if {[$net isSpecial] || [$net getSigType] in {POWER GROUND}} {
      continue
    }
    set pins [expr {[llength [$net getITerms]] + [llength [$net getBTerms]]}]
    if {$pins >= 2 && [$net getWire] eq "NULL"} {
      lappend unrouted [$net getName]
    }
  }
  judge routing/nets [expr {[llength $unrouted] == 0}] \
    "[llength $unrouted] nets of two or more pins without wires [lrange $unrouted 0 2]"

  set report $::env(RESULTS)/[expr {$stage eq "eco" ? "eco" : "route"}].drc.rpt
  if {![file exists $report]} {
    error "$report is missing"
  }
  set violations 0
  set file [open $report]
  foreach line [split [read $file] "\n"] {
    if {[string match "violation type:*" $line]} {
      incr violations
    }
  }
  close $file
  set listed [pending_row drc {router violations?}]
  if {$violations > 0 && $listed ne ""} {
    set figure [lindex $listed 0]
    judge routing/drc [expr {$violations <= $figure}] \
      "$violations router violations left, $figure listed in $pending_file"
  } else {
    judge routing/drc [expr {$violations == 0}] \
      "$violations router violations left[listed_note $listed]"
  }
}

# ============================================================================
# Setup slack against the pending list
# ============================================================================

estimate_parasitics -placement
set worst [sta::time_sta_ui [sta::worst_slack_cmd max]]
set listed [pending_row setup ps]

# A listed miss is compared at the precision of its row, so that a row of
# -3.4 ps admits any slack that rounds to -3.4 ps.
if {$worst < 0 && $listed ne ""} {
  lassign $listed figure decimals
  set shown [format "%.*f" [expr {max($decimals, 1)}] $worst]
  judge slack/setup [expr {[format "%.*f" $decimals $worst] >= $figure}] \
    "worst setup slack $shown ps, $figure ps listed in $pending_file"
} else {
  judge slack/setup [expr {$worst >= 0}] \
    [format "worst setup slack %.1f ps%s" $worst [listed_note $listed]]
}

if {$misses > 0} {
  error "$level $stage: $misses health checks missed"
}
puts "$level $stage: constraints, macros, supplies and slack are sound"
