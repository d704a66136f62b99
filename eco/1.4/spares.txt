# Release 1.4: the fix of design review G9 as gates on release 1.3's spares
#
# gate NAME KIND PIN=NET ...     a spare of KIND takes the pins named; its other
#                                inputs stay on their tie net
# driver NET CELL/PIN NEW        the driver leaves NET for NEW, and NET keeps its
#                                loads for a gate to drive
# loads NET NEW CELL/PIN ...     the loads leave NET for NEW
#
# Nets of release 1.3's database: _06171_ is not peeked, _06175_ the abort,
# net3304 and net4383 the core reset (active high), _01323_ its inverse,
# _01997_ the low state bits of DATA with the data path register empty
# (m_present after this plan) and held_owed clear, _02454_ not state[3:2] of
# DATA, _01993_ dp_next, _04946_ the data path source NONE, _01994_ the host
# open with no subframe certain (agg_host_open & ~dp_next), _16314_ the data
# input of host_tx_ready

# A taken retransmission loaded, or with its header in the data path
# register, when an ACK applies or a drop is owed
gate retx_next mux2_1   A0=u_tx_mux.retx_loaded A1=u_tx_mux.m_header S=u_tx_mux.source[1] X=eco_1_4_retx_next
gate drop_n    o21ai_1  A1=u_tx_window.ack_apply A2=eco_1_4_drop_owed B1=eco_1_4_retx_next Y=eco_1_4_drop_n
gate peeked    xnor2_1  A=_06171_ Y=eco_1_4_peeked
gate drop      nor2_1   A=eco_1_4_drop_n B=eco_1_4_peeked Y=eco_1_4_drop

# The abort takes the drop
driver _06175_ _22079_/Y eco_1_4_abort_old
gate abort_n   a21oi_1  A1=eco_1_4_drop A2=eco_1_4_drop B1=eco_1_4_abort_old Y=eco_1_4_abort_n
gate abort     inv_1    A=eco_1_4_abort_n Y=_06175_

# The data path register reads empty in that cycle, except to the frame
# decisions (_17279_), so that the header is not taken
gate hold_n    nand4_1  A=u_tx_window.ack_apply B=_06171_ C=u_tx_mux.m_header D=u_tx_mux.source[1] Y=eco_1_4_hold_n
gate present_n nand2_1  A=u_tx_mux.m_valid B=eco_1_4_hold_n Y=eco_1_4_present_n
gate present   nor2_1   A=eco_1_4_present_n Y=eco_1_4_m_present
loads u_tx_mux.m_valid eco_1_4_m_present _17900_/A _18680_/B1 _20765_/A _24107_/B

# Drop owed behind a retransmission still in the retry buffer's queue, on
# a scan flop of chain 1 between state[1] and state[2]
gate behind    mux2_1   A1=u_tx_mux.retx_loaded S=u_tx_mux.source[1] X=eco_1_4_behind
gate owed_n    a22oi_1  A1=eco_1_4_drop_owed A2=eco_1_4_abort_n B1=u_tx_window.ack_apply B2=eco_1_4_behind Y=eco_1_4_owed_n
gate owed      sdfrbpq_1 D=eco_1_4_owed_next CLK=clknet_leaf_51__00515_ RESET_B=eco_1_4_high SCE=net4530 SCD=u_tx_mux.state[1] Q=eco_1_4_drop_owed
loads u_tx_mux.state[1] eco_1_4_closing u_tx_mux.state[2]$_SDFFE_PP0P_/SCD
gate owed_next a21oi_1  A1=eco_1_4_owed_n A2=eco_1_4_owed_n B1=net3304 Y=eco_1_4_owed_next
gate high      inv_1    Y=eco_1_4_high

# A frame that nothing follows (design review I7): with the data path empty
# between subframes in DATA and no subframe certain, the host is stopped
# (end_pending), and once it cannot be open the state goes to CLOSE by
# clearing state[1] and state[2] with the reset term of their data inputs
gate end_part  nor3_1   A=_01997_ B=_02454_ C=_01993_ Y=eco_1_4_end_part
gate pending_n nand2_1  A=eco_1_4_end_part B=_04946_ Y=eco_1_4_pending_n
gate pending   xnor2_1  A=eco_1_4_pending_n Y=eco_1_4_end_pending
gate stop      o21ai_1  A1=eco_1_4_pending_n A2=_01994_ B1=_01323_ Y=eco_1_4_stop
loads net4383 eco_1_4_stop _31300_/B1 _31305_/B1

# closing, from the move to CLOSE until the PHY accepts the close beat, on a
# scan flop of chain 1 between drop_owed and state[2]
gate accepted_n xnor2_1 A=u_tx_mux.end_accepted Y=eco_1_4_end_accepted_n
gate closing_n a22oi_1  A1=eco_1_4_closing A2=eco_1_4_end_accepted_n B1=eco_1_4_stop B2=eco_1_4_stop Y=eco_1_4_closing_n
gate closing_next a221oi_1 A1=eco_1_4_closing_n A2=eco_1_4_closing_n C1=net4383 Y=eco_1_4_closing_next
gate closing   sdfrbpq_1 D=eco_1_4_closing_next CLK=clknet_leaf_51__00515_ RESET_B=eco_1_4_high SCE=net4530 SCD=eco_1_4_drop_owed Q=eco_1_4_closing

# The close beat's acceptance ends our data frame at the window
gate data_end  mux2_1   A0=u_tx_mux.data_end_accepted A1=u_tx_mux.end_accepted S=eco_1_4_closing X=eco_1_4_tx_data_end
loads u_tx_mux.data_end_accepted eco_1_4_tx_data_end _31857_/B _31998_/A1

# The host is stopped while the end is pending and while closing: the data
# input of host_tx_ready takes a 0 (the mux2's A1 on its tie net)
gate stop_host mux2_1   A0=eco_1_4_end_pending A1=eco_1_4_high S=eco_1_4_closing X=eco_1_4_stop_host
driver _16314_ _32218_/Y eco_1_4_host_ready_old
gate host_ready mux2_1  A0=eco_1_4_host_ready_old S=eco_1_4_stop_host X=_16314_
