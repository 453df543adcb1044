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

# The other hold buffers serve hold repair alone. Taken by setup and slew
# repair as plain buffers they cost 30 to 50 ps each at SS, and one on an
# output path of the result port was the flat check's worst path.
set hold_buffers {HB1xp67_ASAP7_75t_* HB2xp67_ASAP7_75t_* HB3xp67_ASAP7_75t_*}
set_dont_use $hold_buffers

# The platform estimates clock wires at 51 ohm/um, more than twice the
# 19 ohm/um of M5, on which the trunks run.
set_wire_rc -clock -layer M5

unset_case_analysis [get_ports scan_en]
estimate_parasitics -placement

# ============================================================================
# Clock trees
# ============================================================================

# clk starts at its pin in the middle of the south edge and feeds 10,400
# scan flops, 68 clock gates, the 44 clock pins of the 26 memories and the
# eight tiles. The tiles' views carry their own insertion delay (about 235
# ps at SS), which the builder balances against, so a tile pin is reached
# that much ahead of the top's registers. The memory clock pins are sinks
# like the registers', placed in the clusters beside them and balanced with
# them. pclk gets a tree of its own for the 83 flops of the APB bridge. LVT
# buffers keep the insertion delay, and the variation between the two
# levels, short.
# The builder holds -max_slew at the register pins only. Aimed at 55 ps
# there, 65 pins higher in the tree (trunk buffers and clock gates) read 70
# to 109 ps at placement against the 60 ps clock-path limit. A lower load
# ratio aims the leaves sharper, and every level is then built with smaller
# loads. After extraction at SS, a ratio of 0.35 left 7 tree pins over 60
# ps (66 ps at most) and 0.25 left 9, on trunk nets of three loads, while
# 0.30 left none over 57 ps, for about 30 ps more insertion delay.
set tree_buffers {BUFx4_ASAP7_75t_L BUFx6f_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12f_ASAP7_75t_L BUFx16f_ASAP7_75t_L}
clock_tree_synthesis \
  -buf_list $tree_buffers \
  -root_buf BUFx16f_ASAP7_75t_L \
  -max_slew 55 \
  -max_skew 40 \
  -sink_clustering_max_diameter 50 \
  -sink_clustering_size 30 \
  -load_ratio 0.30

source flow/common/clock_tree.tcl
buffer_bare_clock_ports BUFx4_ASAP7_75t_L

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
repair_timing -setup -setup_margin 20

# Hold is repaired with scan_en free, so that the shift paths are mended
# with the functional ones, at both corners, with a margin for the few
# picoseconds that flat timing across both levels loses.
# The SE pins take no hold padding. scan_en is held constant in both modes,
# so no hold check applies there.
unset_case_analysis [get_ports scan_en]
set_false_path -hold -to [get_pins -of_objects [get_cells -filter "ref_name =~ SDFH*" *] -filter "name == SE"]
unset_dont_use $hold_buffers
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
