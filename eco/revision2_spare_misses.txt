# Registers of the register file left without a free complete spare group
# within 50 um once the revision 2 ECO used groups 00, 01 and 11 (make
# spares-check on the ECO's layout). The next ECO that changes one of them
# takes its cells from group 10, 50.2 to 51.6 um away, or adds cells.
u_registers.u_result_stalls.g_segment[0].u_segment.q[5]$_DFF_P_
u_registers.u_result_stalls.g_segment[1].u_segment.q[0]$_DFF_P_
u_registers.u_result_stalls.g_segment[1].u_segment.q[4]$_DFF_P_
u_registers.u_result_stalls.g_segment[1].u_segment.q[5]$_DFF_P_
u_registers.u_result_stalls.g_segment[1].u_segment.q[6]$_DFF_P_
u_registers.u_result_stalls.g_segment[1].u_segment.q[7]$_DFF_P_
