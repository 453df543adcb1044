# ============================================================================
# bumps.tcl  Flip-chip bump array and its feed points on M9
# ============================================================================

# Bumps stand on a 50 um pitch in a checkerboard, VDD where the column and
# row indices add up to an even number. The array origin is the centre of
# bump (0, 0), which may lie off the die.
set bump_pitch 50.0
set bump_pad   20.0

# Sign-off takes the array at the origin where the trial drop run found the
# worst drop.
set bump_origin_x 25.0
set bump_origin_y 37.5

# Feed points are taken on every M9 strap of the bump's net under its pad, at
# the pad centre and two thirds of the way to either edge, since one point a
# bump overstates the drop in thin M9.
proc bump_feeds {origin_x origin_y} {
  set block [ord::get_db_block]
  set dbu   [$block getDbUnitsPerMicron]
  set die   [$block getDieArea]
  set die_x [expr {[$die xMax] / double($dbu)}]
  set die_y [expr {[$die yMax] / double($dbu)}]
  set pitch $::bump_pitch
  set half  [expr {$::bump_pad / 2}]

  foreach name {VDD VSS} {
    set straps($name) {}
    foreach swire [[$block findNet $name] getSWires] {
      foreach box [$swire getWires] {
        if {[$box isVia] || [[$box getTechLayer] getName] ne "M9"} { continue }
        lappend straps($name) [list [expr {[$box xMin] / double($dbu)}] [expr {[$box yMin] / double($dbu)}] \
          [expr {[$box xMax] / double($dbu)}] [expr {[$box yMax] / double($dbu)}]]
      }
    }
  }

  set feeds {}
  set first_i [expr {int(ceil(-$origin_x / $pitch))}]
  set first_j [expr {int(ceil(-$origin_y / $pitch))}]
  for {set i $first_i} {$origin_x + $i * $pitch <= $die_x} {incr i} {
    for {set j $first_j} {$origin_y + $j * $pitch <= $die_y} {incr j} {
      set x [expr {$origin_x + $i * $pitch}]
      set y [expr {$origin_y + $j * $pitch}]
      set net [expr {($i + $j) % 2 == 0 ? "VDD" : "VSS"}]
      set points {}
      foreach strap $straps($net) {
        lassign $strap x0 y0 x1 y1
        set center_x [expr {($x0 + $x1) / 2}]
        if {$center_x < $x - $half || $center_x > $x + $half} { continue }
        foreach dy [list [expr {-$half * 2 / 3}] 0.0 [expr {$half * 2 / 3}]] {
          set point_y [expr {$y + $dy}]
          if {$point_y >= $y0 && $point_y <= $y1} {
            lappend points [list $center_x $point_y [expr {$x1 - $x0}]]
          }
        }
      }
      if {[llength $points] > 0} {
        lappend feeds [list $net $x $y $points]
      }
    }
  }
  return $feeds
}

# Sources for the router's own drop analysis, at the same points.
proc write_vsrc {feeds net volts path} {
  set out [open $path w]
  foreach feed $feeds {
    lassign $feed feed_net x y points
    if {$feed_net ne $net} { continue }
    foreach point $points {
      puts $out [format "%.3f, %.3f, %.3f, %.3f" {*}[lrange $point 0 1] 1.0 $volts]
    }
  }
  close $out
}

# Sources for the sign-off configuration's [power] table.
proc write_sources_toml {feeds path origin_x origin_y} {
  set out [open $path w]
  puts $out "# ============================================================================"
  puts $out "# [file tail $path]  Bump feed points of the cluster grid"
  puts $out "# ============================================================================"
  puts $out ""
  puts $out "# The cluster sign-off configuration includes this table. Written by"
  puts $out "# sources.tcl from the final layout."
  puts $out [format "# Bump array origin %.1f, %.1f um, pitch %.0f um, pads %.0f um." \
    $origin_x $origin_y $::bump_pitch $::bump_pad]
  puts $out ""
  puts $out "\[power\]"
  foreach net {VDD VSS} {
    set entries {}
    foreach feed $feeds {
      lassign $feed feed_net x y points
      if {$feed_net ne $net} { continue }
      foreach point $points {
        lappend entries [format {["M9", %.3f, %.3f]} {*}[lrange $point 0 1]]
      }
    }
    puts $out "sources.$net = \["
    puts $out "  [join $entries ",\n  "]"
    puts $out "\]"
  }
  close $out
}
