100 MHz grade
=============

The grade closes the released RTL and floorplan at 10.0 ns (``GRADE=100``,
configuration ``swe_radon_100``), with its own constraints and the settings in
``flow/grade_100.tcl``. The RTL did not change. The runs below were made with
``make ... GRADE=100 THREADS=8`` (4 for the later ones) in the working tree on
top of commit 5c7c104, before the scripts of each step were committed in
cee460c, c111a6a and the commits between. Release 1.0's layout is rebuilt byte
for byte by every one of them (``build/pnr/final.def`` f09e0a25).

Placement reading
-----------------

Synthesis against the 10.0 ns constraints gave 22,178 cells, against 20,439 at
12.0 ns. The first placement (run ``g100-place``) missed by 0.61 ns, and all 20
worst endpoints were scan-enable pins::

  g_bank[0].u_bank.read1_data[27]$_DFF_P_/SCE (sdfxtp_2)   9.10   9.71  -0.61 (VIOLATED)
  g_bank[0].u_bank.data0[29]$_DFF_P_/SCE (sdfxtp_1)        9.12   9.71  -0.59 (VIOLATED)

The flow leaves ``scan_en`` free so that repair sees the shift paths, and at half
the period its 5.0 ns budget plus the 4.7 ns tree to 7,507 registers set the
period. Sign-off holds ``scan_en`` constant in both modes, so the grade's flow
SDC gives it the displacement stream's 40% share (4.0 ns). With ``scan_en`` held
at 0 the same placement was 0.12 ns positive, and its worst path was the port 1
select of bank 0 (lane address arithmetic, as in release 1.0). After the change
placement read -0.031 ns at ``g_bank[3].u_bank.select1_n``, the same family.

Port buffer
-----------

The first routed layout (run ``g100-run1``) passed every sign-off check but one::

  fail port_buffers: 1 ports meet logic with no buffer or pad between: rst_n

Setup repair takes out buffers that it finds needless (535 in this run), and the
one behind ``rst_n`` had been renamed by earlier repair, so it went too. The
port nets are now held by ``set_dont_touch`` while setup repair runs and freed
again for antenna repair. The 83.3 MHz layout is unchanged by it (holding the
nets through all later stages changed one antenna diode of the base, so the
hold is confined to setup repair). Run ``g100-run2`` then passed every check of
sign-off but the record, which needs a first ``--record`` run: setup +0.550 ns
at ss, hold +0.089 ns at ff.

Clock skew
----------

The project's clock tree check holds the skew between any two flops to 3% of
the period, 0.30 ns at this grade. Run ``g100-run2`` had 0.583 ns at ss with a
mean insertion of 3.88 ns. Three tries did not reach the bound:

* A buffer in front of every leaf that ended more than 0.20 ns before the
  latest register, judged on the placement estimates. The aim moved up each
  round and did not converge (0.445 ns, 1,300 buffers).
* Smaller sink clusters or shorter buffer distances on the tap trees. The
  estimated skew at the tree stage got worse or no better (0.83 and 0.66 ns
  against 0.76 ns).
* The router's own tree repair on the routed design: 0.39 to 0.43 ns.

Reading the estimates against extraction gave the cause. Estimates price clock
wires on met3 and met4, while the router puts 62% of the clock wire on met1
and met2, which have about five times the resistance. The wire-heavy taps
(3 and 4) therefore ended up to 0.18 ns later after extraction than the tap
balance saw, and that balance overshot in its first round, when it did not
yet know a buffer's step, so tap 1 took a buffer that it did not need and set
the aim for the rest.

For this grade the tree stage now estimates with the kit's slow extraction
rules, starts the tap balance from a step of 0.18 ns, and puts a ``clkbuf_2``
in front of whole taps, gates or leaves that end more than 0.22 ns before the
latest register, as long as none of them then ends after it. About 0.1 ns of
estimate error remains, and a buffer moves a branch by about 0.2 ns, so a new
stage after routing (``flow/clock_balance.tcl``) repeats the branch rule on the
extracted slow corner in two rounds and routes the new buffers. One round alone
gave 0.429 ns, because the lifted leaves sped up their unlifted siblings. The
83.3 MHz grade switches every step off.

===================================== ========== ========== ===========
Figure                                g100-run2  Tree only  With routed
                                                            balance
===================================== ========== ========== ===========
Flop skew, ss / tt / ff (ns)          0.583 /    0.351 /    0.258 /
                                      0.309 /    0.246 /    0.191 /
                                      0.205      0.177      0.140
Mean insertion at ss (ns)             3.883      3.529      3.550
Flow setup / hold WNS (ns)            0.350 /    0.824 /    0.834 /
                                      0.054      0.087      0.072
Clock cells                           1,171      1,026      1,052
Buffers added after routing           .          .          26
===================================== ========== ========== ===========

The figures are from ``checks/clock_tree.tcl`` on each corner's extraction and
from the flow's final report. The last column is run ``g100-skew``, repeated
through ``make finish GRADE=100`` at commit c111a6a with the same result
(``build/pnr_100/final.def`` 0690ec18). The stage after routing ended with no
routing or antenna violation. The steps and aims (0.18, 0.26, 0.22 and
0.25 ns) were taken from trial insertions on this placement, not derived, and
the 0.04 ns left under the bound rests on one placement seed.

Tree root and running maximum
-----------------------------

The grade's flow constraints bound neither cone, since late changes are not
part of it. ``make root-slack GRADE=100`` on the routed layout of c111a6a reads,
at ss with ideal clocks and the slow extraction:

=================== ============================= =============================
Cone                100 MHz grade, at 10.0 ns     83.3 MHz base, at 12.0 ns
=================== ============================= =============================
Tree root           1.24 ns                       4.52 ns (1.52 ns under 9.0)
Running maximum     1.66 ns                       4.57 ns (1.57 ns under 9.0)
=================== ============================= =============================

The rounding change took 0.75 ns of the root in the 83.3 MHz grade (eco1, from
1.52 to 0.77 ns under the bound), so the same change would leave about 0.5 ns
here, against the 3.0 ns that the 83.3 MHz grade keeps for it.

Pins of release 1.0
-------------------

The layouts above placed their pins from the grade's own netlist and placement:
the pin placer at the floorplan and the scan stitcher after placement. Synthesis
at 10.0 ns gives another netlist, so 68 pins already moved at the floorplan and
81 of the 90 signal pins after placement, and the abstract failed release 1.0's
pin table in ``make handoff`` (28 faults). The grade must drop into the same
SoC floorplan, so its pins may not depend on its own netlist.

``make pin-positions`` now records every signal pin's shape of the routed base
(``flow/pins_release_1.0.tsv``, written by ``flow/pin_positions.tcl``; it
refuses any base layout whose ``final.def`` is not release 1.0's, f09e0a25).
The grade's settings name that file (``pin_positions``), the floorplan draws
each pin's shape as recorded, and the scan stitcher leaves the pins where they
are. Drawing through the pin placer's own command was tried first and gave
shapes 0.49 um high in place of 0.485 um, reaching 2 nm below the die, because
it centres an even-sized shape on a point; the shapes are therefore written
directly. The floorplan check compares each signal pin with the record: it
passes on the new layout and fails on the previous one (``81 moved``). The
83.3 MHz grade, which names no record, is unchanged (``final.def`` f09e0a25).

The first layout with the recorded pins (run ``g100-pins``, ``final.def``
0975bd85) met timing in the flow (setup +0.816 ns, hold +0.095 ns) but failed
the clock tree check: skew 0.439 ns at ss against 0.30. Per tap at ss, the
central tap (4,705 flops) now spread from 3.571 to 3.953 ns, where the previous
layout had 3.459 to 3.630 ns; the latest registers sit behind the clock gates
of nets ``_00524_`` and ``_00579_``. The branch balance found 138 early branches
in its first round and 71 in the second, and stopped there, because 209 buffers
exceed its limit of 150; the balance after routing then found 103 branches
against its limit of 60 and added none. The limits had been set on the first
placement only, as a guard against a runaway balance.

With the limits at 400 and 200 (run ``g100-pins-a``, ``final.def`` af666289)
the branch balance ended after three rounds (228 buffers, then 0 early
branches) and the routed balance after two (73 buffers):

=================================== ============= ============= =============
Figure                              g100-skew     g100-pins     g100-pins-a
=================================== ============= ============= =============
Signal pins at release 1.0's shapes 9 of 90       90 of 90      90 of 90
Flop skew at ss (ns)                0.258         0.439         0.286
Flop skew at tt / ff (ns)           0.191 / 0.140 not run       0.179 / 0.123
Flow setup / hold slack (ns)        0.834 / 0.072 0.816 / 0.095 0.699 / 0.011
Cell area, flow (um2)               359,245       361,134       363,954
Tree root / running maximum (ns)    1.24 / 1.66   1.09 / 1.47   1.81 / 1.51
=================================== ============= ============= =============

The flow's worst hold after the routed balance is at the ports ``out_data[20]``
to ``out_data[23]`` (0.01 to 0.02 ns against the flow SDC's output budget); the
sign-off timing checks of the same layout (``signoff run --only
parasitics,corners,electrical,slack,clocks,constrained``, all passed) read
setup +0.883 ns and hold +0.055 ns. Detailed routing and the routed balance
ended with no violation. The skew leaves 0.014 ns under the bound at ss, so
the balance is still the grade's narrowest margin; its steps and aims were
left as they were.

Not checked
-----------

* The steps of the clock balance have now met two placements (the first layout
  and the one with release 1.0's pins); the second needed larger buffer limits,
  and no third placement was tried.
* The flow's own extraction still takes the platform's via resistances. The
  hand-off views take the sign-off run's extraction for that reason.
* Before the clock balance the same command read 1.09 and 1.59 ns, so the
  figures move by some 0.15 ns with the tree.
