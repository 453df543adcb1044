# ============================================================================
# gemm_cluster_func.sdc  Cluster constraints in functional mode
# ============================================================================

# ============================================================================
# Clocks
# ============================================================================

create_clock -name clk  -period 680   [get_ports clk]
create_clock -name pclk -period 10000 [get_ports pclk]

# ============================================================================
# Test pins
# ============================================================================

# Functional mode holds scan_en low, which selects the D input of every scan
# flop and leaves each clock gate to its own enable.
set_case_analysis 0 [get_ports scan_en]

# test_mode is held low in functional mode. No logic at either level reads
# it, since every reset is synchronous.
set_case_analysis 0 [get_ports test_mode]

source [file join [file dirname [info script]] gemm_cluster.sdc]

# ============================================================================
# Port budgets
# ============================================================================

source /opt/signoff/sdc.tcl
set core [at_mean_arrival clk]
set apb  [at_mean_arrival pclk]

# Fill port, south edge
set_input_delay  {*}$core -max 300 [get_ports {fill_valid fill_data[*]}]
set_input_delay  {*}$core -min 0   [get_ports {fill_valid fill_data[*]}]
set_output_delay {*}$core -max 300 [get_ports fill_ready]
set_output_delay {*}$core -min 0   [get_ports fill_ready]

# Result port, north edge
set_input_delay  {*}$core -max 340 [get_ports res_ready]
set_input_delay  {*}$core -min 0   [get_ports res_ready]
set_output_delay {*}$core -max 340 [get_ports {res_valid res_data[*]}]
set_output_delay {*}$core -min 0   [get_ports {res_valid res_data[*]}]

# APB port, west edge
set apb_inputs  [get_ports {apb_psel apb_penable apb_pwrite apb_paddr[*] apb_pwdata[*]}]
set apb_outputs [get_ports {apb_prdata[*] apb_pready apb_pslverr}]
set_input_delay  {*}$apb -max 4000 $apb_inputs
set_input_delay  {*}$apb -min 0    $apb_inputs
set_output_delay {*}$apb -max 4000 $apb_outputs
set_output_delay {*}$apb -min 0    $apb_outputs

# Test ports of the core chains
set core_test_inputs [get_ports {scan_en test_mode scan_in[*]}]
set core_test_inputs [delete_from_list $core_test_inputs [get_ports {scan_in[39]}]]
set core_scan_outputs [delete_from_list [get_ports {scan_out[*]}] [get_ports {scan_out[39]}]]
set_input_delay  {*}$core -max 340 $core_test_inputs
set_input_delay  {*}$core -min 0   $core_test_inputs
set_output_delay {*}$core -max 340 $core_scan_outputs
set_output_delay {*}$core -min 0   $core_scan_outputs

# APB chain
set_input_delay  {*}$apb -max 340 [get_ports {scan_in[39]}]
set_input_delay  {*}$apb -min 0   [get_ports {scan_in[39]}]
set_output_delay {*}$apb -max 340 [get_ports {scan_out[39]}]
set_output_delay {*}$apb -min 0   [get_ports {scan_out[39]}]
