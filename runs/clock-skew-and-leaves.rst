Clock tree at each corner
=========================

Written by make check-clock-tree (checks/clock_tree.tcl, checks/clock_leaves.tcl) from the routed design in build/pnr at commit a1ac624.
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

Clock leaves at tt
------------------

670 leaves drive 7523 register and SRAM clock pins: 149 on the ungated clock and 521 behind clock gates. The slew is the worst transition at a leaf's sinks, the wire its routed length.

================== ===== ======= ======== =========== ============= ========== ===========
Leaves             Count Sinks   Wire um  Load fF     Slew ps       135-150 ps Over 150 ps
================== ===== ======= ======== =========== ============= ========== ===========
ungated clock      149   1 to 28 9 to 476 8.0 to 92.3 43.4 to 123.3 0          0
behind clock gates 521   1 to 31 6 to 376 5.1 to 95.4 25.9 to 114.6 0          0
all                670   1 to 31 6 to 476 5.1 to 95.4 25.9 to 123.3 0          0
================== ===== ======= ======== =========== ============= ========== ===========

0 leaves lie within 10% of the 150 ps limit and 0 above it. The worst 5:

========================== ======== =================================== ===== ======= ======= ======= =============
Leaf net                   Driver   Branch                              Sinks Wire um Load fF Slew ps Sinks at (um)
========================== ======== =================================== ===== ======= ======= ======= =============
clknet_leaf_2_clock_tap_7  clkbuf_8 clk                                 17    187     65.9    123.3   4028, 229
clknet_leaf_53_clock_tap_4 clkbuf_8 clk                                 16    138     61.6    116.9   2613, 1015
clknet_leaf_8__00580_      buf_16   g_channel\[5\].g_gate.u_gate.u_cell 31    224     95.4    114.6   3230, 484
clknet_leaf_54_clock_tap_4 clkbuf_8 clk                                 18    153     60.0    114.0   2630, 987
clknet_leaf_10__00580_     buf_16   g_channel\[5\].g_gate.u_gate.u_cell 22    274     94.3    113.8   3241, 284
========================== ======== =================================== ===== ======= ======= ======= =============
