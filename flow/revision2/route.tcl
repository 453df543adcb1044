# ============================================================================
# route.tcl  Metal-only ECO: routes of the nets whose pins changed
# ============================================================================

# A scratch session on the edited layout's DEF. Every net that keeps its
# wires is made a special net, with its wires as special shapes, so that
# the router sees them as fixed and can neither move nor rip them up. The
# router then routes only the nets of the edit. splice_routes.py copies
# their routes into the edited DEF; nothing else of this session is kept.

set platform $::env(FLOW_HOME)/platforms/asap7
set results  $::env(RESULTS)

read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach vt {R L SL} {
  read_lef $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
foreach lef $::env(MACRO_LEFS) {
  read_lef $lef
}
read_def $::env(INPUT)
set_thread_count $::env(THREADS)

set block [ord::get_db_block]

# ============================================================================
# Held nets made special
# ============================================================================

set file [open $::env(ROUTE_NETS)]
set route [dict create]
foreach name [split [string trim [read $file]] "\n"] {
  dict set route $name 1
}
close $file

set shapes [odb::dbShape]
set walker [odb::dbWireShapeItr]
set held 0
set routed 0
foreach net [$block getNets] {
  if {[$net isSpecial]} {
    continue
  }
  set wire [$net getWire]
  if {[dict exists $route [$net getName]]} {
    if {$wire ne "NULL"} {
      odb::dbWire_destroy $wire
    }
    incr routed
    continue
  }
  if {$wire ne "NULL"} {
    set swire [odb::dbSWire_create $net ROUTED]
    $walker begin $wire
    while {[$walker next $shapes]} {
      if {[$shapes isVia]} {
        set via [$shapes getTechVia]
        if {$via eq "NULL"} {
          set via [$shapes getVia]
        }
        set box [$via getBBox]
        odb::dbSBox_create $swire $via [expr {[$shapes xMin] - [$box xMin]}] \
          [expr {[$shapes yMin] - [$box yMin]}] NONE
      } else {
        # A special shape must have one even side; a rectangle odd in both
        # is taken 1 nm wider, which only widens the keep-out.
        set x1 [$shapes xMax]
        if {([$shapes getDX] % 2) && ([$shapes getDY] % 2)} {
          incr x1
        }
        odb::dbSBox_create $swire [$shapes getTechLayer] [$shapes xMin] [$shapes yMin] $x1 [$shapes yMax] NONE
      }
    }
    odb::dbWire_destroy $wire
  }
  $net setSpecial
  incr held
}
if {$routed != [dict size $route]} {
  error "[dict size $route] nets to route, [expr {[dict size $route] - $routed}] of them not in the layout"
}
puts "revision 2 route: $held nets held as special, $routed to route"

# ============================================================================
# Keep-outs
# ============================================================================

# Places where an earlier round's route broke a rule against a held wire,
# which the router here does not see as a fault, are kept out of the next
# round on their layer.
set dbu [$block getDbUnitsPerMicron]
set kept_out 0
if {[info exists ::env(AVOID)] && [file exists $::env(AVOID)]} {
  set file [open $::env(AVOID)]
  foreach line [split [string trim [read $file]] "\n"] {
    if {$line eq ""} {
      continue
    }
    lassign $line layer x0 y0 x1 y1
    odb::dbObstruction_create $block [[ord::get_db_tech] findLayer $layer] \
      [expr {round($x0 * $dbu)}] [expr {round($y0 * $dbu)}] [expr {round($x1 * $dbu)}] [expr {round($y1 * $dbu)}]
    incr kept_out
  }
  close $file
}
puts "revision 2 route: $kept_out places kept out"

# ============================================================================
# Routes
# ============================================================================

set_routing_layers -signal M2-M7 -clock M4-M7
global_route -congestion_report_file $results/route.congestion.rpt -verbose
detailed_route \
  -output_drc $results/route.drc.rpt \
  -bottom_routing_layer M1 \
  -top_routing_layer M7 \
  -verbose 1
set drc_report $results/route.drc.rpt
source tools/hooks/mend_report.tcl
source tools/hooks/wiring.tcl

write_def $results/route_scratch.def
