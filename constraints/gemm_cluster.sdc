# ============================================================================
# gemm_cluster.sdc  Cluster constraints common to both modes
# ============================================================================

# Times in ps, capacitances in fF. The mode file creates the clocks and fixes
# the test pins before sourcing this file, and sets the port budgets after it.

# ============================================================================
# Clocks
# ============================================================================

set_clock_uncertainty -setup 20 [get_clocks {clk pclk}]
set_clock_uncertainty -hold  8  [get_clocks {clk pclk}]

# ============================================================================
# Port environment
# ============================================================================

set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [all_inputs]
set_load 4 [all_outputs]

# ============================================================================
# On-chip variation
# ============================================================================

set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late  1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late  1.05 -net_delay

# The memory macros have a typical view only, so their delays and their
# timing checks get 10%: -cell_delay scales the arcs such as clock to
# rd_out, -cell_check the setup and hold requirements at their inputs
# (late for setup, early for hold), which -cell_delay leaves alone.
set sram_cells [get_lib_cells {*/fakeregfile_128x64 */fakeram7_64x256}]
set_timing_derate -early 0.90 -cell_delay $sram_cells
set_timing_derate -late  1.10 -cell_delay $sram_cells
set_timing_derate -late  1.10 -cell_check $sram_cells
set_timing_derate -early 1.10 -cell_check $sram_cells

# ============================================================================
# Crossings between clk and pclk
# ============================================================================

# The APB bridge and the register file exchange request and acknowledge
# toggles through two-stage synchronizers, and every field that crosses with
# them is held until the far side has seen the toggle. Each crossing path is
# bounded to one core period so that held fields settle a full clk cycle
# before the synchronized toggle can select them. Hold has no meaning between
# asynchronous clocks.
set_max_delay 680 -ignore_clock_latency -from [get_clocks pclk] -to [get_clocks clk]
set_false_path -hold -from [get_clocks pclk] -to [get_clocks clk]
set_max_delay 680 -ignore_clock_latency -from [get_clocks clk] -to [get_clocks pclk]
set_false_path -hold -from [get_clocks clk] -to [get_clocks pclk]

# ============================================================================
# Reset inputs
# ============================================================================

# rst_n and presetn are asynchronous and each enters a two-stage synchronizer
# of plain flops in its own domain. The wire to the first stage is bounded to
# one core period, and hold does not apply to an asynchronous pin.
set_max_delay 680 -ignore_clock_latency -from [get_ports {rst_n presetn}]
set_false_path -hold -from [get_ports {rst_n presetn}]
