Compact derivative
==================

The derivative places the base revision's netlist and constraints in the
4,100 x 1,025 um slot (``GRADE=compact``, configuration ``swe_radon_compact``,
settings ``flow/grade_compact.tcl``). The runs below were made with
``make ... GRADE=compact THREADS=4`` in the working tree on top of b6be919, which
moved the outline and row widths into each layout's settings file; the settings
they chose were committed in a21fae4 (compact-5) and 2ccb46c (compact-6). With the moved settings, the
base and the 100 MHz grade rebuild byte for byte (final.def f09e0a25 and
af666289).

The plan's section on the derivative was written after compact-1 to compact-5,
from release 1.0's placement (``make track-budget``) and these runs, and not
before the first layout.

========== ======= ======== ======= ====== ======== ===================================
Run        WNS ns  Hold ns  Skew ss Over-  DRC      Change
                            ns      flow
========== ======= ======== ======= ====== ======== ===================================
compact-1  +0.913  +0.095   0.450   4      0        row centred, density 0.60, no balance
compact-2  +0.705  +0.054   0.264   30     0        balance steps of the 100 MHz grade
compact-3  --      --       --      54,851 --       running maximum held in the central
                                                    channel (global route failed)
compact-5  +1.063  +0.029   0.328   1      0        row 20 um south, density 0.45
compact-6  +0.966  +0.028   0.289   1      0        balance step 0.24 ns, aim 0.28 ns,
                                                    three routed rounds
========== ======= ======== ======= ====== ======== ===================================

Slacks are the flow's final report at ss (setup) and over both corners (hold).
Overflow is the gcell edges over capacity after the last global route, and DRC
the detailed router's violations. Skew is the clock tree check's flop skew at ss
against 0.36 ns.

Clock tree
----------

compact-1 routed cleanly, but the clock tree check failed::

  Error: clock_tree.tcl, 75 clock_tree: skew 0.450 ns at ss_100C_1v60, more than 0.360 ns

The nine taps' means after the tap balance lay within 0.11 ns, but the registers
behind the central tap spread from 3.63 to 4.08 ns. The branch and routed
balance of the 100 MHz grade, switched on in compact-2, brought the skew to
0.264 ns. On compact-5's placement the same steps left 0.328 ns. The routed
balance lifted 7 branches in its second and last round, and those buffers made
their siblings up to 0.04 ns earlier, unmeasured. compact-6 derives the step
from the measured branch-input slews (plan, section Clock trunk and taps) and
adds a third routed round::

  clock: routed round 0, registers 3.305 to 3.714 ns, 50 branches below 3.434 ns
  clock: routed round 1, registers 3.411 to 3.715 ns, 7 branches below 3.434 ns
  clock: routed round 2, registers 3.368 to 3.715 ns, 5 branches below 3.434 ns

The check then gives 0.289 / 0.167 / 0.128 ns at ss / tt / ff. With the step of
0.24 ns and two routed rounds the same placement gave 0.344 ns, and with 0.26 ns
and three rounds 0.298 ns.

Congestion
----------

compact-2 ended global routing with 30 gcell edges over, all horizontal and all
in the north strip over bank 3 (x 1,780 to 1,890 um)::

  [INFO GRT-9011] Tightest area (1780.2, 966.0) (1807.8, 993.6) um: 118% of what detailed routing can fill; 1.3% of the die is above 100%.
  srcs: ... net:u_run_max.g_entry\[24\].stored_maximum\[15\] ...

The cells there are the running maximum (543 of its cells in that box), clock
leaves of the central tap and hold buffers. The north strip over banks 3 and 4
held 50 to 70% cell density over 1,000 um, while the central channel between
its mouths held 21%. 221 nets passed bank 3's centre line in the north strip
against 229 met3 tracks.

compact-3 held the running maximum's 1,982 named cells in the central channel
with a region. Its unnamed logic stayed in the strips, and global routing
failed::

  [WARNING GRT-1285] 2709 nets must cross the edge of the area from (1538.7, 172.5) to (2145.9, 841.8) um, but at these settings the router counts 1146 tracks across it

The region was removed. We then moved height from the south strip to the north
strip and lowered the placer's target density, which spreads the centre logic
along the strips. These placements were made side by side (compact-4):

============ ======== ========= ======== ===============================
Row shift um Density  Overflow  Hold ns  Worst place
============ ======== ========= ======== ===============================
0            0.60     30        +0.054   north strip, bank 3
0            0.50     5         +0.052   north strip, bank 3
-16          0.50     23        +0.046   south strip, bank 3
-20          0.60     5         +0.089   north strip, centre
-20          0.50     1         +0.048   south strip, bank 5
-20          0.45     1         +0.029   south mouth, channel 4-5
-24          0.50     4         +0.003   north strip, bank 3
-30          0.60     39        +0.009   south strip, centre
-30          0.50     103       +0.010   south strip, centre
============ ======== ========= ======== ===============================

Neighbouring settings moved the count by up to 22 edges, so the choice rests on
the reading rather than on the best count: the north strip needs about 20 um
more for the running maximum, and at 30 um the south strip, which carries the
tree levels and broadcast hops past banks 3 and 4, overflows instead. A 5%
lower layer adjustment on met1 and met3 left the one edge of compact-5 in
place, so the adjustments stay as in the base.

The one edge left (compact-5 and compact-6) is horizontal, in the gcell at
(2642.7, 124.2) um beside the south mouth of channel 4-5, with usage 17 against
a capacity of 16. Its nets are bank 4's port 0 lane, a broadcast hop and a scan
enable branch. Detailed routing closes it with no violations.

Sign-off
--------

Run ``signoff-13-compact-a`` (``signoff run ... -j 8``) timed compact-5 and
passed every check except the record, which had no row yet. Its setup slack was
+1.265 ns and hold +0.028 ns. That database was later laid out again under
compact-6's settings by a make target of the comparison below, so the figures
of compact-5 here come from its logs.

Run ``signoff-13-compact-b`` (``signoff run ... -j 8 --record``) on compact-6
(final.def 7b887ebc)::

  SIGNOFF PASS swe_radon_compact: 29 passed; not applicable: frozen, rebuilt, levels, faults, record

Setup +1.093 ns, hold +0.039 ns, IR drop 0.691% (12.4 mV) with 124.7 mW, die
4,193,131 um2. Its figures are in ``runs/signoff.csv``. The tree root and the
running maximum keep 1.31 and 1.10 ns against the 9.0 ns bound
(``make root-slack GRADE=compact``).

Flow against sign-off
---------------------

The derivative's flow takes the kit's layer and via resistances
(``flow/kit_rc.tcl``). ``make rc-compare GRADE=compact`` times sign-off's 20
worst setup endpoints at ss and hold endpoints at ff of ``signoff-13-compact-b``
on the flow's own extraction of the same database, once with the platform's and
once with the kit's values (differences in ps, the flow's minus sign-off's)::

  Setup slack at ss_100C_1v60
  g_bank[5].u_bank.select1_n$_DFF_PP1_/D                  1.093    0.967 (-126)    0.966 (-127)
  g_bank[7].g_port[0].g_lane.u_lane.value[21]$_DFF_P_/D   1.175    0.980 (-194)    0.982 (-193)
  u_ingress.g_staged[14].u_gate.u_cell/GATE               1.264    0.961 (-304)    0.960 (-305)
  * platform: mean difference 177 ps, largest 304 ps
  * kit: mean difference 177 ps, largest 305 ps

  Hold slack at ff_n40C_1v95
  u_ingress.active_table[780]$_DFF_P_/D                   0.039    0.029 (-9)      0.028 (-11)
  * platform: mean difference 9 ps, largest 10 ps
  * kit: mean difference 10 ps, largest 11 ps

The kit's via values move the flow's slacks by at most 4 ps at these endpoints,
so they are not what separates the flow from sign-off here. The flow reads setup
89 to 305 ps lower than sign-off, and hold 7 to 11 ps lower, so its repair works
on the safe side of sign-off. On the lane path above, the flow's data path is
184 ps longer and its clock arrivals 130 ps earlier than sign-off's, with the
reconvergence credit within 12 ps. We did not trace that further. The released
layouts keep the platform's values, because their DEFs must rebuild byte for
byte and the values change their slacks by a few picoseconds.

Not checked or open
-------------------

* Global routing ends with one edge over in every chosen layout. Detailed
  routing and sign-off's routing check are clean.
* The plan was written after the first five runs, not before.
* The gap between the flow's and sign-off's setup slacks is recorded, not
  explained.
