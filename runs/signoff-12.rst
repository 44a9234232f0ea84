Release 1.1: sign-off of both grades with release 1.0's pins
=============================================================

Run: ``make signoff THREADS=4 SIGNOFF_FLAGS=--release`` in a fresh clone of
commit cdd0126 beside the project's folder (so the lock is checked), with an
empty ``build/`` and an empty ``HOME``, two sign-off runs at a time. It ended
after 69 min 48 s (4,188 s), longer than the 54 min of release candidate
9447b5c because the project's CI ran beside it for the first 11 minutes.

Every layout came out byte for byte as in the working build: DEFs f09e0a25
(base), db3a032f (eco1), 798bd4d9 (eco2) and af666289 (100 MHz grade), base
snapshot ``final.odb`` 96837b58f2eb::

  SIGNOFF PASS swe_radon: 30 passed; not applicable: frozen, rebuilt, levels, faults
  SIGNOFF PASS swe_radon-eco1: 30 passed; not applicable: lock, rebuilt, levels, faults
  SIGNOFF PASS swe_radon-eco2: 30 passed; not applicable: lock, rebuilt, levels, faults
  SIGNOFF PASS swe_radon_100: 30 passed; not applicable: frozen, rebuilt, levels, faults

  swe_radon: SIGNOFF PASS and own checks pass
  swe_radon-eco1: SIGNOFF PASS and own checks pass
  swe_radon-eco2: SIGNOFF PASS and own checks pass
  swe_radon_100: SIGNOFF PASS and own checks pass

The own checks of each configuration: equivalence, scan shift through the 8
chains, four-state after reset, the routed floorplan (for the grade including
each signal pin against release 1.0's record), the clock tree at 3 corners, and
for eco1 and eco2 the root slack. Record and lock passed in the base and the
grade; ``runs/signoff.csv`` was renewed for the grade by ``make signoff-100
SIGNOFF_FLAGS=--record`` at commit 052686c on the same layout, and the release
run found its figures equal.

===================================== ============ ============ ============ ============
Figure                                swe_radon    eco1         eco2         swe_radon_100
===================================== ============ ============ ============ ============
Sign-off run (s)                      1,917        1,918        1,858        2,032
Setup slack, func, ss (ns)            1.329        1.329        1.329        0.883
Hold slack (ns)                       0.099        0.099        0.099        0.055
Power (mW)                            122.6        122.6        122.6        148.9
Cell area (um2)                       354,385      354,446      354,576      364,124
===================================== ============ ============ ============ ============

Hand-off and figures
--------------------

In the same checkout, ``make handoff`` then wrote and checked the views of all
four configurations. The grade's abstract now gives release 1.0's pin table
(``handoff check: PASS``), and each timing view was written in a session of
its own corner: the fast views' clock-to-output is 0.306 to 0.314 of the slow
ones', so no view carries another corner's delays. ``make check-handoff-sdc``
then loaded each stand-alone hand-off SDC in a fresh timer session: every port
group came within 3 ps of the sign-off run's slacks, in all four
configurations. ``make figures`` measured
the four routed layouts there (runs/figures.rst, runs/figures.md,
runs/paths.rst).

With the flow's extraction, the base's worst hold path is a scan link in bank
6's south strip (+0.089 ns at ff), where the capturing clock arrives 0.19 ns
after the launching one. The one overflowing gcell of eco1 (1 track, in the
south strip at bank 5) comes from the fresh global route that the figures run
makes to read usage. The detailed routing of eco1 is clean, with 0 DRC markers
in sign-off.

After the runs the checkout held three modified tracked files, the tables that
``make figures`` writes on purpose; they are committed from that run.
``scripts/figures.py`` first stopped on the grade's report, because it looked
for the routed DEF only under ``pnr/``; the fix (a build folder per grade) is a
later commit than cdd0126 and changes no layout or check.
