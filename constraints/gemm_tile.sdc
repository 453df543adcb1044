# ============================================================================
# gemm_tile.sdc  Tile constraints common to modes and views
# ============================================================================

# Times in ps, capacitances in fF. The mode file creates the clock, fixes
# the test pins and sets the clock uncertainty and the input drivers before
# sourcing this file. The timing views are written without the latter two,
# since the cluster applies its own.

# ============================================================================
# Port environment
# ============================================================================

set_load 4 [all_outputs]

# ============================================================================
# On-chip variation
# ============================================================================

set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late  1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late  1.05 -net_delay

# ============================================================================
# Port budgets
# ============================================================================

# Every port is registered on both sides of the boundary with only buffers
# between pin and register, so each side gets 250 ps of the period.
source /opt/signoff/sdc.tcl
set outside [at_mean_arrival clk]

# South edge operands, reset and test inputs
set_input_delay  {*}$outside -max 250 [all_inputs -no_clocks]
set_input_delay  {*}$outside -min 0   [all_inputs -no_clocks]

# North edge results and scan outputs
set_output_delay {*}$outside -max 250 [all_outputs]
set_output_delay {*}$outside -min 0   [all_outputs]
