Clock tree at each corner
=========================

Written by make check-clock-tree (checks/clock_tree.tcl, checks/clock_leaves.tcl) from the routed design in build/pnr_x2 at commit 4a9d9ac.
Times are late rising arrivals at the clock pins in ns, with the parasitics of each corner's extraction.
The check fails where the skew between flops exceeds 0.36 ns.

============= ===== ====== ====== ====== ====== ===== ====== ======
Corner        Flops Least  Mean   Most   Skew   SRAMs Least  Most
============= ===== ====== ====== ====== ====== ===== ====== ======
ss_100C_1v60  10748  3.686  3.806  3.969  0.284    32  3.691  3.870
tt_025C_1v80  10748  2.024  2.107  2.220  0.196    32  2.041  2.147
ff_n40C_1v95  10748  1.338  1.397  1.485  0.146    32  1.352  1.426
============= ===== ====== ====== ====== ====== ===== ====== ======

* ss_100C_1v60: earliest flop u_run_max.entry_index[3]$_DFFE_PP_/CLK, latest g_bank[11].g_port[0].g_lane.u_lane.base_sample[14]$_DFF_P_/CLK
* tt_025C_1v80: earliest flop u_ingress.g_staged[16].row_data[0]$_DFF_P_/CLK, latest g_bank[0].g_port[1].g_lane.u_lane.base_difference[2]$_DFF_P_/CLK
* ff_n40C_1v95: earliest flop u_ingress.g_staged[16].row_data[0]$_DFF_P_/CLK, latest g_bank[1].u_bank.read1_data[22]$_DFF_P_/CLK

Clock leaves at tt
------------------

1083 leaves drive 10748 register and SRAM clock pins: 334 on the ungated clock and 749 behind clock gates. The slew is the worst transition at a leaf's sinks, the wire its routed length.

================== ===== ======= ======== ============ ============= ========== ===========
Leaves             Count Sinks   Wire um  Load fF      Slew ps       135-150 ps Over 150 ps
================== ===== ======= ======== ============ ============= ========== ===========
ungated clock      334   1 to 18 3 to 347 2.3 to 69.2  27.8 to 132.2 0          0
behind clock gates 749   1 to 36 4 to 405 2.5 to 111.4 23.5 to 128.5 0          0
all                1083  1 to 36 3 to 405 2.3 to 111.4 23.5 to 132.2 0          0
================== ===== ======= ======== ============ ============= ========== ===========

0 leaves lie within 10% of the 150 ps limit and 0 above it. The worst 5:

=========================== ======== =================================== ===== ======= ======= ======= =============
Leaf net                    Driver   Branch                              Sinks Wire um Load fF Slew ps Sinks at (um)
=========================== ======== =================================== ===== ======= ======= ======= =============
clknet_leaf_42_clock_tap_13 clkbuf_4 clk                                 9     126     41.2    132.2   2724, 1217
clknet_leaf_46_clock_tap_13 clkbuf_8 clk                                 11    347     69.2    131.9   3148, 1313
clknet_leaf_43_clock_tap_13 clkbuf_4 clk                                 9     120     40.5    130.1   2789, 1234
clknet_leaf_4__01100_       buf_16   g_channel\[1\].g_gate.u_gate.u_cell 36    349     111.4   128.5   774, 482
clknet_leaf_0__01100_       buf_16   g_channel\[1\].g_gate.u_gate.u_cell 34    370     109.2   126.7   809, 386
=========================== ======== =================================== ===== ======= ======= ======= =============
