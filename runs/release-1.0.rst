Release 1.0
===========

Run: ``signoff run CONFIG --release -j 4`` on each of the three configurations,
side by side, at commit d122aa2, started at 05:00 and ended by 05:27. The base
ran in the project's folder (``--out build/signoff/release-base``), each late
change in its patched copy made by ``make eco1-src`` and ``make eco2-src`` at the
same commit (``--out build/signoff/release-eco1`` and ``release-eco2``). The
routed designs were those of the working build, whose DEFs are byte for byte
the ones that the clean run of ``runs/signoff-all.rst`` signed off (sums
f09e0a25, db3a032f and 798bd4d9).

::

  SIGNOFF PASS swe_radon: 30 passed; not applicable: frozen, rebuilt, levels, faults
  SIGNOFF PASS swe_radon-eco1: 30 passed; not applicable: lock, rebuilt, levels, faults
  SIGNOFF PASS swe_radon-eco2: 30 passed; not applicable: lock, rebuilt, levels, faults

With ``--release`` nothing may stand open, and ``signoff/pending`` is empty. The
record check compared every figure with ``runs/signoff.csv`` and passed (16
rows for the base, 17 for each late change), so the release runs gave the
figures of the clean run. The base's run also passed the lock check, which
found the locked limits, the die area goal among them, equal to the project's
copy. The patched copies have no locked files beside them, so lock does not
apply there. The longest checks were the gate-level simulation (1,517 to
1,609 s) and the mutants (1,534 to 1,582 s), which now run the 516-result
review case.

Not applicable in every run: ``rebuilt`` (no committed view is compared with a
built one, since the project commits no views), ``levels`` (the SRAMs are the
kit's macros, not hardened blocks of the project) and ``faults`` (the project
lists no fault of its own for the sign-off to plant; its own checks are seen to
fail on their faults in ``runs/own-checks.rst``). The base freezes nothing.
