Layout change eco1: line sum rounded to nearest
===============================================

Run: ``make eco1-layout eco1-equiv eco1-scan eco1-reports`` at commit 91391d3,
on the snapshot in ``build/eco-base`` of the routed base of commit c69e2d1 (the
layout that ``runs/signoff-5.rst`` signed off).

The RTL change sets the root's first carried fraction to 32. Synthesis of the
revision restructures the whole root cone, so ``eco/eco_patch.py`` takes the
revision's logic into ``u_line_sum.partial`` and ``u_line_sum.root_fraction``
and copies every gate whose structure the base lacks, down to nets that the base
already drives (152 gates). The old cone and the repair buffers behind it are
swept. Repair then runs on the copied cells alone, with the rest of the design
held by dont_touch, and detailed placement moves only the new cells.

A first try repaired with the base's 0.05 ns setup margin. The copied gates
took the registers' outputs ahead of the base's buffers, and before repair the
placement estimate gave::

  u_line_sum.partial[9]$_DFF_P_/D   11.49   13.28   -1.79 (VIOLATED)

Repairing only the touched nets cleared it. On eco2 the extracted slack came
out 0.7 ns below the estimate that repair works from, so both revisions now
repair with 0.5 ns in hand.

Results
-------

===================================== ============ ============
Figure                                Base         eco1
===================================== ============ ============
Placed cells (no fill, tap or decap)  25,491       25,503
Cells added / moved / removed         .            222 / 0 / 210
Nets rerouted                         .            318
Router violations                     0            0
Setup WNS, ss, extracted (ns)         1.071        1.071
Root endpoints, worst (ns)            1.52         1.21
Hold WNS, ff, extracted (ns)          0.089        0.089
Cell area (um2)                       354,220      354,469
===================================== ============ ============

Slack is against the flow constraints (``make eco1-reports``), in which the root
and running-maximum endpoints are bound to 9.0 ns. The worst endpoint is
``g_bank[6].u_bank.select1_n`` in both. The root figure is the worst of
``partial`` and ``root_fraction`` at ss, from the same extraction. The added cells are 0.87% of the placed cells by our count
of the DEF, below the 1% goal.

* Equivalence of ``build/eco1/pnr/final.v`` against the eco1 RTL: the proof
  passes, register by register with ``scan_en`` held at 0.
* The base netlist against the eco1 RTL gives no proof (a register's data
  differs), so the check tells the revisions apart.
* Scan shift through the 8 chains of the unchanged listing: pass, 7,507 flops.
* Antennas: 24 found after the first detailed route were cured by the router's
  jumpers, and ``check_antennas`` then found none.

Sign-off
--------

``make eco1-signoff`` (``signoff run signoff/swe_radon-eco1.toml -j 4 --out
build/signoff/eco1``, from ``build/eco1/src``) ran on this layout in 19
minutes::

  PASS  frozen       5 of 5 items passed
  PASS  equiv        6 of 6 items passed
  PASS  slack        45 of 45 items passed
  PASS  drc          3 of 3 items passed
  PASS  lvs          10 of 10 items passed
  PASS  goals        2 of 2 items passed
  ERROR record       0 of 1 items passed
          error run: runs/signoff.csv has no row for swe_radon-eco1: run once with --record, and commit it
  SIGNOFF FAIL swe_radon-eco1 (not signed off): 29 passed; failed: record

Sign-off counts 222 cells added, 0 moved, 0 resized and 210 removed of 25,495
placed cells (``eco_changed_pct`` 0.87), and 690 nets rerouted. Setup slack is
1.329 ns at ss and hold 0.099 ns at ff, the base's figures, and the static IR
drop is 0.60%.

Every check of the design passed. The one failure is the missing row of figures
for this configuration, which only a run with ``--record`` writes
(``make eco1-signoff ECO_SIGNOFF_FLAGS=--record``). That run had started and
not ended when this record was written.

Not checked
-----------

The layout has not been made again with the value matching of commit 6972ec5,
which cut eco2 from 254 added cells to 97, because the sign-off runs read its
files.

Sign-off
--------

``make eco1-signoff ECO_SIGNOFF_FLAGS=--record`` on this layout (base snapshot
of c69e2d1, layout script of commit f2c6787), from the patched copy::

  SIGNOFF PASS swe_radon-eco1: 29 passed; not applicable: lock, rebuilt, levels, faults, record

Setup slack +1.329 ns at ss, hold +0.099 ns at ff, 222 cells added (0.87% of
25,495 placed), 0 moved, 210 removed, drop 0.60%, DRC and LVS clean, and the
frozen check passes. The run's figures were added to ``runs/signoff.csv``.
``lock`` is not applicable in the patched copy, which holds no locked files of
its own; the base configuration's run checks the lock.

Layout from the committed script
--------------------------------

The layout above was made before the patch matched base nets by their values
(commit 6972ec5), so the committed script no longer rebuilt it. ``make
eco1-layout eco1-equiv eco1-scan eco1-reports eco1-root`` at commit 6eec787, on
the same base snapshot (``final.odb`` 96837b58f2eb), made it again::

  eco_patch: 26 changed endpoints, 81 gates and 0 registers added
  eco: 87 cells added, 0 resized, 0 moved, 80 removed, 161 nets to route

===================================== ============ ============ ============
Figure                                Base         Old layout   Committed
===================================== ============ ============ ============
Cells added / moved / removed         .            222 / 0 / 210 87 / 0 / 80
Changed cells, sign-off count (%)     .            0.87         0.34
Root endpoints, worst (ns)            1.52         1.21         0.77
Running maximum, worst (ns)           1.57         1.57         1.57
Setup slack at ss, sign-off (ns)      1.329        1.329        1.329
Hold slack at ff, sign-off (ns)       0.099        0.099        0.099
===================================== ============ ============ ============

The root figures are extracted slack at ss against the 9.0 ns bound of the flow
constraints (``make eco1-root``), so 0.77 ns there is 3.77 ns at the 12.0 ns
period. The root loses 0.44 ns of its reserve against the old layout, and no
sign-off figure moves. The paths behind that loss were not traced. The netlist is
proved equivalent to the eco1 RTL and all 8 chains shift. Sign-off of this
layout passed every check and failed only on the missing row of figures, which
only a run with ``--record`` writes. The recorded run is the whole sign-off in
``runs/signoff-all.rst``, and the 222-cell layout is no longer built.
