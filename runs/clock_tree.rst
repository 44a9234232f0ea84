Clock tree at each corner
=========================

Written by make check-clock-tree (checks/clock_tree.tcl) from the routed design of commit 9d8935c.
Times are late rising arrivals at the clock pins in ns, with the parasitics of each corner's extraction.
The check fails where the skew between flops exceeds 0.36 ns.

============= ===== ====== ====== ====== ====== ===== ====== ======
Corner        Flops Least  Mean   Most   Skew   SRAMs Least  Most
============= ===== ====== ====== ====== ====== ===== ====== ======
ss_100C_1v60   7523  3.479  3.664  3.799  0.320    16  3.504  3.732
tt_025C_1v80   7523  1.896  1.993  2.074  0.178    16  1.913  2.024
ff_n40C_1v95   7523  1.236  1.308  1.361  0.125    16  1.253  1.325
============= ===== ====== ====== ====== ====== ===== ====== ======

* ss_100C_1v60: earliest flop g_bank[0].u_bank.address1[3]$_DFF_P_/CLK, latest g_bank[5].u_bank.data0[25]$_DFF_P_/CLK
* tt_025C_1v80: earliest flop g_bank[1].g_port[1].g_lane.u_lane.base_sample[15]$_DFF_P_/CLK, latest g_bank[5].u_bank.data0[25]$_DFF_P_/CLK
* ff_n40C_1v95: earliest flop g_bank[1].g_port[1].g_lane.u_lane.address_in_range$_DFF_P_/CLK, latest g_bank[5].u_bank.data0[25]$_DFF_P_/CLK
