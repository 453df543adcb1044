// ============================================================================
// revision2_registers.sv  Registers of register map revisions 1 and 2
// ============================================================================

// The bench watches the concatenation under the name of revision 1.
`define REVISION1_REGISTERS {dut.fill_ready_seen_q, dut.fill_stall_q, dut.result_stall_q, \
  dut.result_stall_relay_q, dut.u_buffer_control.ready_reset_q, dut.u_fifo.out_valid_copy_q, \
  dut.u_registers.fill_stalls_q, dut.u_registers.result_stalls_q, dut.u_registers.fill_hold_q, \
  dut.u_buffer_control.open_q, dut.u_buffer_control.valid_q}
