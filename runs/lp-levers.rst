Levers for the third attempt of the low-power revision
======================================================

The kept layout ``lp-b1`` draws 110.37 mW against the goal of 110.0 mW. Before
its third valid attempt ``lp-c1`` we measured every candidate lever on
``lp-b1``'s databases and sign-off data, so that the attempt aims at 109.5 mW or
less from measured figures. Three records hold the detail:
``runs/lp-levers-ports.rst`` (SRAM ports), ``runs/lp-levers-lanes.rst`` (lane
operands) and ``runs/lp-levers-clock.rst`` (clock network and repair buffers).
This record adds the power recovery, the broadcast base copies and the leaf
buffer trial, and gathers the figures.

Standard-cell power at global route is the figure of the timing session of
``runs/f26-power-recovery.rst`` (placement estimates, tt, the per-pin
activity of ``lp-b1``'s sign-off workload run). On ``lp-b1``'s own
``groute.odb`` it gives 32.870 mW.

Power recovery on lp-b1
-----------------------

Runs ``c0-ref`` and ``c0-rec`` repeated the global-route stage from ``lp-b1``'s
``repair.odb`` with the stage scripts of the F26 record, 4 threads each, without
and with the sizing-only recovery of F26 (``-recover_power 100 -setup_margin
0.5``, no pin swaps, cloning, buffering or buffer removal).

The recovery resized 1,529 cells and took the worst slack from +1.129 ns to
+0.601 ns. Timed in full after its own hold repair it stood at +0.643 ns, and
the layout tool then took the whole recovery back, because the design ended with
less slack than it began with. Both runs give 32.870 / 32.871 mW, and the root
(+1.419 ns) and loop (+1.891 ns) are unchanged. On ``lp-a5`` (``f26-3``) the same
recovery was kept. We did not find why the tool keeps it on one database and
takes it back on the other, and we did not try other margins. The lever is worth
nothing on ``lp-b1`` as it stands.

Broadcast base copies
---------------------

The breakdown lists 274 registers that are clocked on every edge and change on
fewer than 5% of them (0.98 mW). The largest group is ``hop_base`` (99
registers, 0.33 mW), each channel's copy of the line's base time. A gate would
pay only if the word changed rarely. Run ``hop-base-activity`` (the workload on
the revision's RTL with a counting monitor) found ``hop_base[0]`` different
from ``centre_base`` on 32,768 of 37,340 edges, because the phase offset moves
the low bits on every issued line. Each bit changes seldom, but the word changes
on 87.8% of the edges, so a word gate saves almost nothing.

Leaf buffers
------------

The tree builder drove 640 of the leaves that reach registers alone, about 10
registers each, with ``clkbuf_16`` (``lp-b1``'s routed leaf table; 1.63 mW of
internal power). Neither ``-sink_clustering_buffer``
nor a buffer list without ``clkbuf_16`` for the gated nets changed that: runs
``c1-leaf-option`` and ``c1-leaf-list`` still gave 719 and 742 ``clkbuf_16``
leaves, at 32.886 and 33.594 mW. The flow now resizes every ``clkbuf_16``
whose net reaches register clock pins alone to ``clkbuf_8`` right after the
tree is built, ahead of the tap and branch balance (commit 3ea3e45). Run
``c1-leaf-groute`` laid ``lp-b1``'s RTL out to global route with it:

=============================== =============== ===============
Figure                          lp-b1           c1-leaf-groute
=============================== =============== ===============
Leaf cells clkbuf_16 / _8       646 / 48        13 / 681
Balance buffers                 99              99
Registers after branch balance  3.704-3.967 ns  3.701-3.967 ns
Worst setup at global route     +1.211 ns       +0.930 ns
Worst hold at global route      +0.097 ns       +0.095 ns
Standard cells at global route  32.870 mW       32.107 mW
=============================== =============== ===============

The leaf cells are counted by name in each ``groute.def``, taps' leaves
included, so they differ from the 640 of the leaf table. The leaf resize takes
0.76 mW at global route, against about 0.8 mW estimated
from the energy per transition of the two cells. Routed skew, the macro pins'
arrivals and the hold into the macros were not measured at this stage.

Candidates
----------

=========================================== =============== ========= ==========================
Lever                                       Estimate mW     Chosen    Source
=========================================== =============== ========= ==========================
Leaf buffers clkbuf_16 to clkbuf_8          0.76            yes       c1-leaf-groute
One SRAM write per sample                   0.51            yes       levers-sram-ports
                                            (0.45 to 0.53)
Addresses held on idle edges, gate per port 0.36            no        levers-sram-ports
Addresses held, enable flops                0.10 to 0.12    no        levers-sram-ports
Closing edges in processing, read order     at most 0.11    no        levers-sram-ports
Power recovery (F26)                        0.00            no        c0-rec
Lane operand isolation                      -0.05 to +0.37  no        levers-lanes
Broadcast base copies gated                 near 0          no        hop-base-activity
Balance padding removed                     0.33            no        levers-clock (skew)
Hold buffers at ff                          0.007           no        levers-clock
Placement without timing-driven repair      up to 1.0       no        levers-clock
=========================================== =============== ========= ==========================

The two chosen levers come to 1.27 mW, so ``lp-c1`` aims at about 109.1 mW.
The plan gives the reasons for the others and the failure cases of the two
chosen ones.

The plan review (H1) found that ``clkbuf_8`` on the heaviest leaves would take
the register clock pins over sign-off's 150 ps at tt: 86 of the 640 leaves
carried over 80 fF in ``lp-b1``, up to 118.8 fF, where ``clkbuf_8`` reaches
about 212 ps. The flow therefore resizes only leaves with an estimated load of
60 fF or less. ``lp-b1``'s routed table has 530 such leaves, so the saving falls
to about 0.63 mW, and the two levers come to about 1.14 mW, an aim near
109.2 mW. ``lp-c1`` resized 669 leaves and kept 118, and its routed register
leaves reach at most 133.3 ps at tt (``clkbuf_4`` on tap 2).
