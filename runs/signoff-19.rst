Release 1.6: sign-off of seven configurations
=============================================

Run: ``make signoff THREADS=6 SIGNOFF_FLAGS=--release`` in a fresh clone of
commit fa2da09 beside the project's folder, with an empty ``build/`` and an
empty ``HOME``. The seven sign-off runs went two at a time. The run ended after
98 min 27 s (5,907 s) with exit status 2, because the low-power revision is not
signed off. Its record had been written before, by ``make signoff-lp
SIGNOFF_FLAGS=--record`` on ``lp-c1`` (layout of commit e6a1bbd, record
committed as fa2da09), because sign-off writes its record only in a run of its
own. CI (``.ci/run``) ran beside it on another
clone of fa2da09 and passed in 1,014 s (``ci-16``).

Every layout came out byte for byte as in the working builds: DEFs f09e0a25
(base), db3a032f (eco1), 798bd4d9 (eco2), af666289 (100 MHz grade), 83f07f70
(compact derivative), e62efe7f (its metal-only revision) and 311b95d6 (the
low-power revision, ``lp-c1``)::

  SIGNOFF PASS swe_radon: 30 passed; not applicable: frozen, rebuilt, levels, faults
  SIGNOFF PASS swe_radon-eco1: 30 passed; not applicable: lock, rebuilt, levels, faults
  SIGNOFF PASS swe_radon-eco2: 30 passed; not applicable: lock, rebuilt, levels, faults
  SIGNOFF PASS swe_radon_100: 30 passed; not applicable: frozen, rebuilt, levels, faults
  SIGNOFF PASS swe_radon_compact: 30 passed; not applicable: frozen, rebuilt, levels, faults
  SIGNOFF PASS swe_radon_compact-eco1: 30 passed; not applicable: lock, rebuilt, levels, faults
  SIGNOFF FAIL swe_radon_lp (not signed off): 29 passed; failed: goals; not applicable: frozen, rebuilt, levels, faults

  swe_radon: SIGNOFF PASS and own checks pass
  swe_radon-eco1: SIGNOFF PASS and own checks pass
  swe_radon-eco2: SIGNOFF PASS and own checks pass
  swe_radon_100: SIGNOFF PASS and own checks pass
  swe_radon_compact: SIGNOFF PASS and own checks pass
  swe_radon_compact-eco1: SIGNOFF PASS and own checks pass
  swe_radon_lp: NOT SIGNED OFF

The low-power revision fails only its power goal, 110.16 mW against 110.0 mW,
after three valid attempts; the miss stands in the pending list, and a release
run admits no open item. Its own checks all passed: equivalence, scan shift,
four-state, routed floorplan, clock tree, root and loop slack (+1.41 /
+1.19 ns) and the gate duty check. The six released configurations give the
figures of release 1.5 (power 122.59, 122.64, 122.65, 148.85, 123.82 and
123.83 mW).

``make handoff-lp`` passed on ``lp-c1``'s layout in its own build, with the
same DEF (311b95d6), against release 1.0's pin table. The six released
configurations were not handed off again, since their DEFs are unchanged.
``make figures`` ran in the release checkout after it took the record commits on
top of fa2da09.
