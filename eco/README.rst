Late changes
============

Two functional changes land on the routed base after netlist freeze. The base
RTL, model, cases and testbench stay as they are, so that make rebuilds the
frozen database. Each change is a set of patches that make applies to a copy of
the sources in ``build/eco1/src`` or ``build/eco2/src``.

============== ==================================================== ==================
Revision       Change                                               Patches
============== ==================================================== ==================
swe_radon-eco1 Line sum rounded to nearest, ties up (carry of 32)   ``eco1/*.patch``
swe_radon-eco2 eco1, and the edge-peak flag in status bit 31        ``eco1/*.patch``,
                                                                    ``eco2/*.patch``
============== ==================================================== ==================

The rules are in the interface specification (Line sum, and Result packet for
the status word). Rounding still needs the algorithm group's approval of the
bias measurements, and the flag's format still needs the approval of host
firmware.

Patches
-------

Each revision has one patch for each area:

* ``rtl.patch``: eco1 sets ``FIRST_CARRY`` at the root to 32. eco2 adds the
  flag flop in ``swe_peak`` with the block's reset, set when the peak search
  starts on speed 0 or 63 and cleared when ``swe_egress`` reports the status
  word transferred (``status_sent``).
* ``model.patch``: a revision setting (``REVISION``, default the patch's own)
  that selects the carried fraction and the flag. The self-test checks both
  rules by hand and the phased sum against the exact one in every revision.
* ``cases.patch``: every expected output regenerated, and a ``revision`` case.
* ``design.patch`` (eco1): the ``revision`` run takes the place of
  ``random`` with seed 3, because the testbench may have twelve runs at most.
* ``bench.patch`` (eco2): an output reset with a count of zero holds
  ``out_ready`` low, so the reset cuts a result before its status word. Only
  this shows that reset clears the flag.
* ``doc.patch``: the interface specification's rule for the revision.

The ``revision`` case holds two regions where rounding moves the best speed,
one through a tie that rounding makes (speeds 5 and 6) and one through a tie
that it breaks (13, 49 and 58). Both also move a profile start time. A third
region has every line at -0.5, which rounds to 0. eco2 adds an edge result
withheld by a reset, then interior, edge and interior results (flags 0, 1, 0).
The ``edges`` case already gives an edge peak followed by an interior one.

Targets
-------

=================== ==========================================================
Target              Does
=================== ==========================================================
``eco1-src``        copies the sources and applies the patches, with no fuzz
``eco1-bench``      model self-test, case check and the testbench in the copy
``eco1-synth``      synthesis of the copy's RTL into ``build/eco1/synth``
``eco1-cells``      cells by kind against the base netlist in ``build/synth``
``eco1-slack``      worst slack of the root and running-maximum endpoints
``eco1-function``   the sign-off function group, run from the copy
=================== ==========================================================

The eco2 targets are alike. The sign-off configurations
``signoff/swe_radon-eco1.toml`` and ``-eco2.toml`` include the locked limits,
and their paths count from the copy.

Results
-------

Both revisions pass the model self-test (28 and 29 tests), the case check and
all twelve testbench runs. The sign-off function group passes design, bench,
coverage and mutants for both. Gate simulation passes every run on the
synthesized netlist.

We checked that the cases tell the revisions apart:

=================================== ============
Cases on RTL                        Runs passed
=================================== ============
eco1 cases on base RTL              0 of 12
base cases on eco1 RTL              0 of 12
eco2 cases on eco1 RTL              7 of 12
eco2 RTL, flag not cleared by reset 11 of 12
eco2 RTL, flag not cleared on send  7 of 12
=================================== ============

Synthesis of eco1 gives 21,151 cells against 21,290 for the base (362 added,
501 removed), and eco2 gives 21,160 with one more register. Nearly all of that
is synthesis restructuring logic that did not change. The rounding itself is
one gate: the ``nor2b_1`` that gates carry bit 5 becomes an ``or2``, and the
cone into ``partial`` and ``root_fraction`` goes from 158 to 161 cells. This
is far below the 60 gates that the plan allowed for.

Worst slack against the 9.0 ns bound of the flow constraints, at the slow
corner:

=============================== ============= =============
Endpoints                       Base          eco1
=============================== ============= =============
Root, static timing, no wires   3.10 ns       3.15 ns
Running maximum, same           2.80 ns       3.06 ns
Root, synthesis estimate        0.90 ns       above 1.44 ns
Running maximum, same           0.63 ns       0.85 ns
=============================== ============= =============

The synthesis estimate carries its 20% derate and wire estimate. eco1's root
endpoints are not among its 200 worst paths, whose last has 1.44 ns. On the current
routed base, with extracted parasitics at the slow corner and the full 12.0 ns
period, the root has 3.80 ns of slack and the running maximum 4.22 ns, so both
keep the 3.0 ns held for the change with at least 0.8 ns to spare.

Layout change
-------------

Both revisions start from one snapshot of the routed base, taken by
``make eco-base`` into ``build/eco-base`` (database, DEF, netlist, GDS,
parasitics, scan chain listing, the synthesized netlist it was made from, and
their sums in ``base.sha256``). ``make signoff`` takes it afresh after routing
the base, so the revisions always start from the base of the same run. The
``[frozen]`` start of both sign-off configurations is that snapshot's DEF. The
snapshot's clock leaves at tt (``clock_leaves_tt.tsv``) are listed once from its
typical extraction.

``eco/eco_patch.py`` compares the base and revision netlists with registers,
macros, ties and ports as leaves. Synthesis lays out unchanged logic differently
in each run, so only the registers that the RTL change reaches are taken
(``ECO1_REGISTERS`` and ``ECO2_REGISTERS`` in ``eco.mk``). For those it copies
the revision's gates, and stops at nets that the routed base still drives with
the same structure or the same values under random words. A wrong match by
value is caught by the equivalence proof. ``flow/eco.tcl`` then:

* adds the gates and new registers, joins each new register to a leaf of the
  clock branch that synthesis gave it, the nearest whose projected slew at tt
  stays under 135 ps (implementation plan, section Late changes), places it
  beside that leaf's nearest scan register and inserts it behind that register
  in its chain, and writes the new chain listing
* moves the changed endpoints to the new logic and removes the gates left
  without loads
* repairs the new cells alone, with every other cell and net under dont_touch,
  and places them with the base locked
* removes the wires of the touched nets, then runs the incremental global route,
  detailed route, antenna check and repair, and fill

``make eco1-layout`` writes ``build/eco1/pnr`` (eco2 alike). ``eco1-equiv``,
``eco1-scan`` and ``eco1-reports`` prove the layout netlist against the
revision's RTL, shift through its chains and report extracted timing.
``eco1-xcheck``, ``eco1-floorplan``, ``eco1-clock-tree`` and ``eco1-root``
run the four-state check, the floorplan check of the routed DEF, the clock tree
check and the root slack. ``eco1-signoff`` runs the revision's sign-off
configuration. ``make signoff`` runs all of these for both revisions.

=========== ========= ======= ========= ======= ============ ===========
Revision    Added     Moved   Removed   WNS     Equivalence  Scan shift
=========== ========= ======= ========= ======= ============ ===========
eco1        87        0       80        1.071   equivalent   pass
eco2        96        0       81        1.071   equivalent   pass
=========== ========= ======= ========= ======= ============ ===========

The figures are from the clean sign-off run (``runs/signoff-all.rst``) and
``runs/figures.rst``. WNS is in ns at ss with the flow's extraction, the same
as the base's. Both revisions give SIGNOFF PASS.

Not done
--------

* The configurations have no ``[power]`` supply feed points of their own. The
  layout change keeps the base grid, so they are the base's.

Metal-only revisions of the derivative
--------------------------------------

The compact derivative carries spare cells, so the late changes land on it in
metal only. The rounding change (``swe_radon_compact-eco1``) is mapped onto the
derivative's routed layout, and the edge-peak flag (``swe_radon_compact-eco2``)
onto compact-eco1's, with the spares that eco1 leaves. Each change is written by
hand as a map in terms of the layout's nets (``compact_eco1/or2.map``, with
``mux2.map`` and ``nor2_inv.map`` as other mappings; ``compact_eco2.map``, with
``compact_eco2/decode.map`` and ``strip.map``), and ``spare_map.py`` takes the
nearest free spare of each kind. A map's ``register=`` names the RTL register
that a spare flop holds, which the equivalence proof pairs it with.

``flow/eco_metal.tcl`` edits the connections only. The touched nets are routed
on met1 to met3 in a scratch session in which every other routed net is held
as special wiring, and ``splice_def.py`` takes their wiring into the patched
DEF. For eco2, whose touched nets include five that reach met4, a net that
reaches a held layer keeps its wiring: ``prune_def.py`` removes the branches of
the pins it lost, and the pins it gained are routed as a tap onto its nearest
kept met2 or met3 segment (``flow/eco_metal_route.tcl``,
``flow/eco_scratch.tcl``). ``def_diff.py`` compares the DEFs and fails on any
changed cell or any other rerouted net.

============================= ===================================================
Target                        Does
============================= ===================================================
``compact-base``              snapshot of the routed derivative, with its chain
                              and spare listings
``compact-ecoN-layout``       the mapping (``COMPACT_ECO1_MAP``,
                              ``COMPACT_ECO2_MAP``), edits, routing, GDS and the
                              DEF comparisons against the derivative and, for
                              eco2, against compact-eco1 (``changes-start.txt``)
``compact-ecoN-reports``      the router's timing reports and parasitics
``compact-ecoN-signoff``      the sign-off run from ``build/compact-ecoN/src``
``compact-ecoN-equiv``        equivalence with the revision's RTL (also
                              ``-scan``, ``-xcheck``, ``-floorplan``,
                              ``-spares``, ``-clock-tree``, ``-root``)
``compact-eco2-equiv-eco1``   the same proof against the eco1 RTL, which must
                              fail and name a cell of the flag
``compact-eco2-equiv-mutant`` the same proof against the eco2 RTL with the
                              flag's set condition changed
                              (``compact_eco2/flag_mutant.patch``), which must
                              end with a decided difference at the flag register
                              or ``out_data[31]``
``compact-eco2-paths``        setup at ss and hold at ff through every pin that
                              eco2 connects and every net it loads, on both
                              layouts
``compact-eco2-count``        whether eco2 maps onto the spares that eco1 leaves,
                              from the netlists
============================= ===================================================

The record is ``runs/compact-spares.rst``.
