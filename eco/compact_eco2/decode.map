# Fallback mapping of the edge-peak flag (doc/plan.rst, The edge-peak flag in metal
# only): another cone cut. The derivative already decodes beat[6:1] == 0 in _16655_
# (a nor3b_1, net _01317_), so status_sent is transfer & !beat[0] & _01317_.

gate nor2 A=_28572_/Y B=_16410_/X Y=eco2_set

# !beat[0] & transfer, with _15965_ giving !transfer, then !(that & beat[6:1] == 0).
gate nor2 A=u_egress.beat[0]$_DFFE_PP0P_/Q B=_15965_/Y Y=eco2_first
gate nand2 A=eco2_first B=_16655_/Y Y=eco2_sent_n

gate a21oi A1=eco2_flag A2=eco2_sent_n B1=eco2_set Y=eco2_next_n
gate inv A=eco2_next_n Y=eco2_next
gate sdfrtp D=eco2_next RESET_B=u_peak.done$_DFF_PP0_/RESET_B Q=eco2_flag register=u_peak.edge_peak

gate and2 A=u_peak.done$_DFF_PP0_/Q B=eco2_flag X=eco2_status31
move u_egress.out_data[31]$_DFF_P_/D eco2_status31
