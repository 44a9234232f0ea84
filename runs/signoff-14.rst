Release 1.2: sign-off of five configurations
============================================

Run: ``make signoff THREADS=6 SIGNOFF_FLAGS=--release`` in a fresh clone of
commit e136c3d beside the project's folder (so the lock is checked), with an
empty ``build/`` and an empty ``HOME``. The five sign-off runs went two at a
time in one queue. The run ended after 64 min 4 s (3,844 s); the project's CI
ran beside it on a clean clone of b106dff for 12 minutes and passed.

Every layout came out byte for byte as in the working build: DEFs f09e0a25
(base), db3a032f (eco1), 798bd4d9 (eco2), af666289 (100 MHz grade) and 7b887ebc
(compact derivative, as in ``compact-6``), base snapshot ``final.odb``
96837b58f2eb::

  SIGNOFF PASS swe_radon: 30 passed; not applicable: frozen, rebuilt, levels, faults
  SIGNOFF PASS swe_radon-eco1: 30 passed; not applicable: lock, rebuilt, levels, faults
  SIGNOFF PASS swe_radon-eco2: 30 passed; not applicable: lock, rebuilt, levels, faults
  SIGNOFF PASS swe_radon_100: 30 passed; not applicable: frozen, rebuilt, levels, faults
  SIGNOFF PASS swe_radon_compact: 30 passed; not applicable: frozen, rebuilt, levels, faults

  swe_radon: SIGNOFF PASS and own checks pass
  swe_radon-eco1: SIGNOFF PASS and own checks pass
  swe_radon-eco2: SIGNOFF PASS and own checks pass
  swe_radon_100: SIGNOFF PASS and own checks pass
  swe_radon_compact: SIGNOFF PASS and own checks pass

The own checks of each configuration: equivalence, scan shift through the 8
chains, four-state after reset, the routed floorplan, the clock tree at 3
corners, and for eco1 and eco2 the root slack. Record and lock passed in the
base, the grade and the derivative. The derivative's record was written by
``signoff-13-compact-b`` (commit 2ccb46c) on the same layout, and the release
run found its figures equal.

===================================== ========= ========= ========= ============= =================
Figure                                swe_radon eco1      eco2      swe_radon_100 swe_radon_compact
===================================== ========= ========= ========= ============= =================
Sign-off run (s)                      1,412     1,149     1,149     1,413         990
Setup slack, func, ss (ns)            1.329     1.329     1.329     0.883         1.093
Hold slack (ns)                       0.099     0.099     0.099     0.055         0.039
Power (mW)                            122.6     122.6     122.6     148.9         124.7
Cell area (um2)                       354,385   354,446   354,576   364,124       369,107
Die area (um2)                        6,148,822 6,148,822 6,148,822 6,148,822     4,193,131
===================================== ========= ========= ========= ============= =================

Hand-off and figures
--------------------

In the same checkout, after pulling f32f41a (records, the derivative's pin
table and the figures script; no layout or check changed), ``make handoff``
wrote and checked the views of all five configurations: ``handoff check: PASS``
five times, the derivative's abstract against its own pin table, and every
port group of every stand-alone hand-off SDC within 3 ps of its sign-off run.
``make figures`` then measured the five routed layouts there (runs/figures.rst,
runs/figures.md, runs/paths.rst), including the table of the derivative against
the base.

After the runs the checkout held three modified tracked files, the tables that
``make figures`` writes on purpose; they are committed from that run.
