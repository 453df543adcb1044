# ============================================================================
# cts.tcl  Tile clock tree, timing repair at both corners
# ============================================================================

set platform $::env(FLOW_HOME)/platforms/asap7
set results  $::env(RESULTS)

source flow/common/corners.tcl
read_db $::env(INPUT)
read_sdc $::env(SDC)
source $platform/setRC.tcl
set_routing_layers -signal M2-M6 -clock M4-M6
set_thread_count $::env(THREADS)

source flow/common/cells.tcl
set_dont_use [concat $no_scan_cells $clock_cells]

# The platform estimates clock wires at 51 ohm/um, more than twice the
# 19 ohm/um of M5, on which the trunks run.
set_wire_rc -clock -layer M5

# scan_en stays free, so that the shift paths get hold repair together with
# the functional ones.
unset_case_analysis [get_ports scan_en]
estimate_parasitics -placement

# ============================================================================
# Clock tree
# ============================================================================

# The tree starts at the clk pin in the middle of the south edge and feeds
# 4,600 scan flops, most of them behind 57 clock gates whose branches are
# balanced against the free ones. LVT buffers keep the insertion delay, and
# with it the variation between the two levels, short. The slew aim holds
# at the slow corner, so the typical corner stays well under its 60 ps. The
# skew bound keeps every port register well within 34 ps (5% of the period)
# of the mean arrival.
#
# Leaf clusters of up to 30 sinks within 40 um need about 30% fewer
# buffers than the 20 um clusters of release 1.3, whose tree buffers drew
# a quarter of the tile's power.
set tree_buffers {BUFx4_ASAP7_75t_L BUFx6f_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12f_ASAP7_75t_L}
clock_tree_synthesis \
  -buf_list $tree_buffers \
  -root_buf BUFx16f_ASAP7_75t_L \
  -max_slew 45 \
  -max_skew 20 \
  -sink_clustering_size 30 \
  -sink_clustering_max_diameter 40

source flow/common/clock_tree.tcl
buffer_bare_clock_ports BUFx4_ASAP7_75t_L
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
unset_case_analysis [get_ports scan_en]
estimate_parasitics -placement

# ============================================================================
# Setup and hold repair
# ============================================================================

repair_timing -setup -setup_margin 10

# Hold at both corners, with a margin for the few picoseconds that timing
# in the cluster's flat context loses against the tile alone.
repair_timing -hold -hold_margin 8

detailed_placement
check_placement

# ============================================================================
# Timing after the tree
# ============================================================================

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
