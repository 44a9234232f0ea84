Clock tree at each corner
=========================

Written by make check-clock-tree (checks/clock_tree.tcl) from the routed design of commit d0e9c45.
Times are late rising arrivals at the clock pins in ns, with the parasitics of each corner's extraction.

============= ===== ====== ====== ====== ====== ===== ====== ======
Corner        Flops Least  Mean   Most   Skew   SRAMs Least  Most
============= ===== ====== ====== ====== ====== ===== ====== ======
ss_100C_1v60   7523  3.524  3.701  3.873  0.348    16  3.631  3.873
tt_025C_1v80   7523  1.919  2.009  2.120  0.202    16  1.976  2.120
ff_n40C_1v95   7523  1.255  1.319  1.395  0.140    16  1.297  1.395
============= ===== ====== ====== ====== ====== ===== ====== ======

* ss_100C_1v60: earliest flop g_bank[0].g_port[1].g_lane.u_lane.base_difference[12]$_DFF_P_/CLK, latest g_bank[0].u_bank.u_macro/clk1
* tt_025C_1v80: earliest flop g_bank[0].g_port[1].g_lane.u_lane.base_difference[12]$_DFF_P_/CLK, latest g_bank[0].u_bank.u_macro/clk1
* ff_n40C_1v95: earliest flop g_bank[0].g_port[1].g_lane.u_lane.base_difference[12]$_DFF_P_/CLK, latest g_bank[0].u_bank.u_macro/clk1
