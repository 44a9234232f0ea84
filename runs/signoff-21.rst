Release 1.8: sign-off of nine configurations
============================================

Run: ``make signoff THREADS=6 SIGNOFF_FLAGS=--release`` in a fresh clone of
commit 19d726b beside the project's folder, with an empty ``build/`` and an
empty ``HOME``. The run ended after 120 min 2 s with exit status 2, because the
low-power revision and the double-rate derivative are not signed off. The
derivative's record had been written before by ``make signoff-x2
SIGNOFF_FLAGS=--record`` on the same layout and merged into
``runs/signoff.csv`` (commit 19d726b).

Every released layout came out byte for byte as in release 1.7: DEFs f09e0a25
(base), db3a032f (eco1), 798bd4d9 (eco2), af666289 (100 MHz grade), 83f07f70
(compact derivative), e62efe7f and 7709cccc (its metal-only revisions) and
311b95d6 (the low-power revision). The double-rate derivative's DEF is
937c38bc, as in the working build (layout ``x2-3``)::

  SIGNOFF PASS swe_radon: 30 passed; not applicable: frozen, rebuilt, levels, faults
  SIGNOFF PASS swe_radon-eco1: 30 passed; not applicable: lock, rebuilt, levels, faults
  SIGNOFF PASS swe_radon-eco2: 30 passed; not applicable: lock, rebuilt, levels, faults
  SIGNOFF PASS swe_radon_100: 30 passed; not applicable: frozen, rebuilt, levels, faults
  SIGNOFF PASS swe_radon_compact: 30 passed; not applicable: frozen, rebuilt, levels, faults
  SIGNOFF PASS swe_radon_compact-eco1: 30 passed; not applicable: lock, rebuilt, levels, faults
  SIGNOFF PASS swe_radon_compact-eco2: 30 passed; not applicable: lock, rebuilt, levels, faults
  SIGNOFF FAIL swe_radon_lp (not signed off): 29 passed; failed: goals; not applicable: frozen, rebuilt, levels, faults
  SIGNOFF FAIL swe_radon_x2 (not signed off): 23 passed; failed: bench, coverage, mutants, gatesim, power, ir, goals; not applicable: frozen, rebuilt, levels, faults

  swe_radon: SIGNOFF PASS and own checks pass
  swe_radon-eco1: SIGNOFF PASS and own checks pass
  swe_radon-eco2: SIGNOFF PASS and own checks pass
  swe_radon_100: SIGNOFF PASS and own checks pass
  swe_radon_compact: SIGNOFF PASS and own checks pass
  swe_radon_compact-eco1: SIGNOFF PASS and own checks pass
  swe_radon_compact-eco2: SIGNOFF PASS and own checks pass
  swe_radon_lp: NOT SIGNED OFF
  swe_radon_x2: NOT SIGNED OFF

The eight configurations of release 1.7 give its figures exactly: setup and
hold slack, power, IR drop, placed cells and cell area are equal in every
report. ``swe_radon_compact-eco2`` now also runs the decided negative proof
(``equiv-mutant-fails``, 11 s), which passes.

The derivative's seven failed checks all stand in ``signoff/pending``, for one
cause: the locked bench holds the base's rate (``in_ready`` low for 128 edges
a start time, 16-lane ``process_cycles``), so every run of it fails on the
derivative, and the checks that run it or take activity from it fail with it.
With ``--release`` an open item counts as a failure. Its 23 passing checks
include timing (setup +0.588 ns at ss in func, +1.855 ns in shift, hold
+0.045 ns at ff), DRC, LVS, antennas, routing, equivalence and the RTL proof,
clocks (skew 0.270 ns, port skew 0.112 ns) and electrical. Its own checks pass:
equivalence of the layout netlist, scan shift, the four-state check, the
floorplan check, the clock tree, the spares, root and loop slack (+1.11 and
+2.07 ns at 9.0 ns), the rate bench (13 of 14 runs, ``reset_out`` as listed)
and the proof of the layout netlist against a gather mutant, which ends with
a decided difference.

Not run in this release: ``make x2-power-estimate`` (a 2.5 GB activity dump,
run ``x2-p1`` on the same DEF gives 208.0 mW and 0.78%), the hand-off views and
``make figures`` of the derivative, which were made from the same DEF in a
working build (``runs/figures.md``).
