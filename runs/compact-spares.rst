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

Spares after eco1
-----------------

After eco1, 927 spares remain: all 58 clusters whole but cluster 30, which lacks
its ``or2_2``. ``make compact-eco2-count`` maps eco2 (``eco/compact_eco2.map``)
onto them from the netlists: 12 spares in clusters 25, 26, 27, 44 and 47, all
within 300 um of their pins. The first map, with ``nor2`` only, missed on
compact-8: its fifth ``nor2`` stood 311 um away. An ``a21oi`` with its second
input on its cluster's ``HI`` serves as a ``nor2`` in the map that passes.

The edge-peak flag in metal only
--------------------------------

The plan's section on the flag was committed in 659ab59 and its review (E1 to
E11) in 2f12d2c, before the first layout of the flag. Every run below is the
first mapping (``eco/compact_eco2.map``) on compact-eco1's routed DEF
``e62efe7f``, made with ``THREADS=6`` in the working tree (a commit with ``+``
had changes on top; compact-eco2-5 ran with the scripts that were then committed
unchanged as 2d907ec and 3c523aa). The runs changed the method, not the mapping.

============== ========= ================================================ ============================================
Run            Commit    Method                                           Result
============== ========= ================================================ ============================================
compact-eco2-1 2f12d2c+  every touched net keeps its wiring, gained pins  router stops: 19 pins without access
                         routed from the nearest old pin                  (DRT-0073)
compact-eco2-2 2f12d2c+  only the 5 nets that reach met4 keep their       1 pin without access (the tap's anchor
                         wiring, the rest routed whole; kept shapes on    ``_16415_/A``)
                         li1 over the anchor pin left out
compact-eco2-3 2f12d2c+  kept shapes up to met1 over the anchor left out  layout passes (DEF ``a2163981``); sign-off
                                                                          fails routing and drc
compact-eco2-4 918d39f+  taps routed onto a kept met2 segment as their    8 router marks, 6 of them at segment ends;
                         block pin                                        the router's own cure added 2 diodes in the
                                                                          scratch session; stopped
compact-eco2-5 3c523aa   antennas mended by metal alone, marks of a tap   DEF ``7709cccc``, SIGNOFF PASS
                         inside its own segment accepted
============== ========= ================================================ ============================================

In compact-eco2-1 the tie nets of the taken clusters, held as fixed wiring, shut
in the spare pins beside them, and the kept nets' own vias shut in the old pins
that the taps were to join. Nets that reach no held layer are routed whole from
compact-eco2-2 on, as in eco1. compact-eco2-3 laid out, and its sign-off run
(``make compact-eco2-signoff``) passed 27 groups and failed two at the tap of
``_01070_``, whose via landed beside the kept via on the same pin::

  fail rules/Cut_Short/via: 1 in .../routing/violations.txt: _01070_ at 2050.000 923.270 um
  fail rule/via.1a_b: 2 of 'via.1a_b : maximum length of via : 0.15um' at (2050.00, 923.35) in swe_radon, (2050.00, 923.20) in swe_radon

The router had reported the same place as a short between the tap and
``_01070_``, which the stage had let pass as one net. From compact-eco2-4 on, a
tap ends on the kept met2 segment of its net nearest to the gained pins, which
the scratch session gives the tap as its block pin, so the router keeps the
tap's vias clear of the kept ones. The router's only marks are then the block
pin against the kept vias at its own ends, which the stage accepts, and any
other mark stops it. In compact-eco2-4 the router's antenna cure also put two
diodes into the scratch session; they never reached the patched DEF, but the
detailed route now mends antennas with metal alone (jumpers on 3 nets in
compact-eco2-5).

compact-eco2-5 (``make compact-eco2-layout``, DEF ``7709cccc``, the same sum on
a second run)::

  eco: 13 spares taken, 0 cells cut, 32 nets to route
  eco: 5 touched nets reach a layer above met3 and keep their wiring: _01070_ _15963_ net4254 u_egress.beat\[1\] u_peak.done
  prune_def: _15963_ lost 1 pins and 3 shapes, 175 routing elements stay
  eco: _01070_ gains 1 pins, joined on its met2 segment (2049020 923200) (2050080 923340)
  PASS wiring changed only on the 36 nets that the change touched
  PASS wiring changed only on the 32 nets that the change touched

Its sign-off run, ``make compact-eco2-signoff ECO_SIGNOFF_FLAGS=--record``
(17 min 40 s)::

  PASS  frozen       11 of 11 items passed, 122 s
  PASS  routing      6 of 6 items passed, 234 s
  PASS  drc          3 of 3 items passed, 783 s
  SIGNOFF PASS swe_radon_compact-eco2: 29 passed; not applicable: lock, rebuilt, levels, faults, record

=================================== ============================================ ============================================
Figure                              compact-eco1 (``e62efe7f``)                  compact-eco2-5 (``7709cccc``)
=================================== ============================================ ============================================
Spares taken, cells cut             1 ``or2_2`` (cluster 30), 1 cell cut         13 with eco1's and 1 cell cut: 14 of
                                                                                 29,257 placed cells (0.05%)
eco2's spares                       none                                         4 ``nor2_2`` (clusters 25, 26, 27, 44), 2
                                                                                 ``nand2_2`` (26, 44), 2 ``a21oi_2`` (26,
                                                                                 47), ``or2_2`` (44), ``inv_4``,
                                                                                 ``sdfrtp_1`` and ``and2_2`` (47)
Nets rerouted against the           4                                            36 (eco1's 4 and eco2's 32)
derivative
Changed layers against the          li1 41/41, mcon 41/41, met1 73/84, via       li1 228/238, mcon 228/238, met1 430/493, via
derivative (shapes out / in)        25/26, met2 28/52, via2 7/14, met3 4/15      119/170, met2 101/312, via2 15/103, met3
                                                                                 10/77
Changed layers against eco1         (none)                                       li1 187/197, mcon 187/197, met1 357/409, via
                                                                                 94/144, met2 73/260, via2 8/89, met3 6/62
Held layers                         met4, via3, met5, via4                       met4, via3, met5, via4
Setup, func, ss (ns)                +1.041 (lane path)                           +0.860, ``beat[2]`` to ``out_data[12]``
Hold, ss / tt / ff (ns)             0.110 / 0.089 / 0.024                        0.110 / 0.090 / 0.024
Recovery / removal, ss (ns)         not recorded                                 +4.389 / +0.459
Root, running maximum (9.0 ns)      +1.06, +1.29                                 +1.06, +1.29
=================================== ============================================ ============================================

eco2 makes the same seven masks as eco1 (li1, mcon, met1, via, met2, via2,
met3) a second time. The 32 nets that eco2 reroutes are the 11 new nets
(``eco2_*``), the five kept nets (``_01070_``, ``_15963_``, ``net4254``,
``u_egress.beat[1]``, ``u_peak.done``), the spare tie nets of clusters 25, 26,
27, 44 and 47 (``spare_25_lo``, ``spare_26_lo``, ``spare_26_hi``,
``spare_27_lo``, ``spare_44_lo``, ``spare_47_lo``, ``spare_47_hi``), the other
six ``beat`` nets, ``_14856_``, ``_00620_`` and the flag's chain net
``spare_47_sdfrtp_1_Q``.

Setup fell from +1.041 to +0.860 ns because ``beat[2]`` now also reaches the
``nor2`` of cluster 25, 200 um away. ``make compact-eco2-paths`` reads the same
loss with the router's extraction against the flow constraints: the worst path
through ``beat[2]`` went from +1.48 to +0.86 ns, through ``_01070_`` from +1.45
to +1.01 and through ``_00620_`` (``!transfer``) from +2.30 to +1.77; the new
endpoints keep +1.90 ns (the flag's ``D``), +8.53 (``out_data[31]/D``) and +8.26
(the flag's ``RESET_B``) at ss, and hold at ff is +0.45 ns at the flag's ``D``
and +0.55 ns at ``out_data[31]/D``. No delay cell was needed. The decode
fallback would load ``beat[1]`` to ``beat[6]`` with nothing, and stays unused.

The own checks pass: equivalence with the eco2 RTL (exit 0, register by register,
``scan_en`` at 0, the spare flop paired with ``u_peak.edge_peak`` by the map's
``register`` name), scan shift through the 8 chains (945 and 946 flops), the
four-state check with the flag probed from reset in the RTL and in the netlist,
the floorplan, spare and clock tree checks, and the root slack. The same proof
against the eco1 RTL fails and names the flag's register::

  diagnosis: registers without partner (none found): candidate u_peak.edge_peak$_DFF_PP0_

Spares after eco2 (``make compact-eco2-spares``): 915 unused in 58 clusters,
by kind the 16 of every cluster less those taken (central 5 of ``a21oi_2``,
``and2_2``, ``inv_4``, ``nand2_2``, ``nor2_2``, ``or2_2`` and ``sdfrtp_1``;
strip 33 ``nor2_2``, 35 ``a21oi_2``, ``nand2_2`` and ``or2_2``, and 31
``sdfrtp_1`` besides 5 resized to ``sdfrtp_2``).

Checks seen to fail. ``eco/prune_def.py`` stops on a DEF whose removed pin is
still on the net (``_15963_ still touches a removed pin after pruning``). The
stage's routing check, run alone on a copy of compact-eco2-4's report, passes
the marks of ``eco_tap_2`` inside its own segment and stops on an added mark
between two other nets (``eco: 1 routing violations after routing``); it also
stopped compact-eco2-4 itself before the tap's own marks were accepted. The four-state check fails with the probe on ``out_data[31]``'s output,
which has no reset (``X CHECK FAIL: a control output unknown on 404 of 468
checked cycles``). ``make compact-eco2-equiv-eco1`` passes only on a failing
proof whose diagnosis names a cell of the flag.

Negative proof of the flag
--------------------------

The proof of compact-eco2's layout netlist against the eco1 RTL ends with no
answer (exit 2, the flag register without a partner), so it shows that the proof
stops, not that it reads the flag's logic. We now also prove the layout netlist
against the eco2 RTL with the flag's set condition changed, register by register
with ``scan_en`` at 0 and the spare flop renamed as in ``make compact-eco2-equiv``.
The mutant (``eco/compact_eco2/flag_mutant.patch``) sets the flag on speed 0 or 62
in place of 0 or 63.

Against the RTL reference, this mutant ended with no answer::

  diagnosis: points that differ, with registers paired by name or behaviour (1): _2257_[0]:data
  diagnosis: no trace: no run was found that reaches a case in which the designs part; 6981 registers of the golden stayed unknown
  Verdict: INCONCLUSIVE (exit 2): unmatched-registers _2257_[0]:data differs, with registers that no name pairs

A second mutant, set in idle on ``start`` or an edge speed, differs in the first
cycle after reset, and still ended with exit 2 (``runs made paired registers
differ, but no port showed it``). The reference names none of its registers
(``_2257_`` is the flag), so the checker pairs them by behaviour and counts a
difference only once it finds a run from reset that shows it at a port. The flag
reaches a port only through ``out_data[31]``, which loads ``done & flag``, and
``done`` follows a peak search, which starts after a whole region. A change of
one gate in the address generator, with the same reference, was decided in 6
cycles.

The fix is a second reference of the same RTL: synthesis' word-level reading of
it, whose registers carry the netlist's names (``EQUIV_REFERENCE=words``, see
``tools/``). The registers then pair by name and the difference is decided at
the flag's data pin. ``make compact-eco2-equiv-mutant THREADS=4`` on 0d0360f
(exit 0, 12 s)::

  Found difference for PO: u_peak.edge_peak$_DFFE_PP0P_:data (index 0)
  diagnosis: points that differ, with registers paired by name or behaviour (1): u_peak.edge_peak$_DFFE_PP0P_:data
  Verdict: NOT-EQUIVALENT (exit 1)
  compact-eco2-equiv-mutant: the proof against the flag mutant ends with a decided difference at the flag

The counterexample is one cycle: best speed 63, ``start`` (``u_run_max.profile_done``)
high, the peak search idle and the flag clear, where the layout sets the flag and
the mutant does not. Both suspects that can mend it alone are spares of the flag
(``spare_47_a21oi_2`` and ``spare_47_inv_4``).

The check was seen to fail on a bad input. With a patch that changes only a
comment of ``swe_peak.sv`` (``COMPACT_ECO2_MUTANT=build/compact-eco2/noop.patch``)
the proof passes and the target fails (make exit 2)::

  Verdict: EQUIVALENT (exit 0): the Lean checker accepted the certificate of mode strict, register by register, ...; coarse_cells: words ...
  exit 0, only 1 (a decided difference) passes

That run also shows that the word-level reference of the eco2 RTL agrees with the
layout. The same check on the RTL reference of the mutant fails with ``exit 2,
only 1 (a decided difference) passes``.

=============================== =================================== ===================================
Proof of compact-eco2's layout  Verdict                             Names the flag
=============================== =================================== ===================================
eco1 RTL                        no answer (exit 2)                  as a register without a partner
Mutant, RTL reference           no answer (exit 2)                  as a suspect only
Mutant, word-level reference    difference (exit 1)                 ``u_peak.edge_peak``, data pin
eco2 RTL, word-level reference  equivalent (exit 0)                 (bad input of the check)
=============================== =================================== ===================================

``make signoff`` runs the new check as the step ``equiv-mutant-fails`` and keeps
``equiv-eco1-fails``. Not covered: the word-level reference takes synthesis'
register record on trust, so it serves only proofs that must fail. No mutant of
the set condition is decided against the RTL reference, and no mutant was made of
the clear on ``status_sent`` or of ``out_data[31]``.

Not checked
-----------

* The ``mux2`` and ``nor2``-and-inverter mappings of eco1 and the two fallback
  mappings of eco2 (``eco/compact_eco2/strip.map`` and ``decode.map``) were not
  laid out or signed off; only their spare counts were taken.
* The capture test patterns were not generated; the shift patterns are
  unchanged by either revision, and the capture responses of the flag and
  ``out_data[31]`` change (E3).
* compact-9's hold slack at ff is +0.024 ns, down from +0.039 ns in release 1.2,
  and eco2 keeps it.
