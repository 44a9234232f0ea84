# Edge-peak flag in status bit 31, on top of the rounding change. Counted against the
# spares that eco1 leaves; no layout is made of it.

# The peak search starts on an edge speed: idle & start is _28572_'s !(idle & start),
# and _16410_ gives !edge_speed, both in the base.
gate nor2 A=_28572_/Y B=_16410_/X Y=set

# The status word is sent: transfer & beat == 0, with _15965_ giving !transfer.
gate nor2 A=u_egress.beat[0]$_DFFE_PP0P_/Q B=u_egress.beat[1]$_DFFE_PP0P_/Q Y=zero01
gate nor2 A=u_egress.beat[2]$_DFFE_PP0P_/Q B=u_egress.beat[3]$_DFFE_PP0P_/Q Y=zero23
gate nor2 A=u_egress.beat[4]$_DFFE_PP0P_/Q B=u_egress.beat[5]$_DFFE_PP0P_/Q Y=zero45
gate nand2 A=zero01 B=zero23 Y=low_n
# An a21oi with A2 on its cluster's HI is a nor2: the result packet's clusters hold
# four nor2 within reach, and this map needs five.
gate a21oi A1=low_n A2=HI B1=u_egress.beat[6]$_DFFE_PP0P_/Q Y=zero0123_6
gate nand2 A=zero0123_6 B=zero45 Y=zero_n
gate or2 A=_15965_/Y B=zero_n X=sent_n

# Flag: set | (flag & !sent), with the block's reset from the peak search's own branch.
gate a21oi A1=flag A2=sent_n B1=set Y=next_n
gate inv A=next_n Y=next
gate sdfrtp D=next RESET_B=u_peak.done$_DFF_PP0_/RESET_B Q=flag

# Status bit 31 takes the flag with the status word, where it now takes 0.
gate and2 A=u_peak.done$_DFF_PP0_/Q B=flag X=status31
move u_egress.out_data[31]$_DFF_P_/D status31
