Clock tree at each corner
=========================

Written by make check-clock-tree (checks/clock_tree.tcl, checks/clock_leaves.tcl) from the routed design in build/pnr_compact at commit 66c7592.
Times are late rising arrivals at the clock pins in ns, with the parasitics of each corner's extraction.
The check fails where the skew between flops exceeds 0.36 ns.

============= ===== ====== ====== ====== ====== ===== ====== ======
Corner        Flops Least  Mean   Most   Skew   SRAMs Least  Most
============= ===== ====== ====== ====== ====== ===== ====== ======
ss_100C_1v60   7581  3.766  3.900  4.070  0.304    16  3.780  3.985
tt_025C_1v80   7581  2.077  2.161  2.265  0.188    16  2.092  2.209
ff_n40C_1v95   7581  1.365  1.422  1.491  0.126    16  1.375  1.458
============= ===== ====== ====== ====== ====== ===== ====== ======

* ss_100C_1v60: earliest flop u_run_max.g_entry[63].stored_time[3]$_DFF_P_/CLK, latest u_run_max.g_entry[55].stored_maximum[8]$_DFF_P_/CLK
* tt_025C_1v80: earliest flop g_bank[2].g_port[1].g_lane.u_lane.value[20]$_DFF_P_/CLK, latest u_ingress.active_table[571]$_DFF_P_/CLK
* ff_n40C_1v95: earliest flop u_run_max.g_entry[60].stored_time[0]$_DFF_P_/CLK, latest u_ingress.active_table[571]$_DFF_P_/CLK

Clock leaves at tt
------------------

810 leaves drive 7581 register and SRAM clock pins: 131 on the ungated clock and 679 behind clock gates. The slew is the worst transition at a leaf's sinks, the wire its routed length.

================== ===== ======= ======== =========== ============= ========== ===========
Leaves             Count Sinks   Wire um  Load fF     Slew ps       135-150 ps Over 150 ps
================== ===== ======= ======== =========== ============= ========== ===========
ungated clock      131   1 to 31 8 to 476 7.9 to 95.9 42.5 to 117.8 0          0
behind clock gates 679   1 to 29 4 to 500 3.6 to 89.2 23.3 to 109.8 0          0
all                810   1 to 31 4 to 500 3.6 to 95.9 23.3 to 117.8 0          0
================== ===== ======= ======== =========== ============= ========== ===========

0 leaves lie within 10% of the 150 ps limit and 0 above it. The worst 5:

========================== ========= =================================== ===== ======= ======= ======= =============
Leaf net                   Driver    Branch                              Sinks Wire um Load fF Slew ps Sinks at (um)
========================== ========= =================================== ===== ======= ======= ======= =============
clknet_leaf_41_clock_tap_4 clkbuf_8  clk                                 4     415     59.6    117.8   2055, 754
clknet_leaf_57_clock_tap_4 clkbuf_8  clk                                 14    199     60.4    114.6   2162, 899
clknet_leaf_6_clock_tap_5  clkbuf_16 clk                                 31    294     95.9    112.7   2592, 246
clknet_leaf_7_clock_tap_5  clkbuf_16 clk                                 31    267     93.2    110.0   2582, 322
clknet_leaf_11__00587_     buf_16    g_channel\[2\].g_gate.u_gate.u_cell 7     467     89.2    109.8   1078, 804
========================== ========= =================================== ===== ======= ======= ======= =============
