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

===================================== ============ ============== ============
Figure                                Base         Old layout     Committed
===================================== ============ ============== ============
Cells added / moved / removed         .            222 / 0 / 210  87 / 0 / 80
Changed cells, sign-off count (%)     .            0.87           0.34
Root endpoints, worst (ns)            1.52         1.21           0.77
Running maximum, worst (ns)           1.57         1.57           1.57
Setup slack at ss, sign-off (ns)      1.329        1.329          1.329
Hold slack at ff, sign-off (ns)       0.099        0.099          0.099
===================================== ============ ============== ============

The root figures are extracted slack at ss against the 9.0 ns bound of the flow
constraints (``make eco1-root``), so 0.77 ns there is 3.77 ns at the 12.0 ns
period. The root loses 0.44 ns of its reserve against the old layout, and no
sign-off figure moves. The next section traces that loss. The netlist is
proved equivalent to the eco1 RTL and all 8 chains shift. Sign-off of this
layout passed every check and failed only on the missing row of figures, which
only a run with ``--record`` writes. The recorded run is the whole sign-off in
``runs/signoff-all.rst``, and the 222-cell layout is no longer built.

Root slack of the rebuilt layout
--------------------------------

The committed script's layout keeps 0.77 ns at the root endpoints, where the
222-cell layout kept 1.21 ns. We traced the difference to the drive strength of
the copied carry chain above bit 5 of the root adder. The wires of the changed
paths are much the same in both layouts.

None of the stored databases was the 222-cell layout (the cache holds the
current base and revisions, and the base of commit 9d8935c, which gives 0.80
ns), so we made it again in a clone of commit 91391d3 with ``make finish gds``
and then ``make eco-base eco1-layout eco1-reports``, both with ``THREADS=4``.
The base came out the same to the byte as ``build/eco-base`` (``final.odb``
96837b58f2eb, slow SPEF 282ff927a0b7), so both layouts stand on one base, and
the base's worst root path is the same for both (``east_sum[5]`` to
``partial[10]``, 1.524 ns). The change again added 222 cells, removed 210 and
rerouted 318 nets. ``eco/root_slack.tcl`` of commit 5c7c104, run with the
settings of ``make eco1-root``, gives 1.21 ns on this layout, 0.77 ns on
``build/eco1/pnr`` (the committed script at commit f10832c, the same database as
the clean sign-off run's) and 1.52 ns on the base.

We then read the worst root path of each layout at ss with the slow SPEF, with
``eco/root_path.tcl`` (added with this record, same settings; ``make
eco1-root-path``), which reports
the path and the placement of each stage. The old layout's worst path runs from
``east_sum[6]`` to ``partial[4]`` (1.211 ns). The rebuilt layout's runs from the
first-phase flag ``tag_flags[2][3]`` through the rounding gate ``eco1_2`` to
``partial[18]`` (0.770 ns), and the same path in the old layout has 1.438 ns.
Along that path the cell delays add up to 0.722 ns more in the rebuilt layout
and the arrival to 0.715 ns more. The wire delays of all stages add up to 0.019
ns in the old layout and 0.015 ns in the rebuilt one. Read endpoint by endpoint
with the same settings, ``partial[6]`` and every bit above it lost 0.06 to 0.48
ns, while ``partial[0]`` to ``partial[5]`` and ``root_fraction`` gained 0.08 to
1.18 ns. The copied gates are numbered anew by each patch, so names after
``eco1_3`` do not match between the layouts.

======= ========================== =========================== ========
Stage   Old layout, 91391d3 (ns)   Rebuilt, f10832c (ns)       Change
======= ========================== =========================== ========
3       ``eco1_3`` fa_2, 0.895     ``eco1_3`` fa_1, 1.145      +0.250
4       ``eco1_29`` nor2_1, 0.564  ``eco1_15`` nor2_1, 0.606   +0.042
5       ``eco1_30`` nor2_1, 0.394  ``eco1_19`` o21ai_1, 0.482  +0.088
6       ``remap5307`` a31oi_2,     ``eco1_20`` a31oi_1, 0.447  -0.056
        0.503
7       ``remap5308`` nand2_4,     ``eco1_21`` nand2_1, 0.373  +0.155
        0.218
8       ``eco1_64`` a22o_4, 0.476  ``eco1_36`` a22o_2, 0.562   +0.086
9       ``eco1_104`` o2bb2ai_2,    ``eco1_56`` o2bb2ai_1,      +0.093
        0.282                      0.375
10      ``eco1_118`` a21o_1, 0.377 ``eco1_62`` a21o_1, 0.423   +0.046
11      ``eco1_125`` a21bo_4,      ``eco1_65`` a21bo_1, 0.418  -0.031
        0.449
12      ``eco1_139`` nand2_2,      ``eco1_74`` nand2_1, 0.146  +0.011
        0.135
13      ``eco1_140`` nand2_4,      ``eco1_75`` nand2_1, 0.177  +0.062
        0.115
14      ``eco1_141`` xor2_1, 0.360 ``eco1_76`` xor2_1, 0.319   -0.041
Arrival 10.115                     10.830                      +0.715
Setup   0.513                      0.464                       -0.049
Slack   1.438                      0.770                       -0.668
======= ========================== =========================== ========

The table follows the path from ``tag_flags[2][3]`` to ``partial[18]`` in both
layouts. Stage 1 is the flag register (0.845 and 0.860 ns) and stage 2 the
rounding gate, an or2_1 in both (0.795 and 0.797 ns). The lines of both paths
around the bit-5 adder, and the placement of the rounding gate in the rebuilt
layout::

  91391d3, tag_flags[2][3] to partial[18] through eco1_2/X
       1    0.031    0.328    0.795    5.332 v eco1_2/X (sky130_fd_sc_hd__or2_1)
       3    0.012    0.160    0.895    6.233 v eco1_3/COUT (sky130_fd_sc_hd__fa_2)
                                       1.438   slack (MET)
  f10832c, worst root path
       1    0.030    0.319    0.797    5.346 v eco1_2/X (sky130_fd_sc_hd__or2_1)
       3    0.018    0.273    1.145    6.496 v eco1_3/COUT (sky130_fd_sc_hd__fa_1)
                                       0.770   slack (MET)
  Driver                                 Cell                       Origin             Fanout    Wire Load                 Reach
  eco1_2/X                               sky130_fd_sc_hd__or2_1     (2652.8, 280.2)         1   130.9 (2568.7, 259.9)      107.7

In both layouts the rounding gate is placed about 100 um from the bit-5 adder
that it drives. In the rebuilt layout its net is 131 um long (153 um in the old
one), from (2652.8, 280.2) to the adder's input at (2568.7, 259.9), and the gate
takes 0.797 ns into 30 fF. The base's own carry gate (``_18589_``, nor2b_1)
stands 5 um from its adder and takes 0.244 ns. Both layouts pay that alike. What
differs is the repair, as the layout logs of both runs show. The old patch
copied 152 gates down through bits 0 to 4 and swept the base's buffers with the
old cone. Repair buffered 49 nets for slew and load, found 7 endpoints below the
0.5 ns margin (the worst ``partial[9]``), and then resized 119 cells (99 of them
up), added 13 buffers and rebuilt 15 cones, so the chain to ``partial[18]`` came
out as in the table. The value matching of commit 6972ec5 copies only the 81
gates from bit 5 up and keeps the base's repaired lower bits. Repair buffered 6
nets and found no endpoint below the margin, so it resized only 13 cells (3 of
them down), and the copied chain kept the sizes that synthesis gave it. After
repair the placement estimate read 1.173 ns at ``partial[18]``, 0.40 ns above
extraction.

To tell the patch from the layout script, we ran ``make eco1-layout
eco1-reports`` again in the clone of 91391d3 with ``eco/eco_patch.py`` of commit
f10832c. It copied 81 gates and gave 87 cells added, 80 removed and 161 nets to
route, as the committed script does, with 0.67 ns on the same path. The layout
script's changes since 91391d3 only handle new registers and repeat the
placement rounds of the added cells, which moves the figure by 0.10 ns. The loss
comes from the smaller copy. The rebuilt layout still meets the 9.0 ns bound
with 0.77 ns, which is 3.77 ns at the 12.0 ns period.

The layout script was left as it is. Two changes would win the slack back:
placing a copied gate that has one load beside that load, since the pin centre
that places ``eco1_2`` is drawn toward the other loads of its two input
registers, and repairing the root cone against a margin that covers the 0.40 ns
by which the placement estimate read it high. Neither was tried. We read setup
paths at ss with the slow SPEF only. Hold, the other corners and the running
maximum (1.57 ns in all three layouts) were not read for this, and the layouts
made in the clone were not signed off.
