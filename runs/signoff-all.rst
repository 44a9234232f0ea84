Sign-off of all three revisions from a clean checkout
=====================================================

Run: ``make signoff THREADS=4 SIGNOFF_FLAGS=--record`` in a fresh clone of
commit f10832c, with ``build/`` a link to an empty folder and an empty home
folder. Wall clock 30 min 57 s, 5.2 hours of processor time, peak memory
8.9 GB.

The run synthesized and laid out the base to GDS in about 70 seconds, took a
snapshot of it, and then ran three jobs side by side, one for each revision.
Each revision's job ran the sign-off command on its configuration and then the
project's own checks on its routed netlist. The late changes' jobs first applied
their layout change to the snapshot of this same run::

  eco-base: snapshot of build/pnr, final.odb 96837b58f2eb
  eco1: base snapshot final.odb 96837b58f2eb
  eco2: base snapshot final.odb 96837b58f2eb

The routed base is the same database, to the byte, as the one that the earlier
runs signed off and the late changes were made on (``final.odb`` 96837b58f2eb,
DEF f09e0a25), so the flow rebuilds it exactly.

Verdicts
--------

::

  swe_radon: SIGNOFF PASS and own checks pass
  swe_radon-eco1: SIGNOFF PASS and own checks pass
  swe_radon-eco2: SIGNOFF PASS and own checks pass
  signoff: 30 minutes

The sign-off lines of the three runs::

  SIGNOFF PASS swe_radon: 28 passed; not applicable: lock, frozen, rebuilt, levels, faults, record
  SIGNOFF PASS swe_radon-eco1: 29 passed; not applicable: lock, rebuilt, levels, faults, record
  SIGNOFF PASS swe_radon-eco2: 29 passed; not applicable: lock, rebuilt, levels, faults, record

The record check does not apply to a run with ``--record``, which wrote the rows
of all three revisions into ``runs/signoff.csv``. The lock check does not apply
in a clone outside the project's own folder, which has no locked limits beside
it. ``make ci`` runs the lock check in the project's folder, and the release
runs (``runs/release-1.0.rst``) ran it too.

Own checks
----------

=========================== ========== ========== ==========
Check                       Base       eco1       eco2
=========================== ========== ========== ==========
Layout change (s)           .          27         27
Sign-off run (s)            1,752      1,739      1,736
Equivalence to the RTL      pass       pass       pass
Scan shift, 8 chains        pass       pass       pass
Four-state after reset      pass       pass       pass
Floorplan, routed DEF       pass       pass       pass
Clock tree, 3 corners       pass       pass       pass
Root slack, ss, extracted   .          pass       pass
=========================== ========== ========== ==========

The floorplan check of a routed DEF leaves out the utilization and the scan
enable tree, which fill, the clock tree and repair change after placement, and
says so in its output. CI judges both on the placed design.

Figures
-------

========================================= ============ ============ ============
Figure                                    Base         eco1         eco2
========================================= ============ ============ ============
Setup slack at ss, sign-off (ns)          1.329        1.329        1.329
Hold slack at ff, sign-off (ns)           0.099        0.099        0.099
Worst clock slew at tt (ps)               121.5        121.5        121.5
Static IR drop, worst rail (%)            0.60         0.60         0.60
Power (mW)                                122.6        122.6        122.6
Placed cells                              25,483       25,490       25,499
Cells added / moved / removed             .            87 / 0 / 80  96 / 0 / 81
Changed cells against the 1% goal (%)     .            0.34         0.38
Cell area (um2)                           354,385      354,446      354,576
========================================= ============ ============ ============

The README's figures before this run were those of ``signoff-5`` for the base
and of the earlier eco1 layout (222 cells added, 0.87%). The base's figures
are unchanged. eco1's slack, slew and drop are unchanged and its added cells
fell from 222 to 87. eco2, which failed on the clock slew before (157.9 ps), now
passes at the base's 121.5 ps. All figures of each revision, with congestion
and the worst paths, are in ``runs/figures.rst`` and ``runs/paths.rst``.

Not covered by this run
-----------------------

The hand-off views were built afterwards in the same clone (``make handoff``,
54 s, all three checks pass) and are not part of ``make signoff``.
