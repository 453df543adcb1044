# ============================================================================
# drc_places.tcl  Nets at the places of listed DRC faults
# ============================================================================

# Signal nets of the cells at the places listed in a file of lines
# "RULE X Y" (um), with # for comments. A line that can't be read stops
# the stage, and so does a place with no cell.
proc nets_at_places {file} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set names {}
  set handle [open $file]
  foreach line [split [read $handle] "\n"] {
    set line [string trim $line]
    if {$line eq "" || [string index $line 0] eq "#"} {
      continue
    }
    if {[llength $line] != 3 || ![string is double [lindex $line 1]] || ![string is double [lindex $line 2]]} {
      error "unread line in $file: $line"
    }
    set x [expr {round([lindex $line 1] * $dbu)}]
    set y [expr {round([lindex $line 2] * $dbu)}]
    set found 0
    foreach inst [$block getInsts] {
      set box [$inst getBBox]
      if {[$box xMin] <= $x && $x <= [$box xMax] && [$box yMin] <= $y && $y <= [$box yMax]
          && ![[$inst getMaster] isBlock]} {
        incr found
        foreach iterm [$inst getITerms] {
          set net [$iterm getNet]
          if {$net ne "NULL" && ![$net isSpecial] && [$net getSigType] eq "SIGNAL"} {
            dict set names [$net getName] 1
          }
        }
      }
    }
    if {$found == 0} {
      error "no cell at the place of $line in $file"
    }
  }
  close $handle
  dict keys $names
}
