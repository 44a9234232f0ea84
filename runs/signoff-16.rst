Release 1.3: sign-off of six configurations
===========================================

Run: ``make signoff THREADS=6 SIGNOFF_FLAGS=--release`` in a fresh clone of
commit 66c7592 beside the project's folder (so the lock is checked), with an
empty ``build/`` and an empty ``HOME``. The six sign-off runs went two at a
time in one queue. The run ended after 68 min 30 s (4,110 s). The project's CI
(``.ci/run``) ran beside its first 11 minutes on a clean clone of the same
commit and passed in 647 s.

Every layout came out byte for byte as in the working build: DEFs f09e0a25
(base), db3a032f (eco1), 798bd4d9 (eco2), af666289 (100 MHz grade), 83f07f70
(compact derivative with spares, as in ``compact-9``) and e62efe7f (its
metal-only revision, as in ``compact-eco1-4``), base snapshot ``final.odb``
96837b58f2eb::

  SIGNOFF PASS swe_radon: 30 passed; not applicable: frozen, rebuilt, levels, faults
  SIGNOFF PASS swe_radon-eco1: 30 passed; not applicable: lock, rebuilt, levels, faults
  SIGNOFF PASS swe_radon-eco2: 30 passed; not applicable: lock, rebuilt, levels, faults
  SIGNOFF PASS swe_radon_100: 30 passed; not applicable: frozen, rebuilt, levels, faults
  SIGNOFF PASS swe_radon_compact: 30 passed; not applicable: frozen, rebuilt, levels, faults
  SIGNOFF PASS swe_radon_compact-eco1: 30 passed; not applicable: lock, rebuilt, levels, faults

  swe_radon: SIGNOFF PASS and own checks pass
  swe_radon-eco1: SIGNOFF PASS and own checks pass
  swe_radon-eco2: SIGNOFF PASS and own checks pass
  swe_radon_100: SIGNOFF PASS and own checks pass
  swe_radon_compact: SIGNOFF PASS and own checks pass
  swe_radon_compact-eco1: SIGNOFF PASS and own checks pass

The own checks of each configuration: equivalence, scan shift through the 8
chains, four-state after reset, the routed floorplan and the clock tree at 3
corners; for eco1, eco2 and the metal-only revision the root slack; for the
derivative and its revision the spare check; for the revision the count of
eco2 onto the spares that remain. Record and lock passed in the base, the grade
and the derivative. The derivative's record was written by ``compact-9``
(commit 6bacb79) on the same layout, and the release run found its figures
equal; the revision's row was merged from its own ``--record`` run
(``compact-eco1-4``).

============================== ========= ========= ========= ========= ========= =========
Figure                         swe_radon eco1      eco2      _100      _compact  _compact-
                                                                                 eco1
============================== ========= ========= ========= ========= ========= =========
Sign-off run (s)               1,188     1,384     1,371     1,199     1,096     1,104
Setup slack, func, ss (ns)     1.329     1.329     1.329     0.883     1.041     1.041
Hold slack (ns)                0.099     0.099     0.099     0.055     0.024     0.024
Power (mW)                     122.6     122.6     122.6     148.9     123.8     123.8
Cell area (um2)                354,385   354,446   354,576   364,124   384,095   384,095
Die area (um2)                 6,148,822 6,148,822 6,148,822 6,148,822 4,193,132 4,193,132
Cells added / removed          own       87 / 80   96 / 81   own       own       0 / 0
Cells moved / resized          own       0 / 0     0 / 0     own       own       0 / 0
Nets rerouted                  own       283       345       own       own       4
============================== ========= ========= ========= ========= ========= =========

Figures are from each run's ``report.json``; "own" marks a configuration laid
out on its own, which the frozen check does not judge.

Root and running maximum
------------------------

``make root-slack`` (and the revisions' own root-slack steps) on the same
build, at ss with the slow extraction against the flow constraints, with the
9.0 ns bound at 83.3 MHz:

====================== ======= ===============
Configuration          Root ns Running max. ns
====================== ======= ===============
swe_radon              +1.52   +1.57
swe_radon-eco1         +0.77   +1.57
swe_radon-eco2         +0.83   +1.57
swe_radon_100 (10 ns)  +1.81   +1.51
swe_radon_compact      +1.22   +1.29
swe_radon_compact-eco1 +1.06   +1.29
====================== ======= ===============

Against the 12.0 ns period the revision keeps +4.06 ns on the root and +4.29 ns
on the running maximum.

Hand-off and figures
--------------------

In the same checkout at 66c7592, ``make handoff THREADS=6`` wrote and checked
the views of all six configurations in 443 s: ``handoff check: PASS`` six
times, the derivative's and the revision's abstracts against release 1.2's pin
table of the derivative, and every port group of every stand-alone hand-off SDC
within 3 ps of its sign-off run. ``make record-clock-tree GRADE=compact`` wrote
runs/clock-skew-and-leaves_compact.rst there. After pulling e727cf3 (these
run rows and the figures' notes naming them; no layout or check changed),
``make figures`` measured the six routed layouts (runs/figures.rst,
runs/figures.md, runs/paths.rst), with the derivative's spares by region and
the revision's changed layers and rerouted nets. The figures' own congestion
pass counts 4 tracks over on 4 gcells of the derivative and 2 on 2 of the
revision, where the flow's last global route of the derivative reported one
gcell edge over; detailed routing ended with no violation on both.
