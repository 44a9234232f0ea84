SRAM clock gates of the low-power revision
==========================================

Runs ``lp-b1`` to ``lp-b3``: ``make base-layout GRADE=lp THREADS=6`` and
``make signoff-lp THREADS=6`` on the revision's RTL with the SRAM clock gates
(``SWE_LOW_POWER``), each in a worktree of its commit with a build folder of its
own. The breakdown is ``scripts/power_breakdown.py`` on each sign-off run. The
base's figures are release 1.4's run ``signoff-17-base``, and ``lp-a5``'s are
``signoff-17-lp``.

Attempts
--------

======= ======= ====================================================== ========= ===================================
Run     Commit  Levers                                                 Power mW  Checks
======= ======= ====================================================== ========= ===================================
lp-a5   4c3eab1 register gates, clusters of 36 within 180 um, clock    117.79    every check but power (first valid
                buffers only, clock balance (release 1.4)                        attempt)
lp-b1   345ccdf lp-a5 with one gate per SRAM clock pin, open on the    110.37    every check but power: 28 passed,
                select, the second idle edge after a burst and reset             goals open, record not yet written;
                                                                                 own checks pass (second valid
                                                                                 attempt, kept)
lp-b2   d87f2ba lp-b1 with lane operand gates and sizing-only power    111.40    gate-level simulation fails from
                recovery after global-route setup repair                         random power-up values: no attempt
lp-b3   339dffd lp-b1 with the power recovery alone                    not run   stopped for time before its layout
======= ======= ====================================================== ========= ===================================

``lp-b1`` meets the 9.0 ns bounds with +1.81 ns at the tree root and +1.80 ns on
the running-maximum loop. Its setup slack is +1.407 ns at ss (shift +4.816 ns),
and its hold slack +0.281 / +0.194 / +0.101 ns at ss / tt / ff. The flop skew is
0.289 / 0.166 / 0.113 ns, and the IR drop 0.545%. Equivalence, scan shift
through the 8 chains, the four-state runs, the routed floorplan check and
release 1.0's pins pass, as do DRC, LVS, antennas and routing on met1 to met4.
It misses the goal by 0.37 mW, and the miss stands in ``signoff/pending``. Its
sign-off record was then written by a run of its own (``signoff run --record``,
commit 4ca086d), and the release run ``signoff-18-lp`` gave the same figures. The
gate duty check of that run first stopped because the breakdown had no unit for
the history flops. With the unit added (commit 3497452) it passes, and port 1's
gates are open on at most 75.6% of the edges against the bound of 89.0%.

Power by group
--------------

=================== ======= ======= ======= =======
Group (mW)          base    lp-a5   lp-b1   lp-b2
=================== ======= ======= ======= =======
SRAM Liberty        37.16   37.18   29.84   29.84
SRAM estimates      48.00   48.00   48.00   48.00
Clock buffers       10.60   8.30    8.26    9.64
Clock gates         0.31    0.39    0.49    0.62
Registers           15.81   12.88   13.02   12.94
Logic               10.71   11.05   10.76   10.36
Total               122.59  117.79  110.37  111.40
=================== ======= ======= ======= =======

Main units (mW), with their registers and forward logic:

=================== ======= ======= ======= =======
Unit                base    lp-a5   lp-b1   lp-b2
=================== ======= ======= ======= =======
Clock network       10.91   8.69    8.75    10.27
Lanes               9.47    9.65    9.46    9.44
Adder tree          4.69    4.86    4.69    4.70
Read capture        2.82    2.79    2.90    2.84
Bank pins           3.30    2.36    2.33    2.36
Slope broadcast     2.15    1.67    1.67    1.67
SRAM pin drive      1.28    1.36    1.34    0.90
SRAM clock gates    0       0       0.14    0.15
Ingress             1.19    0.41    0.41    0.43
=================== ======= ======= ======= =======

The SRAM clock gates unit holds the 16 gates, their enables and the 32 history
flops (0.14 mW of registers).

Levers as built
---------------

=================================== =============== ============== ==========================
Lever                               Estimate (mW)   Built (mW)     Read from
=================================== =============== ============== ==========================
SRAM clock gates, clock pins        7.33            7.34           lp-a5 to lp-b1, SRAM Liberty
Gates and history flops, less the   -0.14           -0.08          lp-a5 to lp-b1, clock
buffer copies they replace                                         gates, buffers, registers
Lane operand gates                  0.4             -1.38          lp-b1 to lp-b2, clock
                                                                   network and lanes
Power recovery (F26)                0.23 to 0.26    0.40 with the  lp-b1 to lp-b2, logic
                                                    operand gates
=================================== =============== ============== ==========================

In all ``lp-b1`` draws 7.42 mW less than ``lp-a5``, against 7.19 mW estimated.
The logic fell by 0.30 mW as well (F29, traced below). The closing edges are part
of the macro's control, not an option: without them a macro would rest with a
select sampled and its word line on for thousands of edges (G1 in the design
review). The 7.95 mW of idle clock-pin charge without them is an estimate from
the workload's selects (``runs/sram-port-activity.rst``). No layout without the
closing edges was built, so this record makes no claim about one.

Logic from lp-a5 to lp-b1 (F29)
-------------------------------

The logic group fell from 11.05 to 10.76 mW. We split it by unit with the
breakdown's cone rule, and within each unit into cells of synthesis and cells
that the layout's repair added (``rebuffer``, ``load_slew``, ``remap`` and the
like), from the ``power/instances.tsv`` of ``signoff-17-lp`` and ``signoff-18-lp``:

=============== ========== ================ ============== ========
Unit            Cells      lp-a5 mW         lp-b1 mW       Change
=============== ========== ================ ============== ========
Adder tree      synthesis  0.919 (1,492)    0.783 (1,419)  -0.137
Adder tree      repair     1.876 (330)      1.864 (376)    -0.012
Lanes           synthesis  3.405 (7,411)    3.341 (7,269)  -0.064
Lanes           repair     0.515 (218)      0.419 (262)    -0.096
Bank pins       both       1.493            1.455          -0.038
Read capture    repair     0.470 (255)      0.549 (317)    +0.079
Peak search     repair     0.024            0.000          -0.024
Others                                                     -0.003
Total                      11.05            10.76          -0.295
=============== ========== ================ ============== ========

The two synthesis netlists differ by five cells, so the change comes from the
layouts. The setup repair on placement of ``lp-b1`` rebuilt 173 cones of logic
and replaced 355 cells of synthesis (94 inverters, 41 ``nand2``, 24 ``xnor2``
and others) with 263 ``remap`` cells, mostly in the adder tree and the lanes.
On ``lp-a5`` the same step had been taken back, and only 61 inverters of
synthesis were removed. The lanes' repair buffers drew less in ``lp-b1`` and
the read capture's more, which we did not trace net by net. The fall is layout-to-layout variation of the
repair, not an effect of the SRAM gates, and ``lp-c1`` can give it back.

Diagnosis of lp-b2
------------------

Sign-off's gate-level runs start the registers from random and from all-one
values. Three of them failed on ``lp-b2`` (``test=random``, seeds 1 to 3,
``BENCH FAIL (10 errors)``, from two of the start values), while the RTL runs
passed. The lanes' operand registers carry no reset, and their new gate opens
only while the line lies in the record and on the edge after. A lane whose first
lines lie outside the record therefore keeps the power-up value of its
operands, where the base's free-running registers load zero on the first edge.
The simulator starts the RTL at zero, so neither the locked testbench nor the
held-value check could see it. The gates also cost more than they saved: 16
gated nets of 39 registers each split the channel leaves, and the clock network
grew by 1.52 mW, while the lanes fell by 0.02 mW. We took the operand gates
out (commit 339dffd), as ``lp-3`` took out the capture gates. The recovery's
effect cannot be told apart from the operand gates in this run.

Timing at the macros
--------------------

From the clock tree check of ``lp-b1``, the SRAM clock pins arrive at 3.726 to
3.905 ns at ss, within the flops' 3.650 to 3.939 ns, and at 1.314 to 1.388 ns at
ff, within 1.291 to 1.403 ns. Every gate is an ``sdlclkp_1``, and no
``sram_clock_*`` buffer is left. Run ``b1-pin-timing`` timed the flow's routed
database with the sign-off run's parasitics, one corner a session, for the worst
hold slack of each macro pin group and the gates' own checks:

========= =========== ===========
Pins      Hold ss ns  Hold ff ns
========= =========== ===========
``din0``  +0.432      +0.128
``web0``  +0.522      +0.177
``csb0``  +0.596      +0.201
``addr1`` +0.667      +0.227
``csb1``  +0.709      +0.256
``wmask0`` +0.854     +0.276
``addr0`` +0.968      +0.326
========= =========== ===========

``din0`` had +0.111 ns at ff in ``lp-a5``. The gates' clock gating checks have
at least +8.90 ns of setup at ss and +0.391 ns of hold at ff.

What was not checked
--------------------

* ``lp-b3`` (the recovery alone) was not laid out, because the release run had
  to start. The recovery's 0.23 to 0.26 mW at global route would have left it
  near 110.1 mW.
* The closing edges' 18 ns bound rests on the macro's control logic in the
  kit's netlist and on the 20 ns low phase of the base's shift mode. No
  transistor-level simulation of the macro with a stopped clock was run.
* The saving rests on the macro's typical-only Liberty, which charges every
  clock edge whatever the select.
