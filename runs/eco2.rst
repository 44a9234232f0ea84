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

===================================== ============ ============ ============
Figure                                Base         First run    Second run
===================================== ============ ============ ============
Placed cells (no fill, tap or decap)  25,491       25,540       25,507
Cells added / moved / removed         .            254 / 0 / 205 97 / 0 / 81
Nets rerouted                         .            377          188
Router violations                     0            0            0
Setup WNS, ss, extracted (ns)         1.071        1.071        0.802
Root endpoints, worst (ns)            1.52         1.07         0.80
Hold WNS, ff, extracted (ns)          0.089        0.089        0.089
Cell area (um2)                       354,220      354,485      354,410
===================================== ============ ============ ============

Slack is against the flow constraints (``make eco2-reports``), which bind the
root endpoints to 9.0 ns, so 0.80 ns there is 3.80 ns at the 12.0 ns period. The
worst endpoint of the second run is ``u_line_sum.partial[19]``. The added cells
are 0.38% of the placed cells by our count of the DEF, one antenna diode among
them.

* Equivalence of ``build/eco2/pnr/final.v`` against the eco2 RTL: the proof passes.
* Scan shift through the 8 chains with the new listing: pass, 7,508 flops.

Not checked
-----------

The sign-off run of ``signoff/swe_radon-eco2.toml`` has not been made, so the
frozen check, the 1% goal as sign-off counts it, DRC, LVS and IR drop are open.

Sign-off
--------

``make eco2-signoff ECO_SIGNOFF_FLAGS=--record`` on the second layout (base
snapshot of c69e2d1) failed only the clock check::

  FAIL  clocks       8 of 10 items passed
        fail slew/func/tt_025C_1v80: 157.91 ps (at most 150), u_peak.edge_peak$_DFFE_PP0P_/CLK; 12 of 7508 pins over

The new flop joined the leaf of ``u_peak.divisor[22]``, which then drives 12
sinks, and its slew at typical rose over 150 ps. All other checks passed:
setup +1.329 ns at ss, hold +0.099 ns at ff, 96 cells added and 81 removed by
sign-off's count, 0 moved, drop 0.60%. A try that took the least loaded leaf
among the forty nearest scan registers of any module picked a lane leaf behind
a channel clock gate, and the equivalence check then gave no answer (exit 2),
so it was dropped. The fix is to choose among ungated leaves with room, or to
take the leaf buffer's spare drive into account. Both items stand in
``signoff/pending``. Because the run failed, it wrote no figure rows.
