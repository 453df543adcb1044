// ============================================================================
// revision1_registers.sv  Registers of register map revision 1
// ============================================================================

`define REVISION1_REGISTERS {dut.fill_ready_seen_q, dut.fill_stall_q, dut.result_stall_q, \
  dut.result_stall_relay_q, dut.u_buffer_control.ready_reset_q, dut.u_fifo.out_valid_copy_q, \
  dut.u_registers.fill_stalls_q, dut.u_registers.result_stalls_q}
