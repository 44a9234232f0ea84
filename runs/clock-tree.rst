Clock trunk, clock gates and tap balance
========================================

Runs: ``make cts`` and ``make finish`` on the placed design of the 0.20
synthesis derate, slow and fast corners (ss_100C_1v60 and ff_n40C_1v95 with the
SRAM's run-time view in both), commits 19337b9 to 50db5b4. Skew figures at
placement come from the tree builder's estimate, routed ones from
``make check-clock-tree`` with each corner's extraction.

The trunk follows the plan. Two ``clkbuf_16`` beside the clock pin drive the
east and west halves of a wire along the south strip, and a ``clkbuf_16`` tap
stands at the foot of each channel and in each end region, 24 um below the macro
row. Every sink moves to the tap of the gap it lies in, cut at the macros'
centre lines, and the tree builder works below the taps only
(``clock_tree_synthesis -clk_nets``). The SRAM clock pins leave the net while
the tree is built and then join the leaf that clocks most of the flops
capturing that port's read data.

The first build listed the taps and the 107 clock-gate outputs in one call. The
gated branches came out up to 4.3 ns after the free-running flops of the same
tap::

  [INFO CTS-0901]  Latency 2357.6 - 2365.3 ps, skew 7.6 ps ... wire 4562 um   (g_channel[0] gate)
  network latency g_bank[7].u_bank.data0[4]$_DFF_P_/CLK              0.81
  network latency g_bank[0].g_port[1].g_lane.u_lane.base_sample[0]   5.09

The placer had left the lane gates by their enable logic in the central
channel, up to 1.3 mm from their registers (``g_channel[1]`` at x = 1965 um for
registers around x = 677 um). Each gate now moves to the centre of its
registers before the tree. The gated nets are built first and the taps second,
so that the tap trees see the delay behind the gates, and within each tap the
gated and free-running registers then lie within 0.1 ns of each other. The taps
still ended apart, from 2.09 ns at the east end to 3.66 ns at the central tap,
which holds 4,700 of the 7,523 flops. A last step puts ``clkbuf_2`` cells in
front of the early taps, one a round, until each tap's mean arrival is within
half a buffer of the central tap's. That took 32 buffers, nine of them at the
east end.

We also built the tree from the clock root with the gates moved, as the
fallback. It kept the gated branches of the ingress 3 ns early (1.66 to 4.95 ns
at placement) and started 1.1 ns short of setup, so the trunk stays.

================================ ========= ========= ========= ========== =========
Tree                             Skew ss   Skew ff   Setup WNS Hold WNS   Stage
                                 (ns)      (ns)      (ns)      (ns)
================================ ========= ========= ========= ========== =========
Taps and gates in one call       4.28      n/a       -1.51     n/a        placed,
                                                                          before repair
From the root, gates moved       3.29      n/a       -1.12     -4.20      placed,
                                                                          before repair
Taps after gates, gates moved    1.663     0.584     +0.986    +0.098     routed
As above with tap balance        0.348     0.140     +0.481    +0.087     routed
================================ ========= ========= ========= ========== =========

Setup falls with the balance because the early taps are now as late as the
central one, 3.7 ns at ss, and the 5% derate acts on the whole insertion delay.
It still meets with 0.48 ns to spare.

Not checked here: the sign-off clocks check of port registers against the mean
arrival, which the full sign-off run judges.
