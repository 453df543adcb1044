# ============================================================================
# gemm_cluster_shift.sdc  Cluster constraints in scan shift mode
# ============================================================================

# ============================================================================
# Clocks
# ============================================================================

create_clock -name clk  -period 10000 [get_ports clk]
create_clock -name pclk -period 10000 [get_ports pclk]

# ============================================================================
# Test pins
# ============================================================================

# Shift mode holds scan_en high, which selects the scan input of every flop
# and opens every clock gate through its test enable.
set_case_analysis 1 [get_ports scan_en]

# test_mode is held high in shift mode. No logic at either level reads it,
# since every reset is synchronous.
set_case_analysis 1 [get_ports test_mode]

source [file join [file dirname [info script]] gemm_cluster.sdc]

# ============================================================================
# Port budgets
# ============================================================================

source /opt/signoff/sdc.tcl
set core [at_mean_arrival clk]
set apb  [at_mean_arrival pclk]

# Every port but the APB ones and chain 39 belongs to the core chains
set apb_inputs  [get_ports {apb_psel apb_penable apb_pwrite apb_paddr[*] apb_pwdata[*] scan_in[39]}]
set apb_outputs [get_ports {apb_prdata[*] apb_pready apb_pslverr scan_out[39]}]
set core_inputs  [all_inputs -no_clocks]
set core_outputs [all_outputs]
foreach port [concat $apb_inputs [get_ports {rst_n presetn}]] {
  set core_inputs [delete_from_list $core_inputs $port]
}
foreach port $apb_outputs {
  set core_outputs [delete_from_list $core_outputs $port]
}

# Core ports
set_input_delay  {*}$core -max 4000 $core_inputs
set_input_delay  {*}$core -min 0    $core_inputs
set_output_delay {*}$core -max 4000 $core_outputs
set_output_delay {*}$core -min 0    $core_outputs

# APB ports
set_input_delay  {*}$apb -max 4000 $apb_inputs
set_input_delay  {*}$apb -min 0    $apb_inputs
set_output_delay {*}$apb -max 4000 $apb_outputs
set_output_delay {*}$apb -min 0    $apb_outputs
