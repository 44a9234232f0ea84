Spare cells and the metal-only revision of the derivative
=========================================================

The derivative (``GRADE=compact``) now carries 58 clusters of spare cells, and
the rounding change lands on its routed layout in metal only as the
configuration ``swe_radon_compact-eco1``. The plan's section on spare cells was
committed in 64ea61b before the first layout with spares. Its review (P1 to
P18 in the design review) was entered in 23d9b12; the trial layout compact-7 ran
while that review was under way, and no layout with spares was committed or
signed off before it. Runs were made with ``THREADS=8`` (layouts) and
``THREADS=4`` or ``-j 6`` (checks and sign-off) in the working tree.

Layouts with spares
-------------------

========== ======== ======= ======= ====== ====== =================================================
Run        Commit   WNS ns  Hold ns Skew   Over-  Change
                                    ss ns  flow
========== ======== ======= ======= ====== ====== =================================================
compact-7  64ea61b+ +1.380  +0.066  0.296  1      54 clusters, pins placed anew (trial)
compact-8  d5243a2  +0.855  +0.042  0.304  1      58 clusters, end regions, clear of the mouths,
                                                  release 1.2's pins
compact-9  6bacb79  +1.041  +0.024  0.290  1      routed clock balance and reports on sign-off's
                                                  extraction (F19)
========== ======== ======= ======= ====== ====== =================================================

Slacks and skew are sign-off's (``signoff run`` at ss for setup, worst corner
for hold, its clock check's skew), overflow the gcell edges over capacity after
the flow's last global route. Every run routed with 0 detailed-routing
violations. compact-7 ran ``--only slack,parasitics,structure,equiv,rtl,clocks,electrical``
(all passed); compact-8 ran the whole sign-off (29 passed, record failed because
the cell area and wire length moved from the recorded release 1.2 row), and
compact-9 the whole sign-off with ``--record``::

  SIGNOFF PASS swe_radon_compact: 29 passed; not applicable: frozen, rebuilt, levels, faults, record

On compact-7 the stitcher placed the scan pins at the new chain ends, which
moved them away from release 1.2's (P4). From compact-8 on, the derivative reads
release 1.2's pin shapes (``flow/pins_release_1.2_compact.tsv``, written by
``make pin-positions-compact`` from a rebuild of e136c3d, final.def 7b887ebc),
and the floorplan check finds all 90 signal pins where release 1.2 has them.

Spares of compact-9 (``checks/spares.py``):

=========================== ====== ======== ===== ========
Region                      Strips Bank     End   Central
                                   channels areas channel
=========================== ====== ======== ===== ========
Clusters                    36     12       4     6
Spares of each of 16 kinds  36     12       4     6
=========================== ====== ======== ===== ========

That is 928 spares and 58 tie cells: 986 of the 29,257 placed cells (3.4%) and
9,869 of 384,100 um2 of cell area (2.6%). Repair resized 5 spare flops to
``sdfrtp_2``. The starting utilization is 64.30% (placement log), against
64.09% without spares. Measured on the placed clusters, no logic cell lies more
than 254 um (south strip), 224 um (north strip) or 203 um (macro row's channels
and end areas) from the nearest cluster. Within 300 um of eco1's gate
(``_18589_`` at 2,622, 906 um on compact-9) stand 4 clusters, and within 300 um
of the peak search's centre 4.

With spares, sign-off's structure, equivalence and RTL checks pass with no
entry for them. The project's own equivalence check ended with no verdict
(exit 2, unmatched registers) until its netlist copy drove the unused spare
flops' outputs low (fb22b54). The scan check shifts through the 8 chains
(945 and 946 flops, 58 spares among them).

Flow against sign-off (F19)
---------------------------

We traced the lane path into ``g_bank[7].g_port[0].g_lane.u_lane.value[21]``
of compact-6 (release 1.2's layout) stage by stage in both timers, then
swapped one factor at a time: SPEF, SRAM Liberty, timer, derates, constraints,
and clock against data nets.

=========================================================== ========= =============
Part                                                        Lane path Worst endpoint
                                                            ps        (select1_n) ps
=========================================================== ========= =============
Router's extraction of data nets (cells 4 to 15 ps slower)  -182.1    -100.0
Router's extraction of clock nets                           -10.1     -26.0
Timer, same SPEF                                            -0.5      -0.7
Total, flow minus sign-off                                  -192.6    -126.7
=========================================================== ========= =============

The router's extraction read every small net 0.3 to 1.3 fF heavier (8 to 32%)
and the clock trunks 34 to 50 fF lighter than sign-off's, with the same rules
file and cut resistances. The clock's error cancels between launch and capture
(130 and 126 ps early) except for 11.7 ps of reconvergence credit. The SRAM
view, constraints, uncertainty, derates and setup arcs contribute nothing. A
second cause touched only the ports: the final reports read the constraints
before the parasitics, so the port budgets counted from a register chosen on the
wrong latencies (133 to 155 ps on the two gate enables fed from ``in_valid``).

The fix (6bacb79): the derivative extracts its routed layout with sign-off's
extractor (``routed_extractor`` in its settings, ``flow/extract.tcl``), in the
routed clock balance and the final reports, and the reports read the
constraints after the SPEF. On compact-9 the flow's final report gives setup
+1.041 ns and hold +0.024 ns, and sign-off +1.041 and +0.024 ns. Before, on
compact-6, the flow read 89 to 305 ps below sign-off (mean 177 ps). The repair
stages before routing work on estimates and are not affected; the balance now
sees the trunks as sign-off does, which moved compact-9's register spread at ss
to 3.759 to 4.069 ns (0.310 ns in the flow's check, 0.290 ns in sign-off's).
The released layouts keep the router's extraction and rebuild byte for byte
(f09e0a25 and af666289, checked after this change).

Metal-only revision
-------------------

``make compact-base`` snapshots the routed derivative, and ``make
compact-eco1-layout`` maps ``eco/compact_eco1/or2.map`` onto it, edits the
connections, routes the touched nets and splices their wiring into the patched
DEF (``flow/eco_metal.tcl``, ``eco/splice_def.py``). ``eco/def_diff.py``
counts what changed.

============== ========= ============================== ====== ====== ====== =====================
Run            Snapshot  Method                         Nets   Other  met4,  Result
                                                        routed nets   via3
============== ========= ============================== ====== ====== ====== =====================
eco-trial      compact-7 incremental route, cut cell's  4      0      2, 4   tie net went to met4
                         inputs tied 120 um away
compact-eco1-1 compact-8 incremental route, cut cell's  4      1      2, 4   own count fails
               (7c63cc)  inputs left on their nets                           (``_03326_`` moved)
compact-eco1-2 compact-8 other nets held special,       4      0      1, 2   met4 changed
                         detailed route up to met4
compact-eco1-3 compact-8 held special, met1 to met3     4      0      0, 0   passes
compact-eco1-4 compact-9 as compact-eco1-3              4      0      0, 0   signed off
               (83f07f)
============== ========= ============================== ====== ====== ====== =====================

The met4 and via3 columns count shapes added there.

The first route let the router move a neighbour (``_03326_``) and take met4,
and ``make compact-eco1-changes`` failed on it::

  FAIL wiring changed on 1 nets that the change did not touch: _03326_

Every other routed net is now a special net with its shapes as special wires in
a scratch session (30,523 nets on compact-9), the touched nets are routed
globally and in detail on met1 to met3, and only their wiring is taken back.

compact-eco1-4, with the scripts as committed in af28ce4 (layout DEF e62efe7f)::

  spare spare_30_or2_2 (sky130_fd_sc_hd__or2_2, cluster 30 strip) for line 4, 112 um from its pins
  cut _18589_ (sky130_fd_sc_hd__nor2b_1), inputs stay on their nets, the nearest tie is 103 um away
  cells: 229390 before, 229390 after, 0 added, 0 removed, 0 resized, 0 moved
  layers: li1 mcon met1 met2 met3 via via2
  PASS wiring changed only on the 4 nets that the change touched

=================================== ============================================
Figure                              compact-eco1-4
=================================== ============================================
Spares taken, cells cut             1 ``or2_2`` (north strip), 1 ``nor2b_1``:
                                    2 of 29,257 placed cells (0.007%)
Nets rerouted                       4: ``_03294_``, ``spare_30_lo``,
                                    ``root_fraction[5]``, ``tag_flags[2][3]``
Changed layers (shapes out / in)    li1 41/41, mcon 41/41, met1 73/84, via
                                    25/26, met2 28/52, via2 7/14, met3 4/15
Held layers                         met4, via3, met5, via4, and every layer
                                    below li1
Setup, func, ss / shift, ss (ns)    +1.041 / +5.566 (the derivative's)
Hold, ss / tt / ff (ns)             0.110 / 0.089 / 0.024
Root, running maximum (9.0 ns)      +1.06, +1.29 ns (derivative +1.22, +1.29)
Root, running maximum (12.0 ns)     +4.06, +4.29 ns
=================================== ============================================

li1 and mcon change because every sky130hd cell pin is on li1: the router
reaches each pin of a rerouted net again through an mcon and its li1 landing.
met1 to met3 with via and via2 carry the new wires. Seven masks are made again.

Its sign-off run (``make compact-eco1-signoff ECO_SIGNOFF_FLAGS=--record``,
from ``build/compact-eco1/src``) is the round's timing on sign-off's own
extraction of the whole patched layout::

  PASS  frozen       11 of 11 items passed
  SIGNOFF PASS swe_radon_compact-eco1: 29 passed; not applicable: lock, rebuilt, levels, faults, record

It counts 0 cells added, removed, moved or resized and 4 nets rerouted. The
own checks pass: equivalence of the layout netlist with the eco1 RTL (exit 0,
register by register, ``scan_en`` at 0), scan shift through the 8 unchanged
chains, the four-state check, the floorplan check (pins at release 1.2's), the
spare check with the taken ``or2_2`` and the clock tree check. The same proof
of the derivative's netlist against the eco1 RTL fails and names ``_18589_``::

  diagnosis: suspect: _18589_ (sky130_fd_sc_hd__nor2b_1) net _03294_, should be the golden's u_line_sum.carry_fraction[5]

The other two mappings were laid out on compact-9 too (``COMPACT_ECO1_MAP``,
own folders) and pass the layer count with met4 held: the ``mux2`` of channel
cluster 49, 275 um from its pins, and a ``nor2`` with an ``inv_2`` of cluster
31. Each reroutes 5 nets. They were not signed off.

Spares after eco1, and eco2
---------------------------

After eco1, 927 spares remain: all 58 clusters whole but cluster 30, which lacks
its ``or2_2``. ``make compact-eco2-count`` maps eco2 (``eco/compact_eco2.map``)
onto them from the netlists, with no layout: 12 spares (4 ``nor2_2``, 2
``nand2_2``, 2 ``a21oi_2``, 1 each of ``or2_2``, ``and2_2``, ``inv_4``,
``sdfrtp_1``) in clusters 25, 26, 27, 44 and 47, all within 300 um of their
pins, with the flag's ``RESET_B`` on the peak search's reset branch. The first
map, with ``nor2`` only, missed on compact-8: its fifth ``nor2`` stood 311 um
away. An ``a21oi`` with its second input on its cluster's ``HI`` serves as a
``nor2`` in the map that passes. The spare set's one ``nor2`` a cluster is what
bound it.

Not checked
-----------

* eco2 was counted, not laid out or signed off on the derivative.
* The ``mux2`` and ``nor2``-and-inverter mappings were not signed off.
* The capture test patterns were not generated; the shift patterns are
  unchanged by the revision.
* compact-9's hold slack at ff is +0.024 ns, down from +0.039 ns in release 1.2.
