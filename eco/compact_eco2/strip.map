# Fallback mapping of the edge-peak flag (doc/plan.rst, The edge-peak flag in metal
# only): the same cone on the north strip's clusters alone, none of the central
# channel's, with the flag's next state as an and2 and a mux2 whose select is set.

gate nor2 A=_28572_/Y B=_16410_/X Y=eco2_set region=strip

gate nor2 A=u_egress.beat[0]$_DFFE_PP0P_/Q B=u_egress.beat[1]$_DFFE_PP0P_/Q Y=eco2_zero01 region=strip
gate nor2 A=u_egress.beat[2]$_DFFE_PP0P_/Q B=u_egress.beat[3]$_DFFE_PP0P_/Q Y=eco2_zero23 region=strip
gate nor2 A=u_egress.beat[4]$_DFFE_PP0P_/Q B=u_egress.beat[5]$_DFFE_PP0P_/Q Y=eco2_zero45 region=strip
gate nand2 A=eco2_zero01 B=eco2_zero23 Y=eco2_low_n region=strip
gate a21oi A1=eco2_low_n A2=HI B1=u_egress.beat[6]$_DFFE_PP0P_/Q Y=eco2_zero0123_6 region=strip
gate nand2 A=eco2_zero0123_6 B=eco2_zero45 Y=eco2_zero_n region=strip
gate or2 A=_15965_/Y B=eco2_zero_n X=eco2_sent_n region=strip

# Flag: set ? 1 : flag & !sent.
gate and2 A=eco2_flag B=eco2_sent_n X=eco2_hold region=strip
gate mux2 A0=eco2_hold A1=HI S=eco2_set X=eco2_next region=strip
gate sdfrtp D=eco2_next RESET_B=u_peak.done$_DFF_PP0_/RESET_B Q=eco2_flag register=u_peak.edge_peak region=strip

gate and2 A=u_peak.done$_DFF_PP0_/Q B=eco2_flag X=eco2_status31 region=strip
move u_egress.out_data[31]$_DFF_P_/D eco2_status31
