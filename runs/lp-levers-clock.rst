Clock network and flow buffers of lp-b1
=======================================

The low-power revision's kept layout ``lp-b1`` (commit 345ccdf) spends 8.75 mW
in its clock network at tt on the gate-level workload: 1,133 clock buffers
(8.26 mW) and 153 clock gates (0.49 mW). We split that figure by the tree's
parts, and looked for every other group of cells above 0.1 mW that a layout
setting could reduce. No layout was run for this record. All figures are
estimates from the sign-off run's own data.

Method
------

``scripts/clock_power.py`` reads the sign-off run's power table, netlist,
activity and tt SPEF, and the tt Liberty of the cells and of the macro. It
follows every buffer, inverter and clock gate from ``clk``, so copies made by
the repairs would be found whatever their name. The switching power of each
net is split into wire capacitance (SPEF total) and pin capacitance (Liberty),
at 1.8 V and the driver's toggle density. The split rebuilds the table's clock
switching power to 2% (4.805 mW against 4.903 mW), and the script fails
beyond 3%. Routed wire lengths come from ``scripts/net_lengths.py`` on the
run's database, and the flow step that inserted a cell from the first stage
DEF that contains it.

.. code-block:: sh

   export PDK_ROOT=/opt/pdk FLOW_HOME=/opt/orfs/flow
   B=/var/cache/swe_radon/lp-b1-build; S=$B/signoff/full_lp; P=$B/pnr_lp
   NET_LENGTHS_DB=$S/layout/final.odb NET_LENGTHS_OUT=lengths.tsv \
     openroad -threads 4 -python -exit scripts/net_lengths.py
   python3 scripts/clock_power.py --instances $S/power/instances.tsv \
     --netlist $S/layout/final.v --activity $S/activity/activity.tcl \
     --spef $S/parasitics/tt_025C_1v80.spef \
     --liberty $PDK_ROOT/sky130A/libs.ref/sky130_fd_sc_hd/lib/sky130_fd_sc_hd__tt_025C_1v80.lib $S/power/macro0.lib \
     --lengths lengths.tsv --stage place=$P/place.def --stage repair=$P/repair.def \
     --stage cts=$P/cts.def --stage groute=$P/groute.def --stage route=$P/route.def \
     --json clock_power.json

Both scripts were seen to stop with an error on a missing input.

Clock network
-------------

=========================== ===== ======== ========= ======== ======== ========
Group                       Cells Internal Switching Total    Wire     Pins
                                  mW       mW        mW       mW       mW
=========================== ===== ======== ========= ======== ======== ========
Root and trunk buffers      2     0.031    0.246     0.276    0.241    0.005
Tap buffers                 8     0.122    0.222     0.344    0.191    0.030
Tree buffers, free clock    55    0.320    0.539     0.859    0.430    0.103
Tree buffers, below gates   173   0.565    0.754     1.319    0.493    0.245
Leaf buffers, free clock    122   0.728    1.232     1.960    0.731    0.478
Leaf buffers, below gates   657   1.415    1.687     3.102    0.700    0.943
Tap padding                 17    0.037    0.016     0.052    0.002    0.013
Branch padding              99    0.209    0.136     0.345    0.019    0.110
Buffer copies               0     0        0         0        0        0
Run_max gates               70    0.170    0.003     0.173    0.000    0.003
SRAM gates                  16    0.060    0.045     0.105    0.021    0.024
Channel gates               18    0.075    0.022     0.097    0.005    0.016
Ingress gates               37    0.086    0.001     0.086    0.000    0.000
Other gates                 12    0.030    0.001     0.031    0.000    0.001
Total                       1,286                    8.752
=========================== ===== ======== ========= ======== ======== ========

Wire and pins are the split of the cells' output nets from capacitance, so
they add to 2% under the switching column. Switching is charged to the driving
cell, so a buffer's input pin is in its parent's row.

The balance at routing (``clock_balance.odb``) added no buffer
(``clock: 0 buffers after routing``), so ``cts.odb`` and the final database hold
the same 116 padding buffers, all ``clkbuf_2``. The 17 tap delays stand in front
of taps 0, 1, 2, 4, 5 and 7 (1, 3, 4, 3, 1 and 5 buffers). No ``rebuffer``,
``load_slew`` or ``split`` cell sits on a clock net, and no ``sram_clock`` copy
is left.

The leaf wiring, that is the nets that drive register and macro clock pins:

======================== ===== ====== ========= ======== ============ ============
Leaf nets                Nets  Sinks  Wire mm   Wire mW  Pins mW      Driver own
                                                                      internal mW
======================== ===== ====== ========= ======== ============ ============
Driven by leaf buffers   752   7,549  97.5      1.081    1.274 (flop) 1.866
Driven by SRAM gates     16    16     0.5       0.021    0.024 (macro) in the gates
======================== ===== ====== ========= ======== ============ ============

Below the gates the power depends on how often each gate opens:

============== ===== ================ ========== ========= ===============
Gates          Gates Open (mean)      Buffers    Buffer    Registers,
                                      below      mW        leaves
============== ===== ================ ========== ========= ===============
Channel        18    44.1%            194        4.322     2,353 in 134
Ingress        37    0.6%             230        0.036     2,223 in 189
Run_max        70    1.9%             341        0.043     1,915 in 275
Other          12    up to 5.5%       76         0.063     453 in 66
SRAM           16    80.1%            none       none      16 macro pins
============== ===== ================ ========== ========= ===============

Levers in the tree
------------------

Of the 779 leaf buffers, 646 are ``clkbuf_16`` with 1.629 mW of internal
power, though a leaf drives 10 sinks on average. In this run a ``clkbuf_16``
spends 89.5 fJ per clock transition inside the cell, a ``clkbuf_8`` 45.0 fJ and
a ``clkbuf_4`` 23.0 fJ (from the table and the activity of every clock buffer
that toggles). The tree builder takes the largest cell that it is allowed,
as the comment on ``cts_dont_use`` already notes for the ``buf`` cells.

=============================== ============= ===========================================
Lever                           Estimate mW   Effect on timing
=============================== ============= ===========================================
Leaves as ``clkbuf_8``          0.8           later and slower leaves, tap and branch
instead of ``clkbuf_16``                      balance must run again, skew not measured
Leaves as ``clkbuf_4``          1.2           as above, more so, 36-sink leaves near the
                                              150 ps slew limit at tt
Channel leaves merged to 36     0.6 at most   60 fewer leaf buffers at 10.3 uW each, the
registers each (134 to 73)                    longer leaf wire not deducted
Leaves below ingress, run_max   under 0.08    these trees toggle rarely
and other gates merged
All padding removed             0.33          not possible, see below
Tap delays as one delay cell    under 0.04    not worth a change
=============================== ============= ===========================================

The padding cannot go. Before it, the tap arrivals spread from 2.671 to
3.621 ns at ss (``clock: round 0``), and after the tap delays the registers still
spread from 3.297 to 3.984 ns (``clock: branch round 0``), far over the 0.36 ns
flop skew limit. The padding brought that to 3.704 to 3.967 ns, and the routed
tree ends at 0.289 ns (flops 3.650 to 3.939 ns, SRAM clock pins 3.726 to
3.905 ns). Its saving would be its own 0.40 mW and 0.07 mW of input pins, less
the 0.12 mW of child pins and wire that the parents would then drive.

A smaller leaf cell adds latency to every register. The 9.0 ns bounds have
+1.81 ns at the root and +1.80 ns on the running-maximum loop, so they can take
a few tenths of a nanosecond. The margin that matters is the flop skew, with
0.071 ns left at ss, and the port register skew at the macros, which both rest
on the balance steps. Neither was measured for these levers. The cleaner
setting is a leaf-only size limit, because the tree and tap levels (178
``clkbuf_16``, 0.640 mW internal) carry long wires.

Flow buffers and other groups
-----------------------------

=================== ===== ======= ======== ======== ================================
Group               Cells Total   Own mW   Load mW  Inserted by
                          mW
=================== ===== ======= ======== ======== ================================
``rebuffer``        2,099 4.757   1.022    4.045    timing-driven global placement
                                                    (1,810 cells, 4.426 mW), setup
                                                    repair after placement (289,
                                                    0.331 mW)
``sram_pin``        176   0.487   0.490    0.080    SRAM pin buffers before repair
                                                    (``buf_12``, held)
``load_slew``       221   0.421   0.061    0.370    design repair after placement
                                                    (168, 0.419 mW), design repair
                                                    with the 35% margin (52, 0.001
                                                    mW), global route (1)
``remap``           263   0.101   0.046    0.068    setup repair after placement
                                                    (rebuilt cones)
``hold``            313   0.007   0.005    0.003    hold repair after placement
                                                    (157) and after global route
                                                    (156)
=================== ===== ======= ======== ======== ================================

Own power is the cell's internal and leakage power and the switching of its
input pin, which would go with the cell. Load is the switching of the net that
it drives, which would mostly remain without it. No delay cell stands outside
the clock tree, and the hold buffers are far below 0.1 mW.

The ``rebuffer`` cells are all on data nets. 1,373 are inverters (3.361 mW),
and their outputs carry 779 mm of routed wire at a fanout of 3.2 on average,
so most of their power is the long wire they drive. By the unit of the
registers they feed, the adder tree takes 1.83 mW, the SRAM pins 0.83 mW, the
bank pins 0.70 mW, the slope broadcast 0.56 mW, read capture 0.35 mW, the lanes
0.30 mW and ingress 0.16 mW. The floorplan database holds no ``rebuffer``, and
the repair after placement names its buffers ``load_slew`` and ``max_cap``, so
the 1,810 in ``place.def`` come from the repair inside timing-driven global
placement (``Timing-driven: repair_design delta area: 12281.779 um^2 (+4.06%)``).
Setup repair after placement then took out 609 buffers and added 325. A
placement without the timing-driven option, or with its buffering kept
virtual, could save up to their own 1.0 mW, at the risk of slower broadcast
nets, two of which ended at 1.55 ns at ss with a 20% slew margin.

The ``load_slew`` cells are also on data nets, mostly read capture, bank pins
and lanes, with 114 mm of wire at their outputs. Only 0.06 mW is their own.
The 35% margin itself inserted 52 cells of 0.001 mW, so the margin costs
little power. The ``sram_pin`` buffers are ``buf_12`` cells, and 0.41 mW is
their own internal power. A ``buf_6`` would save an estimated 0.2 mW, but all
176 already miss the slew limit less the margin at design repair
(``RSZ-9430 ... 176 driver(s) ... such as sram_pin3510/X``), so the macro pin
slews must be checked first.

What was not checked
--------------------

* No lever was laid out, so every saving above is an estimate from the
  per-cell data of ``lp-b1``. The effect on flop skew, the port register skew
  at the macros, hold at ff and the 9.0 ns bounds was argued, not timed.
* The wire and pin split uses the SPEF total with coupling counted as ground
  and the Liberty ``capacitance`` value. It rebuilds the table's clock
  switching to 2%, and the split was not rescaled.
* The saving from merged leaves does not deduct the longer leaf wire, and the
  internal energy per transition assumes the same input slew after a change of
  cell.
* The registers' own clock pin power (within the 13.02 mW of registers) was not
  split out.
