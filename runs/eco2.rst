Layout change eco2: edge-peak flag
==================================

Run: ``make eco2-layout eco2-equiv eco2-scan eco2-reports`` at commit 6972ec5,
on the same base snapshot as ``runs/eco1.rst`` (the routed base of commit
c69e2d1).

eco2 holds eco1 and adds ``u_peak.edge_peak`` with its set and clear logic and
the path into ``u_egress.out_data[31]``. The new register becomes an ``sdfrtp``
like the other flops. It takes the clock leaf ``clknet_leaf_46_clock_tap_4`` of
the nearest ``u_peak`` register (``u_peak.divisor[22]``) and follows that
register in scan chain 3, which grows from 938 to 939 flops. Repair put one
hold buffer on its scan input.

The first run (commit 91391d3) copied every gate whose structure the base
lacked, 173 of them, because synthesis of the revision lays out the whole root
cone afresh. With repair and two diodes that made 254 added cells, 0.99% of the
placed cells, too close to the 1% goal. The patch now also takes a net from the
base wherever its values under 4,096 random words on the registers match, and
copies 85 gates. A first try with 256 even words matched high sum bits that
differ only through long carries, and the equivalence check caught it: it
gave no answer (exit 2) and named the data of one register of the root cone as
different.

Half of the 4,096 words are now biased to mostly ones or mostly zeros, and the
proof passes.

Results
-------

==================================== ======= ============= ===========
Figure                               Base    First run     Second run
==================================== ======= ============= ===========
Placed cells (no fill, tap or decap) 25,491  25,540        25,507
Cells added / moved / removed        .       254 / 0 / 205 97 / 0 / 81
Nets rerouted                        .       377           188
Router violations                    0       0             0
Setup WNS, ss, extracted (ns)        1.071   1.071         0.802
Root endpoints, worst (ns)           1.52    1.07          0.80
Hold WNS, ff, extracted (ns)         0.089   0.089         0.089
Cell area (um2)                      354,220 354,485       354,410
==================================== ======= ============= ===========

Slack is against the flow constraints (``make eco2-reports``), which bind the
root endpoints to 9.0 ns, so 0.80 ns there is 3.80 ns at the 12.0 ns period. The
worst endpoint of the second run is ``u_line_sum.partial[19]``. The added cells
are 0.38% of the placed cells by our count of the DEF, one antenna diode among
them.

* Equivalence of ``build/eco2/pnr/final.v`` against the eco2 RTL: the proof passes.
* Scan shift through the 8 chains with the new listing: pass, 7,508 flops.

First sign-off and the clock leaf
---------------------------------

``make eco2-signoff ECO_SIGNOFF_FLAGS=--record`` on the second layout (base
snapshot of c69e2d1) failed only the clock check::

  FAIL  clocks       8 of 10 items passed
        fail slew/func/tt_025C_1v80: 157.91 ps (at most 150), u_peak.edge_peak$_DFFE_PP0P_/CLK; 12 of 7508 pins over

The script had hung the new flop on the leaf of the nearest ``u_peak``
register, ``clknet_leaf_46_clock_tap_4``, a ``clkbuf_8`` with 11 sinks at
85.3 ps in the base. The load was not the cause. The flop had been placed at the
centre of its data pins, about 390 um south-west of that leaf's sinks, so the
leaf's routed wire grew from 133 um to 494 um. A try that took the least loaded
leaf among the forty nearest scan registers of any module picked a lane leaf
behind a channel clock gate, which is not the flop's clock, and the equivalence
check then gave no answer (exit 2).

The base tree at tt (``runs/clock-skew-and-leaves.rst``, commit 6eec787) has 670 leaves,
the worst at 123.3 ps, and none within 10% of 150 ps, so it leaves room and the
base needs no change. The layout-change script now chooses the leaf by the rule
in the implementation plan (section Late changes): the branch that synthesis of
the revision gives the register (here ``clk``, ungated), leaves within 400 um of
its first position, a slew at tt projected with one more sink and 25 um of wire
under 135 ps, nearest first. The flop is then placed beside that leaf's nearest
scan register and follows it in its chain.

=========================================== ================ ===============
Figure                                      Leaf 46 (old)    Leaf 38 (rule)
=========================================== ================ ===============
Sinks with the new flop                     12               16
Routed wire of the leaf (um)                133 to 494       175 to 186
Slew at tt, base, own extraction (ps)       85.3             112.4
Slew at tt, projected (ps)                  .                120.6
Slew at tt, after the change (ps)           157.9 (sign-off) 119.1 (own)
Worst clock pin slew at tt, sign-off (ps)   157.9            121.5 (base's)
=========================================== ================ ===============

The script prints its choice::

  eco: u_peak.edge_peak$_DFFE_PP0P_ joins clknet_leaf_38_clock_tap_4 (112.4 ps, projected 120.6 ps) beside g_bank\[3\].u_bank.data0\[31\]$_DFF_P_, 231 um from its first position

The flop now sits in chain 3 behind ``g_bank[3].u_bank.data0[31]``. The
layout adds 96 cells and removes 81, moves none (0.38%), and the proof of
equivalence to the eco2 RTL and the shift through all 8 chains (7,508 flops)
pass. Sign-off of this layout (commit 6eec787) passed every check of the design,
clock slew 121.5 ps at tt, setup +1.329 ns at ss and hold +0.099 ns at ff, and
failed only on the two rows of ``signoff/pending`` under which nothing failed
any more, and on the missing row of figures. Both rows were removed. The whole
sign-off of all three revisions from a clean checkout is in
``runs/signoff-all.rst``.
