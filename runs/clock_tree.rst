Clock tree at each corner
=========================

Written by make check-clock-tree (checks/clock_tree.tcl) from the routed design of commit c1f1557.
Times are late rising arrivals at the clock pins in ns, with the parasitics of each corner's extraction.
The check fails where the skew between flops exceeds 0.36 ns.

============= ===== ====== ====== ====== ====== ===== ====== ======
Corner        Flops Least  Mean   Most   Skew   SRAMs Least  Most
============= ===== ====== ====== ====== ====== ===== ====== ======
ss_100C_1v60   7523  3.461  3.658  3.784  0.323    16  3.491  3.721
tt_025C_1v80   7523  1.891  1.990  2.058  0.166    16  1.905  2.016
ff_n40C_1v95   7523  1.233  1.307  1.353  0.120    16  1.249  1.320
============= ===== ====== ====== ====== ====== ===== ====== ======

* ss_100C_1v60: earliest flop g_bank[0].u_bank.address1[3]$_DFF_P_/CLK, latest u_run_max.g_entry[35].stored_maximum[11]$_DFF_P_/CLK
* tt_025C_1v80: earliest flop g_bank[1].g_port[1].g_lane.u_lane.address_in_range$_DFF_P_/CLK, latest g_bank[5].u_bank.data0[25]$_DFF_P_/CLK
* ff_n40C_1v95: earliest flop g_bank[1].g_port[1].g_lane.u_lane.address_in_range$_DFF_P_/CLK, latest g_bank[5].u_bank.data0[25]$_DFF_P_/CLK
