# ============================================================================
# gemm_tile_shift.sdc  Tile constraints in scan shift mode
# ============================================================================

# ============================================================================
# Core clock
# ============================================================================

create_clock -name clk -period 10000 [get_ports clk]

# ============================================================================
# Test pins
# ============================================================================

# Shift mode holds scan_en high, which selects the scan input of every flop
# and opens every clock gate through its test enable.
set_case_analysis 1 [get_ports scan_en]

# test_mode is held high in shift mode at both levels. The tile reads it
# nowhere, since every reset is synchronous.
set_case_analysis 1 [get_ports test_mode]

# ============================================================================
# Clock uncertainty and input drivers
# ============================================================================

set_clock_uncertainty -setup 20 [get_clocks clk]
set_clock_uncertainty -hold  8  [get_clocks clk]
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [all_inputs]

source [file join [file dirname [info script]] gemm_tile.sdc]
