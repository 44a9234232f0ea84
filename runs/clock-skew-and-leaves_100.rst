Clock tree at each corner
=========================

Written by make check-clock-tree (checks/clock_tree.tcl, checks/clock_leaves.tcl) from the routed design in build/pnr_100 at commit 052686c.
Times are late rising arrivals at the clock pins in ns, with the parasitics of each corner's extraction.
The check fails where the skew between flops exceeds 0.30 ns.

============= ===== ====== ====== ====== ====== ===== ====== ======
Corner        Flops Least  Mean   Most   Skew   SRAMs Least  Most
============= ===== ====== ====== ====== ====== ===== ====== ======
ss_100C_1v60   7523  3.673  3.814  3.959  0.286    16  3.696  3.887
tt_025C_1v80   7523  1.992  2.072  2.171  0.179    16  2.017  2.118
ff_n40C_1v95   7523  1.305  1.359  1.428  0.123    16  1.325  1.393
============= ===== ====== ====== ====== ====== ===== ====== ======

* ss_100C_1v60: earliest flop u_line_sum.west_sum[0]$_DFF_P_/CLK, latest g_bank[7].g_port[1].g_lane.u_lane.value[3]$_DFF_P_/CLK
* tt_025C_1v80: earliest flop u_line_sum.west_sum[0]$_DFF_P_/CLK, latest g_bank[7].g_port[1].g_lane.u_lane.value[3]$_DFF_P_/CLK
* ff_n40C_1v95: earliest flop u_line_sum.west_sum[0]$_DFF_P_/CLK, latest g_bank[7].g_port[1].g_lane.u_lane.value[3]$_DFF_P_/CLK

Clock leaves at tt
------------------

688 leaves drive 7523 register and SRAM clock pins: 131 on the ungated clock and 557 behind clock gates. The slew is the worst transition at a leaf's sinks, the wire its routed length.

================== ===== ======= ======== =========== ============= ========== ===========
Leaves             Count Sinks   Wire um  Load fF     Slew ps       135-150 ps Over 150 ps
================== ===== ======= ======== =========== ============= ========== ===========
ungated clock      131   1 to 23 9 to 467 5.1 to 80.9 34.6 to 107.0 0          0
behind clock gates 557   1 to 30 5 to 448 2.7 to 96.9 20.6 to 114.9 0          0
all                688   1 to 30 5 to 467 2.7 to 96.9 20.6 to 114.9 0          0
================== ===== ======= ======== =========== ============= ========== ===========

0 leaves lie within 10% of the 150 ps limit and 0 above it. The worst 5:

====================== ====== =================================== ===== ======= ======= ======= =============
Leaf net               Driver Branch                              Sinks Wire um Load fF Slew ps Sinks at (um)
====================== ====== =================================== ===== ======= ======= ======= =============
clknet_leaf_29__00588_ buf_16 u_ingress.u_active_gate.u_cell      27    266     96.4    114.9   2667, 95
clknet_leaf_1__00580_  buf_16 g_channel\[5\].g_gate.u_gate.u_cell 26    276     96.9    114.3   3162, 502
clknet_leaf_30__00588_ buf_16 u_ingress.u_active_gate.u_cell      27    256     92.9    111.9   2610, 125
clknet_leaf_24__00588_ buf_16 u_ingress.u_active_gate.u_cell      28    236     92.6    111.2   2606, 34
clknet_leaf_3__00588_  buf_16 u_ingress.u_active_gate.u_cell      27    256     93.5    111.0   2380, 80
====================== ====== =================================== ===== ======= ======= ======= =============
