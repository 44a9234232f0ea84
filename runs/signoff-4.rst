Third whole sign-off run
========================

Run: ``signoff run signoff/swe_radon.toml -j 4 --record --out
build/signoff/full`` on the routed design of commit c69e2d1, 21 minutes. It
renewed ``runs/signoff.csv``. Verdict::

  FAIL  electrical   17 of 19 items passed, 299 s
        fail slew/func/ss_100C_1v60: 176 pins over; worst g_bank[5].u_bank.u_macro/wmask0[0] 0.06991 ns (at most 0.05), g_bank[7].u_bank.u_macro/wmask0[0] 0.06987 ns (at most 0.05)
        fail slew/shift/ss_100C_1v60: 176 pins over; worst g_bank[5].u_bank.u_macro/wmask0[0] 0.06991 ns (at most 0.05), g_bank[7].u_bank.u_macro/wmask0[0] 0.06987 ns (at most 0.05)
  SIGNOFF FAIL swe_radon (not signed off): 28 passed; failed: electrical; not applicable: frozen, rebuilt, levels, faults, record

Since the second run, antenna diodes go in ahead of repair, repair keeps 30% of
each load limit in hand, and the net between each SRAM pin buffer and its pin
is held from repair. The SRAM output load failure is gone, and the only
failures left are the SRAM address and mask pins at ss, from 0.058 to 0.070 ns
against 0.05 ns, in both modes. They pass at tt and ff. These items stand in
the pending list. The pending list was written after this run had started,
so the verdict reads FAIL rather than OPEN.

=========================== ============== ============== ============
Figure                      Second run     This run       Limit
=========================== ============== ============== ============
Setup slack, func, ss       +0.689 ns      +1.329 ns      0
Hold slack, ff              +0.100 ns      +0.099 ns      0
Setup slack, shift, ss      +3.766 ns      +4.905 ns      0
Clock insertion delay, ss   3.597 ns       3.592 ns
Clock skew                  0.330 ns       0.364 ns
Port skew                   0.150 ns       0.171 ns       0.36 ns
Clock slew at registers, tt 124 ps         121 ps         150 ps
Static drop                 0.60%          0.60%          3.0%
Power, workload             122.7 mW       122.6 mW
DRC markers                 0              0              0
Router violations           0              0              0
SRAM output load, worst     32.1 fF        under 27.56 fF 27.56 fF
Cell area                   356,869 um2    354,385 um2
Utilization                 44.53%         44.49%
Wire length                 1.846 m        1.814 m
=========================== ============== ============== ============

Not run: ``frozen``, ``rebuilt``, ``levels`` and ``faults`` have nothing to
judge here, and ``record`` wrote its figures instead of comparing them. The
project's own checks that ``make signoff`` adds were run by hand on the same
layout and passed: the floorplan check, the clock tree check (skew 0.326 ns at
ss, 0.128 ns at ff), the supply feed points, the scan shift through all eight
chains of the routed netlist and its X check after reset. ``make signoff`` has
not yet run from a clean checkout in one piece. The
SRAM figures rest on its typical-only view and are estimates.
