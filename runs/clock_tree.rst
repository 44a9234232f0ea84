Clock tree at each corner
=========================

Written by make check-clock-tree (checks/clock_tree.tcl) from the routed design of commit c69e2d1.
Times are late rising arrivals at the clock pins in ns, with the parasitics of each corner's extraction.
The check fails where the skew between flops exceeds 0.36 ns.

============= ===== ====== ====== ====== ====== ===== ====== ======
Corner        Flops Least  Mean   Most   Skew   SRAMs Least  Most
============= ===== ====== ====== ====== ====== ===== ====== ======
ss_100C_1v60   7523  3.479  3.681  3.805  0.326    16  3.508  3.749
tt_025C_1v80   7523  1.903  2.006  2.076  0.173    16  1.917  2.037
ff_n40C_1v95   7523  1.233  1.313  1.361  0.128    16  1.253  1.332
============= ===== ====== ====== ====== ====== ===== ====== ======

* ss_100C_1v60: earliest flop g_bank[0].u_bank.address1[3]$_DFF_P_/CLK, latest g_bank[5].u_bank.data0[25]$_DFF_P_/CLK
* tt_025C_1v80: earliest flop g_bank[1].g_port[1].g_lane.u_lane.base_sample[15]$_DFF_P_/CLK, latest g_bank[5].u_bank.data0[25]$_DFF_P_/CLK
* ff_n40C_1v95: earliest flop u_line_sum.east_outer[0]$_DFF_P_/CLK, latest g_bank[5].u_bank.data0[25]$_DFF_P_/CLK
