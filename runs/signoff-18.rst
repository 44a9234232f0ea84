Release 1.5: sign-off of seven configurations
=============================================

Run: ``make signoff THREADS=6 SIGNOFF_FLAGS=--release`` in a fresh clone of
commit 4ca086d beside the project's folder, with an empty ``build/`` and an
empty ``HOME``. The seven sign-off runs went two at a time. The run ended after
94 min 6 s (5,646 s) with exit status 2, because the low-power revision is not
signed off. A first start of the run with ``--release --record`` stopped at
once, because sign-off writes its record only in a run of its own, so the
revision's record was written first from ``lp-b1`` (commit 4ca086d).

Every layout came out byte for byte as in the working builds: DEFs f09e0a25
(base), db3a032f (eco1), 798bd4d9 (eco2), af666289 (100 MHz grade), 83f07f70
(compact derivative), e62efe7f (its metal-only revision) and 5d516624 (the
low-power revision, ``lp-b1``)::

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

The low-power revision fails only its power goal, 110.37 mW against 110.0 mW,
which stands in the pending list; a release run admits no open item, so the
goal counts as failed. Its own checks all passed: equivalence, scan shift,
four-state, routed floorplan, clock tree (0.289 / 0.166 / 0.113 ns, the SRAM
clock pins within the flops' arrivals at every corner), root and loop slack
(+1.81 / +1.80 ns) and the gate duty check (port 1's SRAM gates open on at most
75.6% of the edges against 89.0%). The six released configurations give the
figures of release 1.4 (power 122.59, 122.64, 122.65, 148.85, 123.82 and
123.83 mW).

``make handoff-lp`` passed on ``lp-b1``'s layout in its own build, with the
same DEF (5d516624), against release 1.0's pin table. The six released
configurations were not handed off again, since their DEFs are release 1.4's.
``make figures`` ran in the release checkout at commit 34e79d4, which adds only
records to 4ca086d.
