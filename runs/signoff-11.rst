Sign-off of both grades from a clean checkout
=============================================

Run: ``make signoff THREADS=4 SIGNOFF_FLAGS=--record`` in a fresh clone of
commit c111a6a with an empty ``build/`` and an empty ``HOME``, started at 08:31
and ended after 30 min 41 s. It rebuilt every layout byte for byte as in the
working build (DEFs f09e0a25, db3a032f, 798bd4d9 and 0690ec18, base snapshot
``final.odb`` 96837b58f2eb) and ran the four sign-off runs side by side::

  swe_radon: SIGNOFF PASS and own checks pass
  swe_radon-eco1: SIGNOFF PASS and own checks pass
  swe_radon-eco2: SIGNOFF PASS and own checks pass
  swe_radon_100: NOT SIGNED OFF

The 100 MHz grade's own checks all passed (equivalence, scan shift through the
8 chains, four-state, routed floorplan, clock tree at 3 corners). Its sign-off
run passed 27 checks and failed one, because the machine ran out of memory::

  ERROR routing      5 of 6 items passed, 488 s
          error rules: openroad exited with -9: ... see .../full_100/routing/tile46.log

The kernel log names the kill (``Out of memory: Killed process ... openroad.bin
... anon-rss:7195956kB``): one tile of the routing check took 7.2 GB while the
other three runs were in theirs. ``make signoff`` now runs two sign-off runs at
a time (commit 9447b5c). In the same checkout, ``signoff run
signoff/swe_radon_100.toml -j 4 --record --out build/signoff/full_100`` then ran
alone on the same layout::

  SIGNOFF PASS swe_radon_100: 28 passed; not applicable: lock, frozen, rebuilt, levels, faults, record

===================================== ============ ============ ============ ============
Figure                                swe_radon    eco1         eco2         swe_radon_100
===================================== ============ ============ ============ ============
Sign-off run (s)                      1,623        1,656        1,627        1,520 alone
Setup slack, func, ss (ns)            1.329        1.329        1.329        1.086
Hold slack (ns)                       0.099        0.099        0.099        0.087
Power (mW)                            122.6        122.6        122.6        147.3
Cell area (um2)                       354,385      354,446      354,576      359,655
===================================== ============ ============ ============ ============

The records in ``runs/signoff.csv`` of the three revisions came out equal to
release 1.0's, and the grade's 14 rows were added. After the run the checkout
held one modified tracked file, ``runs/signoff.csv``, which ``--record`` writes
on purpose. The clock table is written under ``build/``.

Lock is not applicable in a clone outside the project's folder, which has no
locked files beside it.

Release run
-----------

``make signoff THREADS=4 SIGNOFF_FLAGS=--release`` in a fresh clone of commit
9447b5c beside the project's folder (so the lock is checked), empty ``build/``
and ``HOME``, two runs at a time: 54 min 27 s. Every layout came out byte for
byte as above::

  SIGNOFF PASS swe_radon: 30 passed; not applicable: frozen, rebuilt, levels, faults
  SIGNOFF PASS swe_radon-eco1: 30 passed; not applicable: lock, rebuilt, levels, faults
  SIGNOFF PASS swe_radon-eco2: 30 passed; not applicable: lock, rebuilt, levels, faults
  SIGNOFF PASS swe_radon_100: 30 passed; not applicable: frozen, rebuilt, levels, faults

  swe_radon: SIGNOFF PASS and own checks pass
  swe_radon-eco1: SIGNOFF PASS and own checks pass
  swe_radon-eco2: SIGNOFF PASS and own checks pass
  swe_radon_100: SIGNOFF PASS and own checks pass

Record and lock passed in the base and the grade.

Hand-off of the grade
---------------------

``make handoff`` in the clean checkout of the first run wrote and checked the
views of base, eco1 and eco2, and failed on the grade: its abstract does not
give the base's pin table (28 faults, for example ``out_ready`` at x 2,564.73
where the table has another place). The pins are placed by the flow from each
grade's own placement, so the grade's pin positions differ from release 1.0's,
against the requirement of one footprint. This is open. ``make figures`` did
not run, since it followed the hand-off in the same command.
