Third attempt of the low-power revision
=======================================

``lp-c1`` is the low-power revision with the two levers of the plan's third
attempt: leaf clock buffers of 60 fF or less resized from ``clkbuf_16`` to
``clkbuf_8`` before the balance, and one SRAM write per sample in the ingress.
It was laid out with ``make base-layout GRADE=lp THREADS=6`` in a worktree of
commit e6a1bbd, and signed off with ``make signoff-lp THREADS=6
SIGNOFF_FLAGS=--record`` (1,445 s for the sign-off run). The plan review (H1 to
H9) came before the layout, and H1 set the 60 fF rule.

Result
------

``lp-c1`` passes every check of sign-off but the power goal, and every own
check, so it is the third valid attempt. The release run ``signoff-19-lp``
rebuilt its DEF (311b95d6) and gave the same figures. It draws 110.16 mW against the goal of
110.0 mW. The revision therefore misses its goal after three valid attempts,
and no fourth is made in this release. ``lp-c1`` is the kept layout, since it
draws 0.21 mW less than ``lp-b1``.

From the sign-off run:

=============================== =========================== ===========================
Figure                          lp-b1                       lp-c1
=============================== =========================== ===========================
Power                           110.37 mW                   110.16 mW
Setup slack at ss               +1.407 ns                   +1.295 ns
Hold slack at ss / tt / ff      +0.281 / +0.194 / +0.101 ns +0.217 / +0.167 / +0.091 ns
Flop skew at ss / tt / ff       0.289 / 0.166 / 0.113 ns    0.304 / 0.192 / 0.129 ns
Root / loop against 9.0 ns      +1.81 / +1.80 ns            +1.41 / +1.19 ns
IR drop                         0.545%                      0.543%
Clock leaf slew at tt, worst    130.4 ps                    135.8 ps
Cell area                       358,117 um2                 372,875 um2
=============================== =========================== ===========================

The own checks of ``make signoff-lp``: equivalence, scan shift, the four-state
run, the routed floorplan, the clock tree (limit 0.36 ns), the root and loop
slack, and the gate duty. The 16 new gates open on at most 0.685% of the edges
against the interface bound of 0.7%, and the bank write gates on 2.742% against
3.0%. The register clock pins of the sign-off run pass the 150 ps limit at tt.
The eight port 0 SRAM clock pins sit at 226 to 243 ps at tt behind their
``sdlclkp_1`` gates, as in ``lp-b1`` (H8).

Power by group
--------------

From ``scripts/power_breakdown.py`` on each sign-off run (mW, with 48.0 mW of
SRAM estimates in every total):

=================== ======= ======= ======= =======
Group               base    lp-a5   lp-b1   lp-c1
=================== ======= ======= ======= =======
SRAM Liberty        37.16   37.18   29.84   29.32
Clock buffers       10.60   8.30    8.26    8.38
Clock gates         0.31    0.39    0.49    0.53
Registers           15.81   12.88   13.02   13.08
Logic               10.71   11.05   10.76   10.84
Total               122.59  117.79  110.37  110.16
=================== ======= ======= ======= =======

Levers as built
---------------

=================================== ========== ========= ==================================
Lever                               Estimate   Built     Read from (lp-b1 to lp-c1)
=================================== ========== ========= ==================================
One write per sample, SRAM pins     0.505      0.518     SRAM Liberty
One write per sample, bank pins     0.042      0.102     bank pins unit
Leaf buffers to clkbuf_8            0.63       -0.16     clock network unit (8.75 to 8.91)
Gates and registers of the lever    -0.05      -0.09     clock gates, ingress registers
Layout variation of the repair      0          -0.33     lanes and adder tree repair cells
=================================== ========== ========= ==================================

The SRAM side of the write lever came out as estimated: port 0 takes exactly
1,024 fewer edges on every bank, and the held mask and full-word data take
0.10 mW off the bank pins.

The clock network grew by 0.16 mW where the leaf resize was to save about
0.63 mW. ``scripts/clock_power.py`` on both sign-off runs gives the split:

======================== ============== ==============
Part (cells, mW)         lp-b1          lp-c1
======================== ============== ==============
Leaves below gates       657, 3.102     793, 2.940
Leaves on the free clock 122, 1.960     148, 2.147
Tree below gates         173, 1.319     187, 1.369
Tree on the free clock   55, 0.859      51, 0.998
Branch padding           99, 0.345      78, 0.261
Ingress gates            37, 0.086      53, 0.124
======================== ============== ==============

The resized leaves below the gates draw less per cell, but the tree built 162
more leaves: the 16 new gated nets of 32 registers each, placed beside the banks
that their data feeds across the block, and a different clustering of the free
clock on the new placement, where more leaves stayed ``clkbuf_16`` over 60 fF.
The estimate took ``lp-b1``'s tree as fixed and did not price the new gated
nets, which H3 had named. The lanes and the adder tree drew 0.30 mW more in
repair buffers (switching of their loads), the variation that F29 traced the
other way, and that H3 had also named.

What was not checked
--------------------

* No layout with the write lever alone or the leaf resize alone was built, so
  the clock network's growth is not split between the two.
* The macro pins' hold at ff was not timed pin group by pin group as for
  ``lp-b1``; sign-off's hold at ff (+0.091 ns) covers every endpoint, and the
  macro Liberty does not see the port 0 pins' slow edge (H8).
* The saving rests on the macro's typical-only Liberty.
