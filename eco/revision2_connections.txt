# ============================================================================
# revision2_connections.txt  Spare cell connections of register map revision 2
# ============================================================================

# One pin a line: instance, pin, net. A net named eco_* is new. Every other
# pin keeps its net. Nets of release 2.0 are named as in its final netlist.
# A NOR2 is also made from an AOI22 or AOI21 with its pairs joined, and an
# inverter from an OAI21, AOI21 or NOR2 in the same way.

# FILL_HOLD register, group 11 above the register file. The multiplexer
# is an OAI22 on the inverted data and hold, ANDed with the reset.
spare_11_inv         A     net14501
spare_11_inv         Y     eco_write_ctrl_n
spare_11_oai22       A1    eco_write_ctrl_n
spare_11_oai22       A2    net1470
spare_11_oai22       B1    net14501
spare_11_oai22       B2    spare_11_flop0_q
spare_11_oai22       Y     eco_hold_mux
spare_11_nand2       A     eco_hold_mux
spare_11_nand2       B     net6298
spare_11_nand2       Y     eco_hold_next_n
spare_11_nor2        A     eco_hold_next_n
spare_11_nor2        B     eco_hold_next_n
spare_11_nor2        Y     eco_hold_next
spare_11_flop0       D     eco_hold_next
spare_11_oai21       A1    spare_11_flop0_q
spare_11_oai21       A2    spare_11_flop0_q
spare_11_oai21       B     spare_11_flop0_q
spare_11_oai21       Y     eco_hold

# CTRL[3] read: the reductions pair of response bit 3 is forced low on a
# read of CTRL with FILL_HOLD set, group 00
spare_00_nor2        A     _21446_
spare_00_nor2        B     net37305
spare_00_nor2        Y     eco_read_ctrl
spare_00_aoi22       A1    _00182_
spare_00_aoi22       A2    _00182_
spare_00_aoi22       B1    net14510
spare_00_aoi22       B2    net14510
spare_00_aoi22       Y     eco_response3_pair_n
spare_00_aoi21       A1    eco_read_ctrl
spare_00_aoi21       A2    eco_hold
spare_00_aoi21       B     eco_response3_pair_n
spare_00_aoi21       Y     eco_response3_pair
_36189_              A1    eco_response3_pair
_36189_              A2    spare_00_low

# ID.REVISION 2, group 01: bit 9 set by forcing the scratch pair of
# response bit 9 low on a read of ID, bit 8 cleared by taking the read of
# ID into the gate that qualifies it
spare_01_nor2        A     _21446_
spare_01_nor2        B     net14371
spare_01_nor2        Y     eco_read_id
spare_01_aoi22       A1    _00284_
spare_01_aoi22       A2    _00284_
spare_01_aoi22       B1    net14511
spare_01_aoi22       B2    net14511
spare_01_aoi22       Y     eco_response9_pair_n
spare_01_aoi21       A1    eco_response9_pair_n
spare_01_aoi21       A2    eco_response9_pair_n
spare_01_aoi21       B     eco_read_id
spare_01_aoi21       Y     eco_response9_pair
_36214_              A1    eco_response9_pair
_36214_              A2    spare_01_low
spare_01_inv         A     _21446_
spare_01_inv         Y     eco_read_ok
spare_01_nand2       A     eco_read_ok
spare_01_nand2       B     net14371
spare_01_nand2       Y     eco_response8_qualifier
_36210_              A     eco_response8_qualifier

# FILL_HOLD, inverted, to the fill port through the buffers of groups 11
# to 13
spare_11_buf         A     spare_11_flop0_q
spare_11_buf         Y     eco_hold_n_1
spare_12_buf         A     eco_hold_n_1
spare_12_buf         Y     eco_hold_n_2
spare_13_buf         A     eco_hold_n_2
spare_13_buf         Y     eco_hold_n_3

# The port's open flag in group 14 beside the port: its flop holds the
# inverted FILL_HOLD. fill_ready_q takes it at its reset input, and
# ready_reset_q takes it with the reset and gates the early pass's offer
# register at its reset input.
spare_14_flop0       D     eco_hold_n_3
spare_14_nor2        A     net26297
spare_14_nor2        B     spare_14_flop0_q
spare_14_nor2        Y     eco_fill_open
u_buffer_control.ready_reset_q$_DFF_P_  D  eco_fill_open
spare_14_inv         A     eco_fill_open
spare_14_inv         Y     eco_fill_open_n
_45606_              B     eco_fill_open_n
spare_14_aoi22       A1    net26297
spare_14_aoi22       A2    net26297
spare_14_aoi22       B1    _11898_
spare_14_aoi22       B2    _11898_
spare_14_aoi22       Y     eco_offer_open
_45342_              B     eco_offer_open

# Copy of every offer for the stall flag, group 04 between the fill_valid
# pin and the port's registers
spare_04_aoi22       A1    net27
spare_04_aoi22       A2    _25849_
spare_04_aoi22       Y     eco_valid_next_n
spare_04_inv         A     eco_valid_next_n
spare_04_inv         Y     eco_valid_next
spare_04_flop0       D     eco_valid_next
_45563_              A     spare_04_flop0_q

# The port register empties into the stage while the hold keeps it from
# capturing: its reset input also clears it when the stage advances and
# fill_ready_q is 0, group 04
spare_04_oai21       A1    _21344_
spare_04_oai21       A2    _21343_
spare_04_oai21       B     _25849_
spare_04_oai21       Y     eco_port_clear
_45347_              B     eco_port_clear

# The stall flag reads fill_ready_q itself
fill_ready_seen_q$_DFF_P_  D  _21344_
