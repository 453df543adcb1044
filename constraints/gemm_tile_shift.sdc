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

source [file join [file dirname [info script]] gemm_tile.sdc]
