Clock tree at each corner
=========================

Written by make check-clock-tree (checks/clock_tree.tcl, checks/clock_leaves.tcl) from the routed design in build/pnr_compact at commit 296ca7c.
Times are late rising arrivals at the clock pins in ns, with the parasitics of each corner's extraction.
The check fails where the skew between flops exceeds 0.36 ns.

============= ===== ====== ====== ====== ====== ===== ====== ======
Corner        Flops Least  Mean   Most   Skew   SRAMs Least  Most
============= ===== ====== ====== ====== ====== ===== ====== ======
ss_100C_1v60   7523  3.427  3.558  3.715  0.289    16  3.473  3.662
tt_025C_1v80   7523  1.867  1.944  2.033  0.167    16  1.890  2.012
ff_n40C_1v95   7523  1.213  1.275  1.342  0.128    16  1.233  1.327
============= ===== ====== ====== ====== ====== ===== ====== ======

* ss_100C_1v60: earliest flop u_ingress.g_pair[3].pair_valid$_DFF_PP0_/CLK, latest u_line_sum.g_channel[0].g_sum.pair_sum[12]$_DFF_P_/CLK
* tt_025C_1v80: earliest flop u_run_max.g_entry[30].stored_maximum[12]$_DFF_P_/CLK, latest u_line_sum.g_channel[0].g_sum.pair_sum[12]$_DFF_P_/CLK
* ff_n40C_1v95: earliest flop u_run_max.g_entry[30].stored_maximum[12]$_DFF_P_/CLK, latest g_bank[0].g_port[1].g_lane.u_lane.base_difference[9]$_DFF_P_/CLK

Clock leaves at tt
------------------

745 leaves drive 7523 register and SRAM clock pins: 140 on the ungated clock and 605 behind clock gates. The slew is the worst transition at a leaf's sinks, the wire its routed length.

================== ===== ======= ========= ============ ============= ========== ===========
Leaves             Count Sinks   Wire um   Load fF      Slew ps       135-150 ps Over 150 ps
================== ===== ======= ========= ============ ============= ========== ===========
ungated clock      140   1 to 22 8 to 539  8.1 to 82.3  42.7 to 114.6 0          0
behind clock gates 605   1 to 28 17 to 813 5.5 to 100.4 26.5 to 118.6 0          0
all                745   1 to 28 8 to 813  5.5 to 100.4 26.5 to 118.6 0          0
================== ===== ======= ========= ============ ============= ========== ===========

0 leaves lie within 10% of the 150 ps limit and 0 above it. The worst 5:

========================== ======== =================================== ===== ======= ======= ======= =============
Leaf net                   Driver   Branch                              Sinks Wire um Load fF Slew ps Sinks at (um)
========================== ======== =================================== ===== ======= ======= ======= =============
clknet_leaf_7__00586_      buf_16   g_channel\[0\].g_gate.u_gate.u_cell 2     813     100.4   118.6   275, 710
clknet_leaf_26_clock_tap_3 clkbuf_8 clk                                 12    221     59.9    114.6   1346, 95
clknet_leaf_15__00583_     buf_16   g_channel\[1\].g_gate.u_gate.u_cell 3     590     92.9    111.3   836, 814
clknet_leaf_17__00588_     buf_16   u_ingress.u_active_gate.u_cell      23    268     90.8    109.9   1882, 31
clknet_leaf_14__00588_     buf_16   u_ingress.u_active_gate.u_cell      24    256     90.2    109.8   1796, 31
========================== ======== =================================== ===== ======= ======= ======= =============
