Release 1.7: sign-off of eight configurations
=============================================

Run: ``make signoff THREADS=6 SIGNOFF_FLAGS=--release`` in a fresh clone of
commit b9141e9 beside the project's folder, with an empty ``build/`` and an
empty ``HOME``. The eight sign-off runs went two at a time, the derivative's
two metal-only revisions one after the other in one of the two slots, since
compact-eco2 starts from compact-eco1's routed layout. The run ended after
100 min 35 s (6,035 s) with exit status 2, because the low-power revision is
not signed off. The record of ``swe_radon_compact-eco2`` had been written
before, by ``make compact-eco2-signoff ECO_SIGNOFF_FLAGS=--record`` on
``compact-eco2-5`` (rows committed in b9141e9), because sign-off writes its
record only in a run of its own.

Every layout came out byte for byte as in the working builds: DEFs f09e0a25
(base), db3a032f (eco1), 798bd4d9 (eco2), af666289 (100 MHz grade), 83f07f70
(compact derivative), e62efe7f (its rounding change), 7709cccc (its edge-peak
flag, ``compact-eco2-5``) and 311b95d6 (the low-power revision, ``lp-c1``)::

  SIGNOFF PASS swe_radon: 30 passed; not applicable: frozen, rebuilt, levels, faults
  SIGNOFF PASS swe_radon-eco1: 30 passed; not applicable: lock, rebuilt, levels, faults
  SIGNOFF PASS swe_radon-eco2: 30 passed; not applicable: lock, rebuilt, levels, faults
  SIGNOFF PASS swe_radon_100: 30 passed; not applicable: frozen, rebuilt, levels, faults
  SIGNOFF PASS swe_radon_compact: 30 passed; not applicable: frozen, rebuilt, levels, faults
  SIGNOFF PASS swe_radon_compact-eco1: 30 passed; not applicable: lock, rebuilt, levels, faults
  SIGNOFF PASS swe_radon_compact-eco2: 30 passed; not applicable: lock, rebuilt, levels, faults
  SIGNOFF FAIL swe_radon_lp (not signed off): 29 passed; failed: goals; not applicable: frozen, rebuilt, levels, faults

  swe_radon: SIGNOFF PASS and own checks pass
  swe_radon-eco1: SIGNOFF PASS and own checks pass
  swe_radon-eco2: SIGNOFF PASS and own checks pass
  swe_radon_100: SIGNOFF PASS and own checks pass
  swe_radon_compact: SIGNOFF PASS and own checks pass
  swe_radon_compact-eco1: SIGNOFF PASS and own checks pass
  swe_radon_compact-eco2: SIGNOFF PASS and own checks pass
  swe_radon_lp: NOT SIGNED OFF

The seven signed-off configurations give the figures of release 1.6 and, for
compact-eco2, those of ``compact-eco2-5``: setup +0.860 ns at ss
(``u_egress.beat[2]`` to ``u_egress.out_data[12]``), hold +0.110 / +0.090 /
+0.024 ns at ss, tt and ff, shift-mode recovery +5.490 ns at ss, 123.83 mW, 36
nets rerouted against the derivative and every frozen item unchanged. Its own
steps passed: layout (115 s, both DEF comparisons), equivalence with the eco2
RTL, the proof against the eco1 RTL failing on the flag's register
(``candidate u_peak.edge_peak$_DFF_PP0_``), scan shift, the four-state check
with the flag probed, floorplan, spares, clock tree, root slack (+1.06 /
+1.29 ns against the 9.0 ns bound) and the paths through the loaded nets.

The low-power revision fails only its power goal, 110.16 mW against 110.0 mW,
after three valid attempts in release 1.6; the miss stands in the pending list,
and a release run admits no open item. Its own checks all passed, root and loop
slack +1.41 / +1.19 ns.

``make handoff-compact-eco2`` and ``make check-handoff-sdc-compact-eco2``
passed in the release checkout, against release 1.2's pin table of the
derivative (``hand-off SDC check: PASS, every port group within 3 ps``). The
other seven configurations were not handed off again, since their DEFs are
unchanged. ``make figures`` ran in the release checkout with the run table and
figure notes of the record commits on top of b9141e9, and with the congestion
script of dbb6a78, hence ``b9141e9+changes`` in its tables: its first run
stopped on compact-eco2, whose figures route leaves one gcell at its adjusted
capacity with a track free, which the script took for no report at all. The
other revisions' congestion figures are as before. The figures text for
compact-eco2 gives 0 cells cut from eco2's own layout log; eco1 cut one
(``_18589_``), and that log's 13 instances taken are eco2's 12 spares and
``out_data[31]``'s flop, whose input moved.
