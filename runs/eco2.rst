Layout change eco2: edge-peak flag
==================================

Run: ``make eco2-layout eco2-equiv eco2-scan eco2-reports`` at commit 91391d3,
on the same base snapshot as ``runs/eco1.rst``.

eco2 holds eco1 and adds ``u_peak.edge_peak`` with its set and clear logic and
the path into ``u_egress.out_data[31]``. The patch copies 173 gates and the new
register, which becomes an ``sdfrtp`` like the other flops. It takes the clock
leaf ``clknet_leaf_46_clock_tap_4`` of the nearest ``u_peak`` register
(``u_peak.divisor[22]``) and follows that register in scan chain 3, which grows
from 938 to 939 flops. Repair put one hold buffer on its scan input.

Results
-------

===================================== ============ ============
Figure                                Base         eco2
===================================== ============ ============
Placed cells (no fill, tap or decap)  25,491       25,540
Cells added / moved / removed         .            254 / 0 / 205
Nets rerouted                         .            377
Router violations                     0            0
Setup WNS, ss, extracted (ns)         1.071        1.071
Root endpoints, worst (ns)            1.52         1.07
Hold WNS, ff, extracted (ns)          0.089        0.089
Cell area (um2)                       354,220      354,485
===================================== ============ ============

The added cells include two antenna diodes and are 0.99% of the placed cells by
our count, just inside the 1% goal. With the base's 0.05 ns repair margin eco2
added fewer buffers, but the root missed its 9.0 ns bound by 0.052 ns after
extraction::

  u_line_sum.partial[3]$_DFF_P_/D (sky130_fd_sc_hd__sdfxtp_2)   11.41   11.46   -0.05 (VIOLATED)

* Equivalence of ``build/eco2/pnr/final.v`` against the eco2 RTL: EQUIVALENT.
* Scan shift through the 8 chains with the new listing: pass, 7,508 flops.
* Reset recovery of the new flop: 0.25 ns of slack at its ``RESET_B``.

Not checked
-----------

The sign-off run of ``signoff/swe_radon-eco2.toml`` has not been made. The margin
on the 1% goal is too small to rely on, and fewer copied gates are the way to
widen it: most of the 173 repeat logic of the base that synthesis laid out
differently.
