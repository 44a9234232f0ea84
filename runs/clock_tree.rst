Clock tree at each corner
=========================

Written by make check-clock-tree (checks/clock_tree.tcl) from the routed design of commit 7ae2c1a.
Times are late rising arrivals at the clock pins in ns, with the parasitics of each corner's extraction.
The check fails where the skew between flops exceeds 0.36 ns.

============= ===== ====== ====== ====== ====== ===== ====== ======
Corner        Flops Least  Mean   Most   Skew   SRAMs Least  Most
============= ===== ====== ====== ====== ====== ===== ====== ======
ss_100C_1v60   7523  3.479  3.674  3.789  0.310    16  3.507  3.728
tt_025C_1v80   7523  1.901  2.000  2.066  0.165    16  1.915  2.022
ff_n40C_1v95   7523  1.235  1.311  1.356  0.121    16  1.253  1.322
============= ===== ====== ====== ====== ====== ===== ====== ======

* ss_100C_1v60: earliest flop g_bank[0].u_bank.address1[3]$_DFF_P_/CLK, latest g_bank[5].u_bank.data0[25]$_DFF_P_/CLK
* tt_025C_1v80: earliest flop g_bank[1].g_port[1].g_lane.u_lane.base_sample[15]$_DFF_P_/CLK, latest g_bank[5].u_bank.data0[25]$_DFF_P_/CLK
* ff_n40C_1v95: earliest flop u_line_sum.east_outer[0]$_DFF_P_/CLK, latest g_bank[5].u_bank.data0[25]$_DFF_P_/CLK
