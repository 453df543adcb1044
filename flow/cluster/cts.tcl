# ============================================================================
# cts.tcl  Cluster clock trees, timing repair at both corners
# ============================================================================

set platform $::env(FLOW_HOME)/platforms/asap7
set results  $::env(RESULTS)

source flow/cluster/corners.tcl
read_db $::env(INPUT)
read_sdc $::env(SDC)
source $platform/setRC.tcl
set_routing_layers -signal M2-M7 -clock M4-M7
set_thread_count $::env(THREADS)

source flow/common/cells.tcl
set_dont_use [concat $no_scan_cells $clock_cells]

# The hold buffer HB4xp67 is barred from hold repair (see route.tcl).
set_dont_use {HB4xp67_ASAP7_75t_*}

# The platform estimates clock wires at 51 ohm/um, more than twice the
# 19 ohm/um of M5, on which the trunks run.
set_wire_rc -clock -layer M5

unset_case_analysis [get_ports scan_en]
estimate_parasitics -placement

# ============================================================================
# Memory clock pins
# ============================================================================

# The tree builder gives blocks without a clock path in their view a tree of
# their own, which clocked the memories well ahead of the registers that
# feed them. Their clock pins leave the net here and join the register tree
# once it is built.
set block [ord::get_db_block]
set memory_pins {}
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {$master ni {fakeregfile_128x64 fakeram7_64x256}} {
    continue
  }
  foreach name {wclk rclk clk} {
    set iterm [$inst findITerm $name]
    if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} {
      continue
    }
    lappend memory_pins [list $iterm [[$iterm getNet] getName]]
    $iterm disconnect
  }
}
puts "memory clock pins taken off the net: [llength $memory_pins]"

# ============================================================================
# Clock trees
# ============================================================================

# clk starts at its pin in the middle of the south edge and feeds 10,400
# scan flops, 68 clock gates and the eight tiles. The tiles' views carry
# their own insertion delay (213 ps at SS), which the builder balances
# against, so a tile pin is reached that much ahead of the top's registers.
# pclk gets a tree of its own for the 83 flops of the APB bridge. LVT
# buffers keep the insertion delay, and the variation between the two
# levels, short.
set tree_buffers {BUFx4_ASAP7_75t_L BUFx6f_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12f_ASAP7_75t_L BUFx16f_ASAP7_75t_L}
clock_tree_synthesis \
  -buf_list $tree_buffers \
  -root_buf BUFx16f_ASAP7_75t_L \
  -max_slew 55 \
  -max_skew 40 \
  -sink_clustering_max_diameter 50 \
  -sink_clustering_size 30

source flow/common/clock_tree.tcl
buffer_bare_clock_ports BUFx4_ASAP7_75t_L

# ============================================================================
# Memories on the register tree
# ============================================================================

# A net of the register tree is one driven by a tree buffer that leads back
# to the clock port through buffers alone, not through a clock gate.
proc ungated_leaf {net port} {
  while {1} {
    foreach bterm [$net getBTerms] {
      if {[$bterm getName] eq $port} {
        return 1
      }
    }
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      }
    }
    if {$driver eq "" || ![string match BUF* [[$driver getMaster] getName]]} {
      return 0
    }
    set net [[$driver findITerm A] getNet]
  }
}

# Leaf nets of the ungated tree that clock registers, with their drivers
set leaves {}
foreach net [$block getNets] {
  set driver ""
  set registers 0
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      set driver [$iterm getInst]
    } elseif {[[$iterm getMTerm] getName] eq "CLK" && [string match SDFH* [[[$iterm getInst] getMaster] getName]]} {
      incr registers
    }
  }
  if {$driver eq "" || $registers == 0 || ![ungated_leaf $net clk]} {
    continue
  }
  lappend leaves [list $driver {*}[$driver getLocation]]
}
puts "register tree leaves: [llength $leaves]"

# A memory clock pin loads 25 fF, as much as a leaf's whole cluster of
# registers. Each memory therefore gets a leaf buffer of its own, beside its
# clock pins, fed from the net two levels above the nearest leaf. Its edge
# then comes about one tree level ahead of the registers' own, which the
# memories' hold of 50 ps at every input and their 218 ps read both want.
set memories {}
foreach entry $memory_pins {
  lassign $entry iterm old_net
  dict lappend memories [[$iterm getInst] getName] $iterm
}
set dbu [$block getDbUnitsPerMicron]
dict for {name iterms} $memories {
  lassign [[lindex $iterms 0] getAvgXY] found x y
  set best ""
  set best_distance 1e30
  foreach leaf $leaves {
    lassign $leaf driver leaf_x leaf_y
    set distance [expr {abs($leaf_x - $x) + abs($leaf_y - $y)}]
    if {$distance < $best_distance} {
      set best $driver
      set best_distance $distance
    }
  }
  set feed [[$best findITerm A] getNet]
  foreach iterm [$feed getITerms] {
    if {[$iterm isOutputSignal] && [string match BUF* [[[$iterm getInst] getMaster] getName]]} {
      set feed [[[$iterm getInst] findITerm A] getNet]
    }
  }
  set pins {}
  foreach iterm $iterms {
    $iterm connect $feed
    lappend pins [get_pins "$name/[[$iterm getMTerm] getName]"]
  }
  insert_buffer -buffer_cell BUFx12f_ASAP7_75t_L -load_pins $pins \
    -location [list [expr {$x / double($dbu)}] [expr {$y / double($dbu)}]] \
    -buffer_name clkbuf_memory -net_name clk_memory
}
puts "memory leaf buffers: [dict size $memories]"

# ============================================================================
# Clock pin buffer
# ============================================================================

buffer_clock_pin clk BUFx6f_ASAP7_75t_L
report_clock_skew
report_clock_latency

# ============================================================================
# Constraints with the built tree
# ============================================================================

# Port budgets count from the mean arrival at the port registers, which only
# the built tree gives, so the constraints are read again.
set ::clock_tree_built 1
read_sdc $::env(SDC)
set_propagated_clock [all_clocks]
estimate_parasitics -placement

# ============================================================================
# Setup and hold repair
# ============================================================================

# Setup is repaired in functional mode. scan_en feeds the SE pin of every
# flop from a port 340 ps into the cycle, a path that only shift mode, at
# 10 ns, uses.
set_case_analysis 0 [get_ports scan_en]
repair_timing -setup -setup_margin 10

# Hold is repaired with scan_en free, so that the shift paths are mended
# with the functional ones, at both corners, with a margin for the few
# picoseconds that flat timing across both levels loses.
# The SE pins take no hold padding. scan_en is held constant in both modes,
# so no hold check applies there.
unset_case_analysis [get_ports scan_en]
set_false_path -hold -to [get_pins -of_objects [get_cells -filter "ref_name =~ SDFH*" *] -filter "name == SE"]
repair_timing -hold -hold_margin 10

detailed_placement
check_placement

# ============================================================================
# Timing after the tree
# ============================================================================

set_case_analysis 0 [get_ports scan_en]
estimate_parasitics -placement
source flow/common/report_slack.tcl
report_corner_slack cts
report_clock_skew
report_design_area

# ============================================================================
# Results
# ============================================================================

write_db  $results/cts.odb
write_def $results/cts.def
