Low-power revision layouts
==========================

Runs ``lp-1`` to ``lp-3`` and ``lp-a1`` to ``lp-a3``: ``make base-layout
GRADE=lp THREADS=6`` on the revision's RTL (``SWE_LOW_POWER``), each followed by
``signoff run ... --only power,slack,clocks,electrical`` on its routed layout
(the power is sign-off's figure at tt on the workload run). ``lp-a1`` and
``lp-a2`` ran side by side in their own layout folders with their settings
passed as ``GRADE_SETTINGS``; ``lp-a3`` is the committed ``flow/grade_lp.tcl``.
The breakdown comes from ``scripts/power_breakdown.py`` on each run. Commits are
those of the settings the run used.

Runs
----

======= ======= ==================================================== ========== ==============================
Run     Commit  Levers                                               Power mW   Checks of the early run
======= ======= ==================================================== ========== ==============================
base    66c7592 release 1.3 (``signoff-16-base``)                    122.59     all pass
lp-1    969fc14 register gates, clusters of 40 within 200 um,        118.28     clocks fail: 22 flops over
                power recovery                                                  150 ps at tt (151.6 ps)
lp-2    611e5d3 register gates, clusters of 36 within 180 um,        117.95     electrical fail: one net at
                repair of failing paths only                                    1.5 ns at ss
lp-3    dfecccb as lp-2 with the flow's setup repair, capture gates  118.51     electrical fail (1.55 ns at
                                                                                ss), port register 0.549 ns
                                                                                from the mean arrival
lp-a1   b0e818e register gates alone, the base's tree and repair     118.64     pass, setup +1.019 ns, hold
                                                                                +0.093 ns
lp-a2   b0e818e register gates, clusters of 36 within 180 um,        117.56     pass, setup +1.144 ns, hold
                35% slew margin in repair                                       +0.089 ns
lp-a3   5b69c9f as lp-a2, clock buffers only in the tree             117.16     pass, setup +1.251 ns, hold
                                                                                +0.095 ns
lp-a4   e9485aa lp-a3's settings, each channel's held slope its own  117.18     pass, setup +0.703 ns, hold
                register                                                        +0.093 ns; own clock tree
                                                                                check fails, 0.558 ns at ss
lp-a5   4c3eab1 lp-a4 with the clock balance of the 100 MHz grade    117.79     full run OPEN (goal only), own
                                                                                clock tree check 0.316 ns at ss
======= ======= ==================================================== ========== ==============================

A layout that fails a check is not an attempt, so ``lp-1`` to ``lp-3`` only
taught us which lever costs what. The three attempts are ``lp-a1`` (the register
gates alone), ``lp-a2`` (with the tree's clusters) and ``lp-a3`` (with clock
buffers only in the tree). All three miss the 110.0 mW goal, the best by
7.16 mW. The full sign-off of ``lp-a3`` then failed its RTL check, because the
nine gated copies of one array were read as a memory, so each copy became a
register of its own. ``lp-a4`` is that RTL with ``lp-a3``'s settings; it draws
117.18 mW, and its full sign-off run gave SIGNOFF OPEN with only the power goal
open. Its own clock tree check then found 0.558 ns between flops at ss against
the 0.36 ns limit: the east end's pin registers (``g_bank[7].u_bank.address0``)
arrive at 3.37 ns, while the tree of tap 1 climbs from the south strip to the
north strip above bank 0 through four ``clkbuf_4`` and ``clkbuf_8`` stages and
clocks ``g_bank[0].u_bank.address1`` at 3.92 ns. The same check on ``lp-a1`` and
``lp-a2`` gives 0.452 and 0.448 ns, so none of the three attempts meets the flop
skew target either; their power figures stand as measurements of the levers, not
as signed-off layouts. ``lp-a5`` adds the 100 MHz grade's branch and routed
clock balance with aims of 0.28 and 0.30 ns and is the layout that the committed
files build. Its 150 more clock cells cost 0.40 mW of clock buffers, and with
the repair that followed it draws 117.79 mW (clock network 8.69, registers
12.88, logic 11.05, SRAM Liberty 37.18 mW). Its full sign-off run with
``--record`` gave SIGNOFF OPEN with only the power goal open, and every own check
passed: equivalence, scan shift, four-state, routed floorplan, flop skew
0.316 / 0.180 / 0.110 ns, tree root +1.97 ns and running maximum +1.40 ns at the
9.0 ns bound, and the gate duty check. Its hold slack at ff is +0.050 ns, on a
scan path between profile entries, against +0.099 ns in the base.

Diagnosis
---------

* ``lp-1``: the power recovery (``repair_timing -recover_power 100``) resized no
  cell and swapped 47 buffers for 65, while the setup repair before it had
  upsized 2,485 cells on paths that met. The clusters of 40 left 22 flops over
  the limit, the worst ``u_ingress.time_last[6]`` at 151.6 ps.
* ``lp-2``: repairing only the failing paths (``-few_cells``) resized 52 cells
  at placement, but global route then found the slack at +0.08 ns and its own
  repair upsized 292 cells and added buffers; logic rose by 0.35 mW and the
  broadcast net into ``u_addr_gen.hop_base[2][2]`` and ``[3][2]`` ended at 1.5
  ns at ss.
* ``lp-3``: the capture gates were open 75 to 81% of the cycles against 88% for
  the channel clocks, so their registers saved little, while 16 gates, 16 enable
  flops and a deeper branch under each raised read capture from 2.75 to 2.93 mW.
  The extra stage put ``g_bank[0].u_bank.read1_data[3]`` 0.549 ns after the mean
  arrival at ss. The gates were taken out of the RTL again.
* ``lp-a2``: the broadcast nets that ended at 1.55 ns are repaired with a 35%
  slew margin, and the clusters of 36 within 180 um keep every flop under
  150 ps (137 ps at the clock stage, timed at tt with placement parasitics).
* ``lp-a3``: the tree builder had picked ``buf_16`` for most leaves, and with the
  plain buffers barred during the tree it takes ``clkbuf_16`` and smaller clock
  buffers (827 ``clkbuf_16``, 91 ``clkbuf_8``, 72 ``clkbuf_4`` and 35
  ``clkbuf_2`` balance cells). The clock buffers fall from 8.32 to 7.90 mW.

The goal is out of reach of these levers because 85.19 mW of every layout is the
SRAMs': 37.19 mW that their Liberty charges on each edge of their free-running
clocks and the 48.0 mW of the specification's estimate. The standard cells of
``lp-a3`` draw 31.97 mW against 37.43 mW in the base, so 110.0 mW would need
them at 24.8 mW, another 22% less. The largest lines left are the lanes
(9.62 mW), the clock network (8.29 mW) and the adder tree (4.66 mW), all busy on
88% of the cycles with data that changes every cycle.

By group and unit
-----------------

======================= ======= ======= ======= ======= =======
mW                      base    lp-a1   lp-a2   lp-a3   lp-3
======================= ======= ======= ======= ======= =======
Total                   122.59  118.64  117.56  117.16  118.51
SRAM Liberty            37.16   37.19   37.18   37.19   37.16
Clock buffers           10.60   9.39    8.32    7.90    9.14
Clock gates             0.31    0.40    0.41    0.39    0.54
Registers               15.81   12.86   12.84   12.86   12.80
Logic                   10.71   10.80   10.81   10.81   10.87
Lanes                   9.47    9.64    9.61    9.62    9.42
Adder tree              4.69    4.68    4.66    4.66    4.67
Bank pin registers      3.30    2.32    2.31    2.33    2.39
Read capture            2.82    2.78    2.84    2.80    2.93
Slope broadcast         2.15    1.66    1.67    1.66    1.68
SRAM pin buffers        1.29    1.31    1.26    1.31    1.34
Ingress                 1.19    0.43    0.43    0.43    0.41
Running maximum         0.68    0.29    0.29    0.28    0.29
Peak search             0.43    0.07    0.07    0.07    0.03
======================= ======= ======= ======= ======= =======

The register gates put 875 more registers behind gates (6,944 of 7,517), and the
free-running registers that reload their value fall from 1,056 to 274. The
remaining ones are lane tags, egress and sequencer bits, and slope broadcast
registers that change with the line.

Levers as built
---------------

============================== =============== ============== =================================
Lever                          Estimate (mW)   Built (mW)     Read from
============================== =============== ============== =================================
Register gates, registers      3.12            2.95           base to lp-a1, registers
Register gates, their leaves   1.3 to 1.7      1.12           base to lp-a1, clock network
Clusters of 36 within 180 um   1.2             1.06           lp-a1 to lp-a2, clock network
Power recovery                 about 1         0              lp-1, no cell resized
Repair of failing paths only   (not planned)   -0.35          lp-2, logic
Read capture gates             0.3             -0.18          lp-3, read capture
Clock buffers only in the tree (not planned)   0.42           lp-a2 to lp-a3, clock buffers
============================== =============== ============== =================================

In all, ``lp-a3`` draws 5.43 mW less than the base: 4.07 mW from the register
gates and their leaves, 1.49 mW from the tree's clusters and cells, and 0.10 mW
more in logic. Its gates pass the gate duty check (every new gate under its
bound; the write data gates open 5.46% of the cycles).

What was not checked
--------------------

The early runs cover power, slack, clocks and electrical only. DRC, LVS,
antennas, IR drop, equivalence and the bench on the layout netlist come from the
full sign-off run of the layout that is kept.
