# ============================================================================
# clock_tree.tcl  Buffers at the clock ports of a built tree
# ============================================================================

# The tree builder may leave a clock of ten registers or fewer as a bare
# net from its port. Each such port gets one buffer, so that its registers
# hang on a built tree as sign-off asks.
proc buffer_bare_clock_ports {buffer} {
  set register_clocks {}
  foreach pin [all_registers -clock_pins] {
    dict set register_clocks [get_full_name $pin] 1
  }
  foreach clock [all_clocks] {
    foreach port [get_property $clock sources] {
      set net [get_nets -quiet -of_objects $port]
      if {$net eq ""} {
        continue
      }
      set loads [get_pins -quiet -of_objects $net -filter "direction == input"]
      set registers 0
      foreach pin $loads {
        if {[dict exists $register_clocks [get_full_name $pin]]} {
          incr registers
        }
      }
      if {$registers > 1} {
        set name [get_full_name $port]
        insert_buffer -buffer_cell $buffer -net [get_full_name $net] \
          -buffer_name ${name}_root -net_name ${name}_tree
        puts "clock port $name: buffer for $registers registers"
      }
    }
  }
}

# The tree builder puts the root buffer amid the sinks, far from the clock
# pin, and leaves the port's driver to carry the trunk up to it. A buffer
# just inside the pin carries that trunk instead, so that the edge stays
# sharp and the port sees one small load. It adds the same delay to every
# sink.
proc buffer_clock_pin {port buffer} {
  set block [ord::get_db_block]
  set units [$block getDbUnitsPerMicron]
  set pin [[$block findBTerm $port] getBBox]
  set core [$block getCoreArea]
  set x [expr {min(max(([$pin xMin] + [$pin xMax]) / 2, [$core xMin]), [$core xMax]) / double($units)}]
  set y [expr {min(max(([$pin yMin] + [$pin yMax]) / 2, [$core yMin]), [$core yMax]) / double($units)}]
  insert_buffer -buffer_cell $buffer -net $port -location [list $x $y] \
    -buffer_name ${port}_pin -net_name ${port}_trunk
  puts "clock port $port: buffer at $x $y um"
}
