# Edge-peak flag in status bit 31, on top of the rounding change, in metal only on
# compact-eco1's routed layout, with the spares that eco1 leaves (doc/plan.rst, The
# edge-peak flag in metal only). The names of new nets start with eco2_.

# The peak search starts on an edge speed: idle & start is _28572_'s !(idle & start),
# and _16410_ gives !edge_speed, both in the base.
gate nor2 A=_28572_/Y B=_16410_/X Y=eco2_set

# The status word is sent: transfer & beat == 0, with _15965_ giving !transfer.
gate nor2 A=u_egress.beat[0]$_DFFE_PP0P_/Q B=u_egress.beat[1]$_DFFE_PP0P_/Q Y=eco2_zero01
gate nor2 A=u_egress.beat[2]$_DFFE_PP0P_/Q B=u_egress.beat[3]$_DFFE_PP0P_/Q Y=eco2_zero23
gate nor2 A=u_egress.beat[4]$_DFFE_PP0P_/Q B=u_egress.beat[5]$_DFFE_PP0P_/Q Y=eco2_zero45
gate nand2 A=eco2_zero01 B=eco2_zero23 Y=eco2_low_n
# An a21oi with A2 on its cluster's HI is a nor2: the result packet's clusters hold
# four nor2 within reach, and this map needs five.
gate a21oi A1=eco2_low_n A2=HI B1=u_egress.beat[6]$_DFFE_PP0P_/Q Y=eco2_zero0123_6
gate nand2 A=eco2_zero0123_6 B=eco2_zero45 Y=eco2_zero_n
gate or2 A=_15965_/Y B=eco2_zero_n X=eco2_sent_n

# Flag: set | (flag & !sent), with the block's reset from the peak search's own branch.
gate a21oi A1=eco2_flag A2=eco2_sent_n B1=eco2_set Y=eco2_next_n
gate inv A=eco2_next_n Y=eco2_next
gate sdfrtp D=eco2_next RESET_B=u_peak.done$_DFF_PP0_/RESET_B Q=eco2_flag register=u_peak.edge_peak

# Status bit 31 takes the flag with the status word, where it now takes 0.
gate and2 A=u_peak.done$_DFF_PP0_/Q B=eco2_flag X=eco2_status31
move u_egress.out_data[31]$_DFF_P_/D eco2_status31
