# Release 1.4: the fix of design review G9 as gates on release 1.3's spares
#
# gate NAME KIND PIN=NET ...     a spare of KIND takes the pins named; its other
#                                inputs stay on their tie net
# driver NET CELL/PIN NEW        the driver leaves NET for NEW, and NET keeps its
#                                loads for a gate to drive
# loads NET NEW CELL/PIN ...     the loads leave NET for NEW
#
# Nets of release 1.3's database: _06171_ is not peeked, _06175_ the abort,
# net3304 the core reset (active high)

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
loads u_tx_mux.state[1] eco_1_4_drop_owed u_tx_mux.state[2]$_SDFFE_PP0P_/SCD
gate owed_next a21oi_1  A1=eco_1_4_owed_n A2=eco_1_4_owed_n B1=net3304 Y=eco_1_4_owed_next
gate high      inv_1    Y=eco_1_4_high
