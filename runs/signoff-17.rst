Release 1.4: sign-off of seven configurations
=============================================

Run: ``make signoff THREADS=6 SIGNOFF_FLAGS=--release`` in a fresh clone of
commit 7fb6b2e beside the project's folder, with an empty ``build/`` and an
empty ``HOME``. The seven sign-off runs went two at a time. The run ended after
82 min 43 s (4,963 s) with exit status 2, because the low-power revision is not
signed off.

Every layout came out byte for byte as in the working build: DEFs f09e0a25
(base), db3a032f (eco1), 798bd4d9 (eco2), af666289 (100 MHz grade), 83f07f70
(compact derivative), e62efe7f (its metal-only revision) and 2f0b1508 (the
low-power revision, ``lp-a5``)::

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

The low-power revision fails only its power goal, 117.79 mW against 110.0 mW,
which stands in the pending list; a release run admits no open item, so the
goal counts as failed. Its own checks all passed: equivalence, scan shift,
four-state, routed floorplan, clock tree (0.316 / 0.180 / 0.110 ns), root and
loop slack (+1.97 / +1.40 ns) and the gate duty check. In the same checkout
``make handoff`` passed for all seven (every port group within 3 ps of sign-off,
the revision's pins against the base's table), and ``make figures`` wrote the
seven columns with each configuration's power breakdown, at commit df3bef9
after two fixes of the breakdown's inputs (the 100 MHz grade's 7.2 mW SRAM
estimate, the derivative's spare flops).
