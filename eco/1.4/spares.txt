# Release 1.4: the fix of design review G9 as gates on release 1.3's spares
#
# gate NAME KIND PIN=NET ...     a spare of KIND takes the pins named; its other
#                                inputs stay on their tie net
# driver NET CELL/PIN NEW        the driver leaves NET for NEW, and NET keeps its
#                                loads for a gate to drive
# loads NET NEW CELL/PIN ...     the loads leave NET for NEW

# Header of a retransmission in the data path register
gate header_n  nand2_1 A=u_tx_mux.m_header B=u_tx_mux.source[1] Y=eco_1_4_header_n
gate header    nor2_1  A=eco_1_4_header_n Y=eco_1_4_header

# Taken retransmission, loaded or with its header waiting (_06171_ is ~peeked)
gate drop_n    o21ai_1 A1=u_tx_mux.retx_loaded A2=eco_1_4_header B1=_06171_ Y=eco_1_4_drop_n
gate drop      inv_1   A=eco_1_4_drop_n Y=eco_1_4_drop

# The abort takes the drop in the cycle that the window applies an ACK
driver _06175_ _22079_/Y eco_1_4_abort_old
gate abort_n   a21oi_1 A1=u_tx_window.ack_apply A2=eco_1_4_drop B1=eco_1_4_abort_old Y=eco_1_4_abort_n
gate abort     inv_1   A=eco_1_4_abort_n Y=_06175_

# The data path register reads empty in that cycle, except to the frame
# decisions (_17279_), so that the header is not taken
gate hold_n    nand4_1 A=u_tx_window.ack_apply B=eco_1_4_header C=_06171_ D=_06171_ Y=eco_1_4_hold_n
gate present_n nand2_1 A=u_tx_mux.m_valid B=eco_1_4_hold_n Y=eco_1_4_present_n
gate present   nor2_1  A=eco_1_4_present_n Y=eco_1_4_m_present
loads u_tx_mux.m_valid eco_1_4_m_present _17900_/A _18680_/B1 _20765_/A _24107_/B
