# ============================================================================
# synth.tcl  Synthesis of one level with gatesyn
# ============================================================================

# Run from the repository root as `gatesyn tools/synth.tcl`, with the level
# described by the environment that tools/flow.mk sets (SYNTH_*).

set top     $::env(SYNTH_TOP)
set out_dir $::env(SYNTH_OUT)
file mkdir $out_dir

set_thread_count $::env(THREADS)

# ============================================================================
# Libraries, slow corner
# ============================================================================

source flow/common/libraries.tcl

# Cell sizes and the wire layers, for the layout estimate
set lef_dir $::env(FLOW_HOME)/platforms/asap7/lef
read_lef $lef_dir/asap7_tech_1x_201209.lef
foreach vt {R L SL} {
  read_lef $lef_dir/asap7sc7p5t_28_${vt}_1x_220121a.lef
}

# ============================================================================
# Cells
# ============================================================================

source flow/common/cells.tcl
set_dont_use [concat $no_scan_cells $scan_cells $clock_cells]
set_tie_cells -high {TIEHIx1_ASAP7_75t_R H} -low {TIELOx1_ASAP7_75t_R L}
flow_source $::env(FLOW_HOME)/platforms/asap7/setRC.tcl

# ============================================================================
# Registers
# ============================================================================

# Every register of the RTL stays under its own name and polarity, so that
# the sign-off comparison with the RTL pairs them one to one.
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity

# ============================================================================
# Design
# ============================================================================

set rtl_options [list -top $top]
foreach box $::env(SYNTH_BLACKBOXES) {
  lappend rtl_options -blackbox $box
}
foreach parameter $::env(SYNTH_PARAMETERS) {
  lappend rtl_options -parameter $parameter
}
read_rtl {*}$rtl_options {*}$::env(SYNTH_FILES)
link_design $top

# Clock gates stay, also where always enabled. The wrapper names its kit
# cell u_cell.
set_dont_touch [get_cells -hierarchical -filter "ref_name =~ ICG*" *.u_cell]

read_sdc -read_dir /opt/signoff $::env(SYNTH_SDC)

# ============================================================================
# Synthesis
# ============================================================================

synthesize -effort $::env(SYNTH_EFFORT)

write_netlist $out_dir/$top.v
report_results > $out_dir/$top.results.txt
report_cell_usage > $out_dir/$top.cells.txt
report_checks -path_count 40 -format end > $out_dir/$top.endpoints.txt
report_checks -path_count 10 > $out_dir/$top.paths.txt
report_estimate > $out_dir/$top.estimate.txt
