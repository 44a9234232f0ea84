First synthesis and the lane count
==================================

Run: ``make synth`` at commit 8d4ce3f (RTL of commit 7250f71), slow corner
ss_100C_1v60, 12.0 ns, registers kept, clock gates held.

================================ ============== ==============
Figure                           LANES = 16     LANES = 8
================================ ============== ==============
Standard cells                   20,439         14,954
Without buffers and ties         20,429         14,945
Registers                        7,507          6,526
Clock gates                      107            107
Standard-cell area (um2)         258,059        200,376
With the eight macros (um2)      2,534,366      2,476,684
Placed cells, estimated x 1.15   about 23,500   about 17,200
================================ ============== ==============

The factor of 1.15 for scan replacement, taps, repair buffers and the clock
tree is an assumption until the first placement measures it.

Decision
--------

We keep ``LANES = 16``. Both lane counts land well under the planned 38,000
placed cells, and 16 is the nearer. The design is about 40% smaller than the
plan assumed, mostly because the lanes' address stages need only shifted slope
copies and the interpolation multiplier is 17 x 6 bits. Nothing was added to
reach the planned size, and no function was cut.

The synthesis path report (ideal clocks, wires by fan-out) showed these long
paths at 12.0 ns, to be judged again after placement:

========================================================== =========
Path                                                       Slack (ns)
========================================================== =========
``u_peak.remainder`` to ``u_peak.remainder`` (divider)     -1.00
``u_peak.lower`` to ``remainder`` / ``divisor``            -0.93
lane ``base_fraction`` to ``value`` (interpolation)        -0.68
lane ``value`` to ``u_line_sum`` pair sum                  -0.43
``u_peak.state`` to ``u_egress.out_data``                  -0.39
``u_addr_gen.hop_slope`` to bank ``select1_n``             -0.39
========================================================== =========

The running-maximum loop had about 2.5 ns of slack at 12.0 ns, 0.49 ns short
of the 3.0 ns kept for the rounding change.
