Implementation plan
===================

``swe_radon`` is the shear-wave speed estimator of the liver elastography SoC.
For one region of tracked axial displacement (32 lateral positions by 128 time
samples, 16-bit signed) it sums the displacement along straight trajectories,
one for each of 64 trial speeds and each start time, keeps the largest line sum
of each speed, and reports the speed whose sum peaks, refined by a parabola.
The port-level behaviour is fixed in the interface specification
(``doc/interface.rst``). This note covers how the block is built: data flow,
memories, pipeline, floorplan, clocking, power and the budgets behind them.

The block is one flat level in sky130hd with eight
``sky130_sram_2kbyte_1rw1r_32x512_8`` macros and a single clock, ``clk``, at
12.0 ns (83.3 MHz) at ss_100C_1v60.

Data flow
---------

For each speed ``v`` with slope ``S(v)`` and each start time ``t0``, the line
sum adds the interpolated samples ``d(x, t0 + S(v) x / 64)`` over the 32
positions. Sixteen lanes gather sixteen positions a cycle, so one line takes two
cycles (two phases) and a region of 64 speeds by 128 start times takes 16,384
cycles of issue.

========================== ==================== =========================================
Unit                       Module               Job
========================== ==================== =========================================
Ingress and bank writer    ``swe_ingress``      Parses packets, holds the slope table and
                                                range, writes samples on port 0
Trajectory addresses       ``swe_addr_gen``     Sequencer (speeds outer, start times inner)
                                                and one address stage per lane
Interpolation lanes        ``swe_lane``         ``64 a + f (b - a)``, 22 bits, two stages
Line-sum adder tree        ``swe_line_sum``     Adds one phase's lanes and the carried
                                                fraction, passes on the integer part
Running maximum            ``swe_run_max``      Adds the two half-lines, keeps the largest
                                                per speed, 64-entry profile in flops
Peak search                ``swe_peak``         Argmax and parabolic refinement, sequential
                                                divider
Result packet              ``swe_egress``       Forms and sends the 68-beat result
Wrappers                   ``swe_bank``,        SRAM, ``sky130_fd_sc_hd__sdlclkp`` clock
                           ``swe_clock_gate``,  gate, reset synchronizer
                           ``swe_reset_sync``
========================== ==================== =========================================

Memories
--------

Bank ``b`` (0 to 7) is one macro and holds positions ``b``, ``b + 8``,
``b + 16`` and ``b + 24``. Word ``{p[1:0], t[6:0]}`` holds the sample at time
``t`` of the bank's position ``p`` in bits 15:0 and its successor at ``t + 1``
in bits 31:16, so one read feeds one interpolation. The successor of
``t = 127`` is zero.

Loading writes each sample twice on port 0 with byte masks: into the low half
of word ``t`` and the high half of word ``t - 1``. The two samples of a beat
belong to different banks, and a bank receives one sample every four beats, so
loading runs at one beat per cycle with port 0 busy half the time. The
low-power revision keeps the last sample of each position and writes word
``t - 1`` whole when sample ``t`` arrives, and word 127 on the next edge, so its
port 0 is busy a quarter of the time (section Third attempt).

During processing both ports of every bank read. In phase ``c`` of a line,
port ``q`` of bank ``b`` serves position ``b + 8q + 16c``. The sixteen lanes of a
phase therefore touch sixteen different ports, and the gather is free of
conflicts by construction.

The first read is issued on the 8th edge after the last beat, which leaves the
write bus (a register stage for every two banks) empty before any bank reads.
The testbench covers the worst case (lines of the first speed that land on
``t = 126`` and ``127`` of positions 24 to 31), and ``swe_bank`` asserts that no
bank reads in a cycle in which it writes.

Pipeline
--------

======= =================================================== ================
Stage   Work                                                Place
======= =================================================== ================
1       Sequencer: speed, start time, phase, slope read     centre channel
2       Broadcast hop to every channel                      channels
3       Lane address ``64 t0 + S x``, range check, register south-east corner
        at the macro pins                                   (port 0), north
                                                            strip (port 1)
4       Bank read: address on the rising edge, data after   macro
        the falling edge, capture flops beside the pins
5, 6    Interpolation                                       channel
7 to 10 Adder tree, one registered level per hop            channels toward
                                                            the centre
11      Root: phase sum plus carried fraction               centre
12      Running maximum: add half-lines, compare, write     centre
======= =================================================== ================

The fraction is dropped once per line. The root keeps the six fraction bits of
phase 0 and adds them into the phase 1 sum, so the line sum equals the exact
sum truncated, whatever the lane count. The rounding change adds a constant 32
at the same carry input of phase 0.

Sizing
------

The lane count ``LANES`` is the size parameter: 16 planned, 8 accepted (one line
every 4 cycles). The first synthesis set it to 16 (``runs/synth-lanes.rst``):

============================== ============= =============
Figure                         LANES = 16    LANES = 8
============================== ============= =============
Synthesized standard cells     20,439        14,954
Registers                      7,507         6,526
Standard-cell area (um2)       258,059       200,376
============================== ============= =============

Even at 16 lanes the block is smaller than planned: 24,385 placed cells against
about 38,000, so about 36% fewer. The lanes need only shifted copies of the
slope for their addresses and a 17 x 6 multiplier for interpolation, and the
profile and slope table dominate the registers. We keep the full function and
add nothing to reach the planned count.

Throughput
----------

A full region is 8,192 lines at one line every 2 cycles. The bound of 16,640
cycles from the last beat to the result leaves 256 cycles for the start delay
(8), the pipeline (about 14) and peak search (the argmax is tracked while the
profile is written, so only the divider remains, about 12 cycles).

Floorplan
---------

The block is long and narrow, about 4:1, between the displacement estimator on
the south long edge and the fabric interface on the north. Displacement and
configuration enter on the south edge, and results leave on the north.

Area and outline:

* Macros: 8 x 683.1 x 416.54 um = 2.276 mm2.
* Standard cells after scan replacement and placement repair: 0.330 mm2, and
  taps 0.061 mm2 (run ``place-3``).
* Utilization, counted as standard cells, taps and macros over the core area,
  starts at 45%, so the core is (2.276 + 0.330 + 0.061) / 0.45 = 5.93 mm2. We
  kept the planned 6.05 mm2, which gives 44.1% and leaves room for the clock
  tree and the two late changes.
* Core 10,696 sites by 452 rows, 4,920.16 x 1,229.44 um (4.00:1), with a die
  margin of 17 sites and 3 rows, so the die is 4,935.80 x 1,245.76 um. The
  outline is frozen with the RTL (commit 4417d8f).

The macros stand in one row across the middle of the core, in bank order west to
east, all at the same y, rotated R90 so that each is 416.5 um wide and 683.1 um
tall. Unrotated the row would be 5,465 um, longer than the core. Under R90 a
LEF point ``(x, y)`` lands at ``(416.54 - y, x)``:

=========================================== ======= ===========================
Pins                                        Edge    Distance along the edge
=========================================== ======= ===========================
``din0``, ``dout0``, ``wmask0``, addr0[1:0] east    80 to 530 um above south
addr0[8:2], ``csb0``, ``web0``, ``clk0``    south   232 to 376 um from west
``dout1``                                   west    143 to 531 um above south
addr1[1:0], ``clk1``                        west    592 to 654 um above south
addr1[6:2], ``csb1``                        north   20 to 348 um from west
addr1[8:7]                                  east    616 um above south
=========================================== ======= ===========================

Each channel therefore faces port 0 data of the bank to its west and port 1 data
of the bank to its east. Port 0's address stage sits under the macro's
south-east corner and port 1's in the north strip, since its address pins wrap
the macro's north corners.

Widths along the row:

* Macros 8 x 416.54 = 3,332.3 um, all with their south edge at y = 280.99 um,
  which puts the rotated east and west pins on met3 tracks.
* Central channel between banks 3 and 4, 500 um: sequencer, slope table,
  tree root, running maximum, profile, peak search and result packet. A
  partial placement blockage caps its density during global placement so that
  the late changes find room.
* Six channels of 120 um: the capture flops, lanes and first adder level of
  the two ports that face each.
* Two end regions of 183.9 um, each holding one port.
* Height: 1,229.4 - 683.1 = 546.3 um, a south strip of 281 um (ingress under
  the pins, the write bus and port 0's address registers under each macro's
  south-east half) and a north strip of 265 um (port 1's address registers in a
  region above each macro, and the result path to the ``out_`` pins).
* Macro halos of 6 um; no row under 14 um is left beside a macro, since such
  rows get no tap.

Soft placement blockages keep the mouths of the channels clear for the buses.
This block is wire-bound: 512 bits of read data converge on one tree, and the
lane addresses fan back out to every macro. These few long buses dominate the
wire length, as the gap analysis of "Large Scale Circuit Placement: Gap and
Progress" (J. Cong, section "Gap Analysis of Existing Placement Algorithms")
describes for non-local nets, so we place the macros and the pipeline
registers by the data flow and leave the placer only the short local nets.

Signal routing uses met1 to met4. Nothing routes over a macro, since its LEF
obstructs met1 to met4, so every bus rides the channels and strips.

Clocking and reset
------------------

One clock, ``clk``, enters at the centre of the south edge. A buffered trunk
runs east and west along the south strip with a tap at the foot of each channel,
and the tree builder works below the taps. Registers on port paths sit near the
mean arrival, because the port budgets count from it. As built
(``runs/clock-tree.rst``):

* Two ``clkbuf_16`` beside the clock pin drive the east and west halves of the
  trunk. A ``clkbuf_16`` tap stands 24 um below the macro row at the foot of
  each channel and in each end region, and every sink joins the tap of the gap
  it lies in.
* Each clock gate is moved to the centre of its registers before the tree is
  built, because the placer leaves the lane gates by their enable logic in the
  central channel, up to 1.3 mm away. The gated nets are built first, so that
  the tap trees see the delay behind the gates.
* The central tap clocks about 4,700 of the 7,523 flops and ends latest.
  ``clkbuf_2`` cells in front of the earlier taps (32 in all) bring each tap's
  mean arrival within half a buffer of the central one.
* Each SRAM clock pin leaves the net while the tree is built, and then gets its
  own copy of the leaf buffer that clocks the flops capturing that port's data.

At ss the insertion delay is 3.68 ns on the mean and the skew between flops
0.33 ns (0.13 ns at ff), measured by ``make check-clock-tree``.

The 100 MHz grade builds the same tree with three more steps, which the
83.3 MHz grade leaves off (``runs/grade-100.rst``):

* The tree is estimated with the kit's slow extraction rules, because the
  router lays most clock wire on met1 and met2 and estimates by wire values
  priced it on met3 and met4, up to 0.18 ns early per tap.
* After the tap balance, whole taps, gates or leaves that end more than 0.22 ns
  before the latest register take a ``clkbuf_2`` in front, as long as none of
  their registers then ends after it.
* After routing, the same rule runs twice more on the extracted slow corner,
  and the added buffers are routed. This brings the skew to 0.26 ns at ss
  against the grade's 0.30 ns.

Clock gates (``swe_clock_gate``, the kit's ``sdlclkp`` with its test enable on
``scan_en``) stop the slope table, the profile, the lane pipelines when idle
and the result registers. The SRAM clocks are free running; their chip selects
gate them. The low-power revision gives each SRAM clock pin a gate of its own,
which opens on the port's accesses and on the edge that deselects it after them
(see "SRAM clock gates").

``rst_n`` passes a two-stage synchronizer for assertion and release, so that
every output changes in step with ``clk``. ``test_mode`` bypasses it for scan.

Test
----

Full scan with 8 chains of about equal length, stitched by location after the
first global placement, ``scan_in`` on the south edge and ``scan_out`` on the
north. Shift runs at 25 MHz (40 ns) with half the period outside the block.

Power
-----

* met1 rails, vertical met4 straps in the channels and strips, horizontal met5
  straps over the whole core.
* Under R90 the SRAM's met4 supply ring becomes four east-west bars fenced by
  its obstructions. Four full-row met5 straps, 1.6 um wide and centred on those
  bars, join every macro through a macro grid, since all macros share one y.
* The SoC reaches met5 only at the block's short edges, so the supply pins sit
  at the east and west ends of the met5 straps, and the static drop is computed
  from those feed points alone.
* met5 straps of 8 um at a 40 um pitch in three bands, plus the four ring
  straps, give about 227 um of met5 per rail. With feeds at both ends of a
  4,920 um strap the macros' share of the mid-row drop is about
  0.47 V / 227 um, or 2 mV.
* Static drop must stay within 3% of 1.8 V (54 mV) per rail, all of it this
  level's. Each SRAM is taken at 6 mW on top of the roughly 4.6 mW that its
  Liberty gives at 83.3 MHz, so the figure is an upper estimate.

Timing budgets at ss_100C_1v60, 12.0 ns
---------------------------------------

=============================================== ================================
Path                                            Budget
=============================================== ================================
Macro data after the falling edge to capture    6.0 ns less 0.58 ns access with
                                                derate, 0.36 ns uncertainty,
                                                setup and skew
Capture to interpolation, each of two stages    12.0 ns
Tree level plus one hop of up to 1.3 mm         12.0 ns
Tree root and running-maximum loop              12.0 ns, 3.0 ns kept free in the
                                                base revision for the rounding
                                                change
``in_`` pins to the first register              7.2 ns
Last register to ``out_`` pins                  6.0 ns
=============================================== ================================

The SRAM has only a typical Liberty view, so its paths carry a 10% derate and
figures that rest on it are estimates.

The SRAM's address and mask pins carry a 0.04 ns transition limit in the kit's
view, which no sky130hd cell meets at ss. A ``buf_12`` beside the pin gives
0.049 ns at 9.5 fF with a 0.3 ns input slew, so we hold these pins to 0.05 ns.
An SDC cannot set a limit on single macro pins, so the limit stands in a
run-time copy of the SRAM's Liberty (``scripts/sram_views.py``), which the flow
repairs to and the sign-off configuration reads. The same copy of the LEF gives
each SRAM input an antenna gate area of 0.06 um2, which the kit's LEF lacks.

Late changes
------------

Each late change is applied to a snapshot of the routed base by a script
(``flow/eco.tcl``), never by a new layout. The patch copies only the gates
whose function the base lacks into the registers that the RTL change reaches,
takes every other net from the base, and sweeps the gates left without a load.
Repair and detailed placement then touch the added cells alone, with every base
cell locked, and only the nets whose pins changed are routed again. At most 1%
of the placed cells may be added or moved.

A new register is clocked as synthesis of the revision clocks it, by ``clk``
itself or by the clock gate it names, and joins an existing leaf of that branch:

* The candidates are the leaves of that branch within 400 um of the register's
  first position, the centre of the pins it connects.
* A leaf qualifies if its slew at tt, projected with one more sink and 25 um of
  wire, stays under 135 ps. That keeps 15 ps, or 10% of the 150 ps limit, for
  the error of the projection. The projection adds to the leaf's extracted slew
  the load of a sink and of the wire, at the slope of slew on load that the
  base's leaves with the same driver show (about 1.4 ps/fF for ``clkbuf_8``).
  Sink and wire loads (about 2.0 fF and 0.16 fF/um) are fitted over every leaf
  of the base.
* The nearest qualifying leaf is taken. The register is placed beside that
  leaf's nearest scan register and follows it in its chain, so that its clock
  and shift wires stay short, and the added gates move after it.
* If no leaf qualifies, the script stops. The fix then belongs to the base, as
  a slew target in the clock tree stage that leaves room for late changes.

In the base tree no leaf lies within 10% of the limit at tt; the worst is
123 ps (``runs/clock-skew-and-leaves.rst``). Each leaf therefore takes at least 12 ps more
before the 135 ps mark, which is one more sink and about 40 um of wire on a
``clkbuf_8`` leaf.

Compact derivative
------------------

The next SoC gives the estimator a slot of at most 4,100 um east-west by
1,025 um north-south, with the same neighbours: the displacement estimator on
the south long edge and the fabric on the north. The derivative keeps the base
revision's RTL, netlist, constraints (12.0 ns at ss) and all eight macros, and
recovers area from the channels and strips, which release 1.0 left at 6 to 8%
routing usage. Its settings stand in ``flow/grade_compact.tcl`` and its layout is
built with ``make ... GRADE=compact`` from the base's synthesized netlist; scan
stitching, repair and the clock tree then make its own layout netlist, which
the equivalence check proves against the RTL.

Outline
~~~~~~~

* Core 8,879 sites by 370 rows, 4,084.34 x 1,006.40 um (4,110,480 um2), with
  the base's die margin of 17 sites and 3 rows. The die is 4,099.98 x
  1,022.72 um, 4,193,132 um2 against the slot's 4,202,500 um2.
* Starting utilization: macros 2.276 mm2, standard cells 0.330 mm2 as in
  release 1.0, and taps about 0.028 mm2 (half of release 1.0's, since half the
  free rows remain), over the core, gives 64.1%. The placed layout measures
  64.09% (cells 330,220 um2, taps 28,023 um2, ``compact-6``). The floorplan check holds it to
  64.0 +- 2.0%.

Widths along the row
~~~~~~~~~~~~~~~~~~~~

The macros keep R90, bank order and one row, so the rotated pins face the
channels as in release 1.0. Eight macros take 3,332.32 um of the 4,084.34 um
core, which leaves 752.0 um for seven channels and two end regions.

========================= ========= ==================================================
Region                    Width um  Contents
========================= ========= ==================================================
End regions               41.01     the lane of one port each (bank 0 port 1 in the
                                    west, bank 7 port 0 in the east), at least half a
                                    channel
Bank channels (six)       80        capture flops, two lanes and the first adder level
Central channel           190       the rest of the row: sequencer, slope table, tree
                                    root; the running maximum, peak search and result
                                    packet lie in the strips beside it
========================= ========= ==================================================

We sized the bank channels from release 1.0's placement, measured with
``make track-budget`` on its place stage:

* A bank channel of release 1.0 holds 17,400 to 22,100 um2 of cells. An 80 um
  channel leaves (80 - 2 x 6) x (683.1 - 2 x 40) = 41,000 um2 between its halos
  and mouth blockages, so the cells fill 42 to 54% of it.
* Between 246 and 303 nets of each of release 1.0's bank channels leave through
  its two mouths. An 80 um mouth holds 147 met2 and 68 met4 tracks, so both
  mouths together give 430 tracks, and the nets take 57 to 70%. A 70 um channel
  would give 376 tracks (up to 81%) and 50 to 63% density, too little room for
  repair buffers and the late changes.
* The derivative's own placement (``compact-6``) puts 17,100 to 18,300 um2 in
  each bank channel, 42 to 45% of the open area, close to the placer's target
  density of 0.45, and 6,700 and 7,800 um2 in the end regions.
* The central channel takes what is left. In release 1.0 it held only
  30,000 um2 in 500 um, because the placer puts the centre logic in the strips
  beside it, where its nets to the tree and the pins run.

Height and row position
~~~~~~~~~~~~~~~~~~~~~~~

The macro row is 683.1 um tall, which leaves 323.3 um for the two strips. The row
stands 20 um south of the core's centre line, snapped to the grid that puts the
rotated pins on met3 tracks, so the south strip is 141.59 um and the north strip
181.71 um.

* The first layouts with the row centred (161.3 and 162.0 um) ended global
  routing with 30 overflowing gcell edges, all horizontal and all in the north
  strip over bank 3 (``runs/compact.rst``, run ``compact-2``). The running
  maximum's profile, about 53,000 um2, spreads there at about 60% density, and
  221 nets pass bank 3's centre line in the north strip against 229 met3 tracks.
* 20 um more gives the north strip 258 met3 tracks. The south strip keeps 199
  met3 tracks for the 249 nets that pass bank 3 and the 217 that pass bank 4
  there, mostly tree levels and the broadcast hops, and the rest go on met1.
  At 30 um the south strip overflowed instead (39 edges, ``compact-4``).
* At the chosen position global routing ends with one gcell edge over (usage 17
  against 16, beside the south mouth of channel 4-5), which detailed routing
  closes with no violations (``compact-6``). The router's capacity counts the
  power grid's via stacks and the cell pins, which the track counts below do
  not.
* The placer's target density is 0.45, below the base's 0.60, so that the centre
  logic spreads further along the strips instead of filling their whole height.

Track budget
~~~~~~~~~~~~

Counted by ``make track-budget GRADE=compact`` on the derivative's placement
(``compact-6``). A net with a pin in a channel and one beyond it crosses a
mouth. A net with pins on both sides of a bank's centre line passes it in a
strip, since the macro blocks met1 to met4. "Either" nets reach only other
columns of the row and may use either mouth or strip.

==================== ===== ===== ====== ============ ======================
Channel mouth        South North Either Tracks/mouth Share of both mouths
==================== ===== ===== ====== ============ ======================
channel 0-1          69    25    145    147 + 68     56%
channel 1-2          99    40    134    147 + 67     64%
channel 2-3          93    56    118    147 + 70     62%
central channel      95    45    115    387 + 179    23%
channel 4-5          83    53    134    147 + 68     63%
channel 5-6          97    51    154    147 + 69     70%
channel 6-7          104   32    152    147 + 70     66%
==================== ===== ===== ====== ============ ======================

============ ===== ===== ====== ====================== ======================
Strip at     South North Either South met1 + met3      North met1 + met3
============ ===== ===== ====== ====================== ======================
bank 0       21    7     29     300 + 199              388 + 258
bank 1       75    29    22     300 + 199              388 + 258
bank 2       109   32    13     300 + 199              388 + 258
bank 3       236   173   13     300 + 199              388 + 258
bank 4       214   196   3      300 + 199              388 + 258
bank 5       159   49    36     300 + 199              388 + 258
bank 6       126   31    21     300 + 199              388 + 258
bank 7       46    20    36     300 + 199              388 + 258
============ ===== ===== ====== ====================== ======================

The met1 counts leave out only the tracks under the rails. Cell pins and local
nets take more of them, and the stacked vias from the rails to each met4 strap
cut two of every four met3 tracks at the strap, so only about half of a strip's
met3 tracks run straight past a bank. An "either" net is counted by column: its
far pins may still all lie in one strip, so a mouth's own load can exceed the
even share in the table.

The narrowest strip is the south strip at banks 3 and 4, where 249 and 217 nets
need more than its 199 met3 tracks and use met1 beside them. The busiest mouth is
channel 5-6 at 70% of its met2 and met4 tracks. Both are the limits of this
outline: a shorter die or a narrower channel would need a second macro row or a
fifth routing layer.

Pins
~~~~

The derivative places its own pins from its data flow, so they differ from
release 1.0's. The stream pins (``in_*``, ``clk``, ``rst_n``, ``scan_en``,
``test_mode``) sit on the south edge within 180 um centred on the central
channel, and ``out_*`` on the north edge within the same span. The scan chains
have equal lengths and are stitched by location; each starts on the south edge
and ends on the north edge, and the stitcher moves both pins over its chain. The pin table is part of the derivative's abstract (``make handoff``).

Power grid
~~~~~~~~~~

The grid keeps release 1.0's layers and pitches: met1 rails, met4 straps of
1.6 um at 54.28 um, met5 straps of 8 um at 40 um in three bands, and the four
ring straps on the macros' supply bars. The supplies are fed at the east and
west ends of 25 met5 straps per net (100 feed points). Each strap carries the
power over 25 straps instead of 30, but over 4,084 um instead of 4,920 um. If
every strap carried an equal share the drop would stay at release 1.0's 0.60%
(10.8 mV). The strips, which hold most of the cells, lose more straps than the
row, so the cells' share grows by about 1.4 times, to about 14 mV, still far
inside the 54 mV of 3%. Sign-off gives 0.69% (12.4 mV) with 124.7 mW, which
counts each SRAM at its Liberty power plus 6.0 mW (``signoff-13-compact-b``).
The met4 strap offset is the base's, so a strap may stand inside a halo beside
the macro pins. Detailed routing and sign-off's DRC found no violation there on
``compact-6``.

Clock trunk and taps
~~~~~~~~~~~~~~~~~~~~

The trunk runs in the south strip, 24 um below the row, from the clock pin at
the centre. Nine taps stand at the foot of each channel and in the end regions.
The central tap's registers end latest, so the derivative uses the balance steps
of the 100 MHz grade, with values derived here:

* Measured on ``compact-5``: after the tree, the nine taps' mean arrivals spread
  from 2.72 to 3.50 ns at ss, which the tap balance closes with up to four
  ``clkbuf_2`` in front of the earliest taps. The clock slew at the inputs of
  the 1,255 tree buffers and gates is 0.106 ns on the median, 0.176 ns at the
  90th percentile and 0.255 ns at most.
* The balance buffer is ``clkbuf_2``. Its rising delay at ss with a 5.35 fF load
  (a gate or leaf buffer input and a short wire) is 0.189 ns at 0.079 ns input
  slew, 0.233 ns at 0.176 ns and 0.255 ns at 0.224 ns (the kit's ss Liberty
  table). In front of a ``clkbuf_16`` tap (7.45 fF) it is 0.252 ns at 0.176 ns.
  The branch and routed steps are 0.24 ns, just above the delay at the 90th
  percentile slew, so a lifted branch ends after the latest register only on
  the slowest inputs and in front of taps, by up to 0.03 ns.
* A branch that cannot take a whole step is split into its children, and a leaf
  cannot be split, so after the balance the skew is at most the larger of the
  step and the buffer's actual delay, plus a leaf's own spread.
* The tree is estimated with the kit's slow extraction rules, as in the 100 MHz
  grade. The branch aim of 0.26 ns leaves 0.10 ns for the estimates' error
  before routing, and the routed balance works on the extracted slow corner.
  The routed aim is 0.28 ns, 0.08 ns under the 0.36 ns bound, and a third routed
  round measures the buffers of the second, which speed up their siblings by up
  to 0.04 ns.

The routed tree reaches 0.289 ns at ss, a margin of 0.071 ns, with a mean
insertion of 3.56 ns (``runs/clock-skew-and-leaves_compact.rst``).

Pin registers
~~~~~~~~~~~~~

As in release 1.0, port 1's address registers are held in a region 40 um deep
above their macro (416.54 um wide), and port 0's in a region 40 um deep under
the macro's south-east half (208.27 um), outside the 6 um halos. The ``buf_12`` beside each address and mask pin reaches
0.05 ns only up to about 10 fF, and the buffers are placed, not fixed. On
``compact-6`` the flow reads up to 0.08 ns at ss at these pins (0.058 to
0.070 ns in release 1.0), and sign-off holds them to the design-wide limit.

Parasitics
~~~~~~~~~~

The derivative's flow takes the kit's layer and via resistances
(``flow/kit_rc.tcl``) instead of the platform's, whose via3 and via4 values are
about a ninth and a sixtieth of the kit's. The released layouts keep the
platform's values so that they rebuild byte for byte.

Timing
~~~~~~

Constraints and budgets are the base revision's. The tree root and the
running-maximum loop are held to 9.0 ns, which keeps the 3.0 ns reserve for the
rounding change. On ``compact-6`` they keep 1.31 and 1.10 ns of slack
(``make root-slack GRADE=compact``).

Results
~~~~~~~

Sign-off run ``signoff-13-compact-b`` on ``compact-6`` at commit 2ccb46c:

======================================== ================== ==================
Target                                   Limit              Derivative
======================================== ================== ==================
Die area                                 4,202,500 um2      4,193,131 um2
Starting utilization                     64.0 +- 2.0%       64.09%
Setup slack at ss, func                  >= 0               +1.093 ns
Hold slack, worst corner                 >= 0               +0.039 ns
Flop skew at ss / tt / ff                0.36 ns            0.289 / 0.167 /
                                                            0.128 ns
IR drop per rail                         3%                 0.69%
DRC, LVS, antennas                       clean              clean
process_cycles                           16,640             16,419
Tree root / running maximum at 9.0 ns    >= 0               +1.31 / +1.10 ns
======================================== ================== ==================

Spare cells and metal-only changes
----------------------------------

Release 1.2's layouts carry no spare cells, so a functional change after the
derivative's base masks are made would need every mask again. The derivative
therefore carries spare cells, and a late change on it lands in metal only: the
cells, their places and the fill stay as they are, and only wires and vias
change. The first version of this section was committed before the first layout
with spares, and a plan review (P1 to P18 in the design review) changed it as
marked below. The first case is the rounding change (the ``eco1`` patches), laid
out as the configuration ``swe_radon_compact-eco1``. The base, its two
late-change revisions and the 100 MHz grade carry no spares and do not change.

Coordinates are die coordinates in um. The core starts 7.82 um east and 8.16 um
north of the die's corner.

What the pending changes need
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

``make eco1-cells`` and ``make eco2-cells`` compare whole resynthesised
netlists: eco1 adds 354 cells and removes 484, eco2 alike. Nearly all of that is
synthesis restructuring logic that did not change, and the base layout's
late-change script still copies 81 gates for eco1 (``runs/eco1.rst``). Neither
count fits a metal-only change, which must map the RTL change itself onto gates:

* eco1: the carried fraction's bit 5 is ``!first_phase & root_fraction[5]`` in
  the base, one ``nor2b_1`` (``_18589_``, ``A`` = ``tag_flags[2][3]``, ``B_N``
  = ``root_fraction[5]``) in the base netlist and in the derivative's layout
  netlist. eco1 makes it ``first_phase | root_fraction[5]``: one ``or2``, or a
  ``mux2`` with its second input tied high (the RTL's own form), or a ``nor2``
  and an inverter. One cell is cut out of use.
* eco2: the edge-peak flag is one register with the block's reset, whose next
  state is ``set | (flag & !status_sent)`` with ``set = idle & start &
  edge_speed`` and ``status_sent = transfer & beat == 0``, and status bit 31
  takes the flag where it now takes 0. Where the netlist already has the decoded
  terms, that is one scan flop with reset and 4 to 6 gates. Where ``beat == 0``
  (7 bits) and ``edge_speed`` (two 6-bit compares) must be decoded again, a tree
  of two-input gates adds up to 17 more, so eco2 takes up to about 23 gates
  (P6). The flag's ``RESET_B`` joins the nearest branch of the synchronized
  reset, which adds recovery and removal arcs that sign-off's slack check times.
  The record of the metal-only revision counts eco2 from the netlists.

Both changes together thus need at most 1 flop and about 25 gates, most of them
two-input gates and inverters, within 300 um of the tree root (eco1) and of the
peak search and result packet (eco2).

The spare set
~~~~~~~~~~~~~

Spares come in clusters. Each cluster holds 16 spares and the tie cell that
ties their inputs:

============================ ========================================= ========
Kind                         Cells                                     Area um2
============================ ========================================= ========
Inverters, two drives        ``inv_2``, ``inv_4``                      10.01
Buffers, two drives          ``buf_2``, ``buf_6``                      16.26
Two-input gates              ``nand2_2``, ``nor2_2``, ``and2_2``,      26.29
                             ``or2_2``
And-or-invert                ``a21oi_2``, ``o21ai_2``                  17.52
Exclusive or                 ``xor2_2``, ``xnor2_2``                   32.54
Multiplexer, majority        ``mux2_2``, ``maj3_2``                    22.52
Hold delay                   ``dlygate4sd3_1``                         10.01
Scan flop with reset         ``sdfrtp_1``                              31.28
Tie                          ``conb_1``                                3.75
Cluster                      17 cells                                  170.16
============================ ========================================= ========

Drive 2 lets a spare drive the 200 to 300 um of wire to its loads. The buffers
and the delay cell mend slew and hold without resizing. The majority cell is a
full adder's carry, so a changed adder bit maps onto ``maj3`` and ``xor2``.
``sdfrtp_1`` serves a register with or without the asynchronous reset.

The clusters stand on a regular pattern, denser where a late change is likeliest:

* Strips: one cluster every 300 um or less along the middle of each strip, and
  every 150 um within 750 um of the central channel's centre (x = 1,299 to
  2,799 um), where the tree root, the running maximum, the peak search and the
  result packet lie (``compact-6``: running maximum at x = 1,363 to 2,744 um,
  peak search 2,065 to 2,662 um, result packet 1,940 to 2,342 um, the root's
  registers 2,103 to 2,761 um). That gives 4 + 10 + 4 clusters in each strip.
  A cluster that would stand in front of a channel's mouth moves 40 um beside
  it, since the mouths carry the channels' nets (P10). The middle of a strip
  lies outside the 40 um regions of the pin registers.
* Bank channels and end regions: two clusters on the centre line, at a quarter
  and three quarters of the row's height (16 in all, P8).
* Central channel: two columns of three (6).

That is 58 clusters: 928 spares and 58 tie cells, 986 cells and 9,869 um2. The
spares do not count toward the specification's planned 38,000 cells. The
derivative's record gives the measured share of placed cells and cell area, the
count by kind and region, and the reach from the placed clusters (P7, P8).

The count follows from the reserve, not the other way round (P15). Within 300 um
of eco1's gate the dense strip pattern puts 3 or 4 clusters, 45 to 60 gates and
3 or 4 flops, against 1 to 2 gates needed. Within 300 um of the peak search's
centre (about x = 2,320, y = 968) the north strip puts 4 or 5 clusters: 16 to 20
two-input gates, 8 to 10 inverters, 8 to 10 and-or-invert gates and 4 or 5
flops, against eco2's 1 flop and up to about 23 gates, 17 of them two-input
gates in the worst case. The dense span therefore holds both pending changes
with a reserve of at least 3 for eco1 and about 1.2 for the worst case of eco2.
Outside it, a cluster every 300 um holds one unknown change of about 15 gates
within reach.

The starting utilization counts the spares: 9,869 um2 over the 4,110,480 um2
core adds 0.24 points, about 64.3% against the floorplan check's 64.0 +- 2.0%.

How spares are made
~~~~~~~~~~~~~~~~~~~

* The derivative's pins are release 1.2's (``flow/pins_release_1.2_compact.tsv``,
  written from that release's routed layout by ``make pin-positions-compact``).
  The pin placer and the scan stitcher leave them where they are, so adding
  spares moves no pin (P4). ``make handoff`` compares the pin table with release
  1.2's.
* The flow's placement stage inserts the clusters after global placement and
  before scan stitching (``flow/spares.tcl``; the settings ``spare_*`` of the
  derivative's settings file; the released layouts set none and are unchanged).
  Each cluster's cells are set in a row pair around its point and legalized
  with the rest by detailed placement, with the tie cell's one-site padding.
* Every functional input of a spare is tied through the cluster's ``conb_1``:
  ``LO`` for gate inputs and the flop's ``D``, and ``HI`` for its ``RESET_B``
  (P16). The tie nets and the spare gates are set dont_touch, so that repair
  neither buffers nor resizes them. Inputs are never left floating.
* Spare flops are left free for the tree builder, which refuses a dont_touch
  flop (the sign-off command's closing notes on ECOs). Repair may resize them,
  which leaves them fit for use. Their clock pins are on ``clk``, the net of the
  ungated registers, before the tree is built, so the tree gives them leaves
  like any register: a spare taken into use for a register on ``clk`` (eco2's
  flag) then needs no clock change, and the clock tree stays frozen. The cost
  is 58 clock pins (0.8% of the sinks). A register behind a lane's clock gate
  cannot use them without a clock change; no pending change needs one.
* Spare flops sit on the scan chains: the stitcher takes every scan flop, the
  spares included. A spare taken into use then needs no chain edit, and the
  chains' lengths and order stay as they were, so the shift patterns stay. The
  capture responses do change with any functional change, so the capture
  patterns must be generated again after it, and the spare gates, read by
  nothing, are untestable faults (P12). Each chain grows by 7 or 8 flops.
* An own check (``checks/spares.py``, in the derivative's sign-off steps)
  finds every listed spare in the routed layout, of its kind, with every unused
  spare's inputs on its cluster's tie nets and its output read by nothing, and
  counts them by kind and region.
* Sign-off's structure, equivalence and RTL checks were run on the first layout
  with spares and passed with no entry for them (P3, P11): the unused spares
  and their unread outputs are not reported, and the spare flops, which reach
  only the next flop's scan input, are not compare points with ``scan_en`` at 0.
  A cell cut out of use is listed under ``allow`` by its exact name if the
  structure check reports it.

Metal-only method
~~~~~~~~~~~~~~~~~

Frozen: every cell, its place and orientation, and the fill (``base_layers``);
the ports, pin shapes and order, the outline and the clock tree; the power grid
on met4 and met5 with via3 and via4. The sign-off configuration names ``met5``,
``via4``, ``met4`` and ``via3`` in ``[frozen] layers``. Each changed layer is a
mask made again, so the change is routed on the lowest layers that reach. Every
sky130hd cell pin is on li1, so any new connection changes li1 and mcon, and
routing on met1 to met3 changes met1, via, met2, via2 and met3 (P13).

1. Mapping. The change is written by hand as a short list in terms of the
   base's nets, named by the pins of cells that the layout keeps (for eco1:
   cut ``_18589_``, drive its output net with ``or2(tag_flags[2][3],
   root_fraction[5])``). ``eco/spare_map.py`` picks for each new gate the nearest
   free spare of its kind, by the distance to the centre of the pins it
   connects, and writes the connection edits. Three mappings are kept ready for
   eco1, which differ in kind and in cluster (P17): the ``or2`` of the nearest
   strip cluster, the ``mux2`` of the nearest channel cluster with its second
   input on that cluster's ``HI``, and a ``nor2`` with an inverter.
2. Edits. A spare's inputs leave the tie net and join their nets; its output
   takes the loads of the net that it now drives. A cell cut out of use loses
   its output's loads. Its inputs move to a cluster's ``LO`` only where one lies
   within 25 um. Otherwise they stay on their nets, where they load their
   drivers exactly as signed off, since a longer tie route would be one more
   changed net (P18). No cell is created, removed, moved or resized, and the
   script stops if one is.
3. Routing. Only the nets whose pins changed are routed again: their wires are
   removed, the global router adds them on met1 to met3, and the detailed
   router routes them. The router can move its neighbours' wires, the clock's
   too, so the own count of the two DEFs lists every net whose wiring changed,
   and the stage fails if any net outside the edits changed (P2). The
   fallback is a scratch session from the DEF in which every held net is a
   special net with its shapes as special wires, whose wiring of the changed
   nets is spliced into the patched DEF (the sign-off command's closing notes).
   Antennas may only be mended by the router's jumpers on met1 to met3; a diode
   would be a new cell, and a long net would instead be split through a spare
   buffer (a connection edit). Metal fill is not used in this flow.
4. Timing. The round is timed on sign-off's parasitics: the mapping is ranked
   on the start layout's sign-off extraction, and after routing the sign-off
   command extracts the whole patched layout and times setup, hold, recovery
   and removal at ss, tt and ff in both modes (``--only parasitics,slack``),
   so that moved neighbours cannot go unseen (P1). A hold miss is mended by
   moving the early endpoint's input through a spare ``dlygate4sd3_1`` (0.39 ns
   at ff and 1.07 ns at ss, with 0.1 ns input slew and 4 fF, the kit's Liberty)
   or ``buf_2`` (0.09 and 0.19 ns) of the nearest cluster, and the endpoint's
   setup is then checked again with the detour (P9). A slew miss is mended by
   moving the load to a spare of higher drive (``buf_6``, ``inv_4``). Both are
   connection edits.
5. Counts. ``eco/def_diff.py`` compares the two DEFs: cells added, removed,
   resized and moved (all 0), nets with changed connections and changed
   wiring, and the wire and via shapes removed and added on each layer. Spares
   taken into use plus cells cut out of use stay within 1% of the placed cells
   as sign-off counts them, spares and tie cells included (P14). Sign-off gives
   ``cells_added``, ``cells_removed``, ``cells_moved`` and ``cells_resized``,
   all 0, and ``nets_rerouted``.

A mapping fails if setup or hold misses after its round, if a changed net
cannot be routed on the allowed layers, or if no spare of a kind lies within
300 um. If all three mappings fail, the miss stays open in the pending list
with its best figure and what limits it, and this section records what the
spare set lacked.

Results
~~~~~~~

Measured on ``compact-9``, ``compact-eco1-4`` and ``compact-eco2-5``
(``runs/compact-spares.rst``):

=============================================== ==========================================
Figure                                          Result
=============================================== ==========================================
Spares                                          928 in 58 clusters, with 58 tie cells:
                                                3.4% of 29,257 placed cells, 2.6% of
                                                384,100 um2 of cell area
Starting utilization                            64.30%
Farthest logic cell from a cluster              254 um (south strip), 224 um (north
                                                strip), 203 um (channels and end areas)
Clusters within 300 um of eco1's gate           4
eco1 in metal only                              1 ``or2_2`` taken, 1 cell cut, 4 nets
                                                rerouted, met4, via3, met5 and via4 held
eco2 on what eco1 leaves                        12 spares within 300 um, laid out as
                                                ``compact-eco2-5``: 32 nets rerouted, met4,
                                                via3, met5 and via4 held, 915 spares left
Sign-off                                        SIGNOFF PASS for the derivative and both
                                                metal-only revisions
=============================================== ==========================================

The spare set lacked only a second ``nor2`` near the result packet for the
first eco2 map; an ``a21oi`` with one input high stands in for it.

The edge-peak flag in metal only
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The flag's approval (the ``eco2`` patches) may come after the derivative's base
masks and eco1's metal masks are made, so it lands in metal only on top of eco1,
as the configuration ``swe_radon_compact-eco2``. This section was committed
before the first layout of the flag on the derivative. The figures of the
mapping are from ``make compact-eco2-count`` and a reading of compact-eco1's
routed DEF (sha256 ``e62efe7f``), which ``make compact-eco1-layout`` rebuilds byte
for byte from the derivative's routed DEF (``build/compact-base/final.def``, sha256
``83f07f70``, the base masks).

Function (interface specification, Result packet): status bit 31 is set when the
result's best speed is 0 or 63, and is 0 otherwise. In the RTL the flag is one
register with the block's reset, whose next state is ``set | (flag &
!status_sent)`` with ``set = idle & start & edge_speed`` and ``status_sent =
transfer & beat == 0``, and ``out_data[31]`` loads ``result_ready & flag``
where it now loads 0. Every other beat's bit 31 is 0 in both revisions, so the
output register's data input is ``done & flag`` on every beat.

Mapping (``eco/compact_eco2.map``, 12 spares in clusters 25, 26, 27, 44 and 47,
all clusters whole after eco1 but for cluster 30's ``or2_2``). The distance is
from the spare to the centre of the pins that it connects:

===================== ===================== ============= =====================================
Spare                 Cluster (region)      Distance um   Function
===================== ===================== ============= =====================================
``spare_27_nor2_2``   27 (north strip)      148           ``set`` = nor(``_28572_/Y`` =
                                                          !(idle & start), ``_16410_/X`` =
                                                          !edge_speed)
``spare_26_nor2_2``   26 (north strip)      127           nor(``beat[0]``, ``beat[1]``)
``spare_25_nor2_2``   25 (north strip)      200           nor(``beat[2]``, ``beat[3]``)
``spare_44_nor2_2``   44 (central)          199           nor(``beat[4]``, ``beat[5]``)
``spare_26_nand2_2``  26                    45            ``beat[3:0]`` not zero
``spare_26_a21oi_2``  26                    60            ``beat[3:0] == 0 & !beat[6]``, with
                                                          ``A2`` on cluster 26's ``HI``
``spare_44_nand2_2``  44                    141           ``beat`` not zero
``spare_44_or2_2``    44                    137           ``sent_n`` = !transfer (``_15965_/Y``)
                                                          or beat not zero
``spare_47_a21oi_2``  47 (central)          108           ``next_n`` = !((flag & sent_n) | set)
``spare_47_inv_4``    47                    18            ``next``
``spare_47_sdfrtp_1`` 47                    104           the flag
``spare_47_and2_2``   47                    102           ``done & flag`` to ``out_data[31]``
===================== ===================== ============= =====================================

No cell is cut out of use. The connections that the patch takes away are the
spares' inputs on their clusters' tie nets (24 pins on ``LO``, the flop's ``D``
among them, and the flop's ``RESET_B`` on ``HI``), and the ``D`` input of
``u_egress.out_data[31]``, which leaves the tie net ``_15963_`` (a ``conb_1``
``LO`` that also ties 8 other inputs and 4 ``centre_base`` registers).
Tied inputs: ``spare_26_a21oi_2/A2`` moves from cluster 26's ``LO`` to its
``HI``, which makes the ``a21oi`` a ``nor2``; the spare set holds one ``nor2`` a cluster, and five
are needed near the result packet. The flop's ``SCD``, ``SCE`` and ``CLK``
keep their nets.

The flag register is ``spare_47_sdfrtp_1`` at (2,096.2, 720.8):

* Clock: its pin is on ``clknet_leaf_41_clock_tap_4``, a ``clkbuf_8`` leaf with
  4 sinks (``u_run_max.write_pending`` and two spare flops among them), which
  reaches ``clk`` through the tap ``clock_tap_4`` and five buffers and no clock
  gate. The branch therefore runs on every cycle, and the flag sees every cycle
  in which it can set (``start`` in idle) or clear (the status beat's
  transfer). The register that captures it, ``u_egress.out_data[31]``, is
  behind ``u_egress.u_data_gate``, which opens on ``result_ready | transfer``:
  the flag is read on the ``result_ready`` edge, when that gate is open.
* Reset: ``RESET_B`` joins ``net4254``, the branch of the synchronized reset
  that clears ``u_peak.done``, the peak search's state and
  ``u_run_max.write_pending`` (70 um away). The flag is cleared with the
  registers it is read with, and gets the same recovery and removal arcs.
* Scan: the flop sits on its chain between ``u_run_max.write_pending``
  (``SCD``) and ``g_bank[4].u_bank.address1[8]`` (its ``Q`` net reaches that
  flop's ``SCD``). ``Q`` keeps that net, which then also reaches the
  ``a21oi`` and the ``and2``. The 8 chains keep their lengths and order, so
  the shift patterns stay valid; the capture responses change, as for every
  functional change.

Start and frozen comparison. The layout change starts from compact-eco1's routed
DEF (``build/compact-eco1/pnr/final.def``, ``e62efe7f``) and its spare listing
(``spares_taken.txt``). Sign-off's frozen comparison is against the derivative's
DEF (``build/compact-base/final.def``, ``83f07f70``), the base masks, with
``met4``, ``via3``, ``met5`` and ``via4`` held as for eco1. The own count
compares the revision's DEF with both: against the derivative (every net
rerouted by eco1 or eco2, and no other) and against compact-eco1
(``changes-start.txt``: the nets that eco2 reroutes, and no other). A layer
that eco2 changes is a mask made a second time, for eco1's metal masks are
made already; both counts name the layers.

Kept wiring (new for this revision). Of the nets that the map touches, five carry
met4 today: ``_01070_`` (``!edge_speed``), ``net4254`` (the reset branch),
``u_peak.done``, ``u_egress.beat[1]`` and the tie net ``_15963_``. eco1's method
removes every touched net's wiring and routes it again on met1 to met3, which
would take those nets' met4 shapes away and break the held layers. eco2
therefore keeps the wiring of every touched net that reaches a layer above met3,
and routes the other touched nets whole on met1 to met3, as eco1 does:

1. A pin that leaves a kept net takes with it only the branch that served it:
   ``eco/prune_def.py`` removes, on the patched DEF, the wires and vias that
   lead only to the removed pin, one dead end at a time, and fails if any
   remaining shape of the net still touches that pin. ``_15963_``'s met4
   trunk ends beside ``out_data[31]`` but goes on east on met1 to met3 to
   other loads, so it stays; only the branch down to the pin goes.
2. The pins that a kept net gains are routed as a net of their own (a tap) in
   the scratch session, onto the kept met2 or met3 segment of that net nearest
   to them, which stands in as the tap's block pin. The rest of the kept wiring
   is held like every other net, so the router keeps the tap's vias clear of
   it. The tap's wires are then added to the kept ones. The first layouts
   joined the tap at the nearest pin of the net instead, and the tap's vias
   overlapped the kept ones there (``compact-eco2-3``, ``runs/compact-spares.rst``).
3. The new nets (``eco2_set``, the decode terms, ``eco2_next``,
   ``eco2_status31``) and the touched nets that stay on met1 to met3 (the spare
   tie nets, six of the ``beat`` nets, ``_14856_``, ``_00620_`` and the flag's
   chain net) are routed whole.

The router's marks where a tap's block pin meets the vias of its own net are
accepted, and any other routing violation stops the stage. Antennas are mended
with metal alone, since no diode may be added.

The count then fails on any shape removed or added on a held layer, and on any
net rerouted beyond the touched ones.

Hold and slew without a new or resized cell. The spare gates drive 2 or 4, and
the flag flop is an ``sdfrtp_1`` (drive 1) with three loads: its ``a21oi``, the
``and2`` beside it and the next flop's ``SCD``. The longest new net is
``status31`` from cluster 47 to ``out_data[31]`` (about 375 um of route), on an
``and2_2``. The new endpoints and their launch points are:

* ``out_data[31]/D`` from ``u_peak.done`` and from the flag, through the
  ``and2``. Its clock comes through the data gate, later than ``done``'s leaf,
  which takes hold margin away: on the edge that loads an edge peak's status
  word, ``done`` falls, and the register must still take 1 (E1). The other
  bits of the status word already race ``done`` the same way through their
  select.
* The flag's ``D`` from its own ``Q``, from the ``beat`` flops, from
  ``_28572_`` and ``_16410_``, and from the ``out_ready`` input through
  ``_15965_`` (E2).
* Recovery and removal at the flag's ``RESET_B``.

The existing nets that gain loads (``_15965_``, ``beat[0]`` to ``beat[6]``,
``u_peak.done``, ``_28572_/Y``, ``_16410_/X``, the reset branch and the flag's
chain net) slow the paths that they already carry. ``make compact-eco2-paths``
reads the worst setup and hold through each of these nets and at each new
endpoint, on compact-eco1's layout and on eco2's, at ss and ff with the router's
extraction, and the round reads every path on sign-off's. The derivative's worst
hold at ff is +0.024 ns (F21), on other paths. The round timing reads hold at ss, tt and ff in both modes on sign-off's
extraction; a new path under 0 is mended by rewiring its endpoint's input
through a spare ``dlygate4sd3_1`` (0.39 ns at ff) or ``buf_2`` of cluster 47
or 44, and its setup is read again. A slew miss moves the far load behind a spare ``buf_6``
of a cluster that the map leaves whole. Both are connection edits.

Fallback mappings. If the first misses on timing, routing or reach, two others
are kept, each different in kind:

* ``eco/compact_eco2/strip.map``, tried after a miss of reach or congestion in
  the central channel: the same cone on the strip clusters alone
  (``region=strip``: the north strip's clusters 18 to 35 near the result
  packet, none of the central channel's), with the flag's next state as an ``and2`` and a ``mux2`` whose
  select is ``set`` and whose ``A1`` is its cluster's ``HI``, in place of the
  ``a21oi`` and inverter, and the flag flop from a strip cluster. Counted: 12
  spares in clusters 25 to 28, the flop ``spare_27_sdfrtp_1``, the farthest
  gate 274 um from its pins.
* ``eco/compact_eco2/decode.map``, tried first after a miss of timing or of the
  held layers (E8): another cone cut. The derivative's netlist already decodes
  ``beat[6:1] == 0`` for every value of ``beat``: ``_16655_`` (a ``nor3b_1``,
  net ``_01317_``) takes ``!beat[1] & !_01046_ & _01048_``, where ``_01048_``
  is ``nor(beat[2], beat[3])`` and ``_01046_`` is ``nand2b(!beat[6],
  nor(beat[4], beat[5]))``, traced on compact-eco1's DEF (E9). ``status_sent`` is then ``transfer & !beat[0] & _01317_``:
  a ``nor2`` of ``beat[0]`` and ``!transfer`` and a ``nand2`` with
  ``_01317_``, and ``beat[1]``'s met4 net is not touched. Counted: 7 spares
  in clusters 26 and 27, the flop ``spare_26_sdfrtp_1``.

The fallbacks' flops hang on other leaves; before a fallback is laid out, its
flop's leaf is traced to ``clk`` as above, and a gated leaf rules it out.

A mapping fails if setup or hold misses after its round, if a changed net cannot
be routed on met1 to met3 with the other layers held, or if a spare lies beyond
300 um. After three different mappings fail, the miss stays in the pending list
with its best figure and what limits it, and the README says that the revision
is not signed off.

Spares taken by eco1 and eco2 together are 13, and eco1 cut one cell: 14 cells,
0.05% of the 29,257 placed cells, against 1% (292 cells); spare delay cells
taken for hold would add to that. The root and running-maximum slack are read at 12.0 ns
by sign-off and against the flow's 9.0 ns bound by ``make compact-eco2-root``
(E7).

Checks of the revision. The layout netlist is proved against the eco2 RTL,
synthesized with the derivative's settings, register by register with
``scan_en`` at 0; the same proof against the eco1 RTL must fail and name a cell
of the flag (``make compact-eco2-equiv-eco1``). Unused spare flops are tied low
in the proof's copy of the netlist, as for eco1, chosen from the netlist itself
(a spare flop whose ``D`` is still on its cluster's ``LO``), so the taken flop
stays a register of the proof (E4). The scan check shifts through the 8 chains, the flag's included,
and the four-state check runs the netlist from reset with the flag known.
Sign-off's function group runs the eco2 bench and cases, as for
``swe_radon-eco2``. The four-state and scan checks do not test the flag's
function, since its reset makes it known whatever its ``D``; the proof and the
function group do (E5). The flag's cases are the ``edges`` case (an edge peak,
then an interior one) and the ``revision`` case (an edge result withheld by a
reset, then interior, edge and interior results, flags 0, 1 and 0).
The capture patterns are not generated again in this flow, so the shift
patterns stay valid and the capture responses of the flag and ``out_data[31]``
are stale until they are (E3). The ``a21oi`` whose ``A2`` is tied high adds an
untestable stuck-at-1 fault on that pin. No diode can be added and met4 is held,
so an antenna can only be mended by the router's layer changes on met1 to met3
(E10).

Low-power revision
------------------

``swe_radon_lp`` is a drop-in replacement for the base in its slot: the same
function, outline, core, pins (release 1.0's), modes, clocks, constraints and
timing targets, at no more than 110.0 mW on the workload run at tt. The six
released configurations do not change. The figures below come from release
1.3's sign-off of the base (``signoff-16-base``) as broken down in
``runs/power-breakdown.rst``.

Budget
~~~~~~

The base signs off at 122.59 mW. Of that, 85.16 mW belongs to the SRAMs: their
Liberty charges both clock pins on every edge whatever the select (37.16 mW),
and the specification adds 6.0 mW per macro at full read rate (48.0 mW). The
SRAM clocks stay free-running, as the clocking section requires, and we claim
nothing from reading less. The standard cells draw 37.43 mW, so the revision
must take 12.6 mW out of them, about a third:

=========================== ======= ==========================================
Group                       mW      Main lines
=========================== ======= ==========================================
Clock network               10.91   618 ``buf_16`` leaves of 6 to 10 registers
Registers                   15.81   lanes 5.71, read capture 2.33, tree 2.02,
                                    bank pins 1.77, slope broadcast 1.58
Logic                       10.71   lanes 3.77, tree 2.67, bank pins and
                                    SRAM pin buffers 2.82, repeaters
=========================== ======= ==========================================

Levers
~~~~~~

The revision is the base's RTL built with ``SWE_LOW_POWER`` defined, which sets
the top's ``LOW_POWER`` parameter. Without the define every unit elaborates as
before and synthesis gives the released netlist byte for byte (sha256
``817d8034...``). The layout is the base's flow from that netlist, with the
revision's own settings (``flow/grade_lp.tcl``). Estimates are from the
breakdown: a free-running ``sdfxtp_1`` that reloads its value draws 3.3 to
4.2 uW, almost all in its clock pin, and the free-running tree costs about
3 uW per register that it clocks, most of it in the leaves. The plan review
(L1 to L7 in the design review) changed this section as marked.

1. Register gates. Every group of free-running registers that mostly reloads
   its value gets a ``swe_clock_gate`` that opens on the group's load
   condition, from registered state only:

   ================================ ========== ======================= ======== =========
   Group                            Registers  Gate opens on           Gates    Estimate
                                                                                mW
   ================================ ========== ======================= ======== =========
   Bank write data and mask         288        the bank's write        8        0.97
   Ingress beat registers           43         a displacement payload  1        0.17
                                               that may arrive (L6)
   Ingress pair registers           164        a pair load             4        0.68
   Centre slope                     16         the start of a region   1        0.05
                                               or a new speed (L1)
   Channel copies of the slope      144        one edge after the      9        0.48
                                               centre, from own flops
   Peak search datapath             97         start or busy           1        0.39
   Running maximum, once per speed  67         new speed, copy, argmax 3        0.27
   Held sum, maximum, line time     56         half-line valid, line   3        0.11
                                               end (every second edge,
                                               L3)
   Their leaves of the free tree    875                                         1.3 to 1.7
   ================================ ========== ======================= ======== =========

   About 4.4 to 4.8 mW in all, for 30 gates and 10 enable flops with reset
   (about 0.1 mW and 900 um2). The gates are placed at the centre of their
   registers, like the existing ones, and the tree is built behind them. Each
   register keeps its own load enable inside the gate, so the running maximum's
   compare never reaches a gate's enable (L3) and its registers take exactly the
   values they take in the base. Where a held register differs from what a
   free-running one would hold, an assertion in the RTL checks with ``$past``
   that every read sees the free-running value: the bank's write data at each
   write, the beat at each beat, the slopes at each valid line and the search
   registers at each result. The slope gates open at the start of every region,
   because the table can change only while no region runs (L1), and a reset
   clears their enable flops.

   Every new gate has its test enable on ``scan_en``, as the 107 gates of the
   base have, so every gate is open while the chains shift in the test mode,
   and in capture the gates follow their enables, whose logic is then tested
   too (L5).

2. Clock tree. Trials of the tree builder on release 1.3's placement, timed
   with placement parasitics at tt and the workload's activity:

   ===================================== ============= ============ ============
   Tree                                  Clock cells   Clock power  Clock pins
                                                       mW           over 150 ps
   ===================================== ============= ============ ============
   As released                           944           11.08        0
   Clusters of 40 sinks, 200 um          880           9.56         24
   Clusters of 64 sinks, 300 um          586           8.67         many
   Leaves cut to the smallest that       944           10.59        0
   keeps 0.16 ns at ss
   Slew aim 0.19 ns, or only ``clkbuf``  830 to 1,440  8.3 to 10.9  9 to 4,241
   ===================================== ============= ============ ============

   Sign-off allows 150 ps at the clock pins at tt. The tree's power is set by
   that limit and by the spread of the registers along the channels, which
   leaves a leaf only 6 to 10 sinks within reach, so cell choice alone gains
   little. The first attempt takes the clusters of 40 sinks within 200 um, about
   1.2 mW once the 0.2 to 0.4 mW that lever 1 already takes from the gated
   leaves is removed (L2). It stands only if the routed tree holds the slew
   limit and the flop skew stays within 3% of the period; otherwise the base's
   tree settings return.

3. Sizing with the slack. The base keeps +1.33 ns of setup at ss, and its
   setup repair upsized 3,014 cells on paths that met. A power recovery pass
   after setup repair (``repair_timing -recover_power``) gives back the slack
   above 0.5 ns: about 1 mW of the 10.7 mW of logic, judged at global route. The
   tree root and the running-maximum loop keep their 9.0 ns bounds, because
   these stand in the constraints as maximum delays that every repair reads, and
   both slacks are reported (L4). Hold repair runs after the recovery, and every
   corner is signed off.

4. Buses and operands, considered:

   * The SRAM address registers of an idle port: rejected. The read enable is
     the end of the longest lane-address path, and a gate there would give that
     path the gate's earlier clock (0.5 to 1 ns at ss) for about 0.2 mW.
   * The read capture registers of a port that did not read: its ``dout``
     holds, so they only reload, about 0.3 mW, for 16 gates behind the channel
     gates. Kept for a second attempt.
   * Lane operands out of the record: they are already zero, and their
     registers reload zero, about 0.4 mW of clock. Kept for a second attempt.
   * The write bus is still while regions are processed, and the read data
     bus changes only when a port reads.

5. SRAM clocks, rejected (L2). Gating a macro's clock on the cycles that do
   not access it would cut the Liberty's clock-pin charge by 2 to 8 mW, as the
   ports are idle 11 to 28% of the run. The clocking section keeps the SRAM
   clocks free-running, and the specification takes each SRAM at full read
   rate, so a saving from clocking an idle macro less is one from reading less,
   which we do not claim.

   Corrected for release 1.5 (F25). Both reasons were wrong. The clocking
   section is the project's own, and the revision may change it together with
   its timing. A gated port still reads on exactly the edges on which the base
   reads, so the saving comes from idle edges of the clock pin and not from
   fewer reads, and the 6.0 mW per SRAM of the specification stays as it is.
   The lever is planned under "SRAM clock gates" below.

Expected outcome
~~~~~~~~~~~~~~~~

The levers add up to about 6.5 to 7.5 mW, so the first attempt is expected at
115 to 116 mW, short of the goal by about 5 mW. The plan states this before any
layout (L2). A second attempt adds the capture and operand gates of item 4; a
third changes the tree or the sizing where the first two show it pays. A layout
that misses timing, IR drop or the function is not an attempt. If three attempts
miss, the best figure and what limits it stay in the pending list, and the
README says that the revision misses its power target.

Results
~~~~~~~

The first three layouts each failed a check and count as no attempt: clusters of
40 left 22 flops over 150 ps, repairing only the failing paths left a slow
broadcast net and more logic, and the read capture gates cost more than they
saved and put a port register 0.549 ns from the mean arrival
(``runs/lp-power.rst``). The power recovery resized no cell. The three attempts
that pass timing, clocks and electrical all miss the goal:

=========================================== ========= =============================
Layout                                      Power mW  Against the base's 122.59 mW
=========================================== ========= =============================
``lp-a1``: register gates alone             118.64    -3.95
``lp-a2``: and sink clusters of 36, 180 um  117.56    -5.03
``lp-a3``: and clock buffers only in the    117.16    -5.43
tree (the kept settings)
=========================================== ========= =============================

In ``lp-a3`` the register gates took 2.95 mW from the registers and 1.12 mW from
their leaves, against 3.12 and 1.3 to 1.7 mW estimated, and the tree's clusters
and cells took 1.49 mW more. The standard cells draw 31.97 mW against 37.43 mW,
and 85.19 mW remains the SRAMs'. The miss stands in the pending list. Each channel's held
slope then became a register of its own (``lp-a4``, 117.18 mW), because the
sign-off RTL check read the gated copies of one array as a memory. That layout
and the three attempts left 0.45 to 0.56 ns of flop skew at ss against 0.36 ns,
so the kept layout ``lp-a5`` adds the 100 MHz grade's clock balance: 0.316 ns at
117.79 mW, signed off with only the power goal open.

Checks
~~~~~~

* The locked testbench, the model comparison, coverage and mutants on the
  revision's RTL, with the assertions above; equivalence of its layout netlist
  against its own RTL. A gate held open changes no output, and the mutant
  check's proof replaces such a mutant as equivalent; the gate duty check
  below covers it instead (L7).
* A gate duty check on the revision's sign-off run: each new gate's open share
  of the workload, from the power breakdown, must stay under a bound derived
  from the interface (for example a bank writes on 5.5% of the cycles).
* Scan: the shift simulation runs through all 8 chains, and the four-state run
  leaves no control output unknown after reset.
* Timing: setup and hold at every corner in both modes, the tree root and the
  running-maximum loop against 9.0 ns, flop skew within 3% of the period, and
  the clock slew limit.
* Release 1.0's pins: the hand-off's pin check against the base's pin table.
* Release 1.0's to 1.3's layouts rebuild byte for byte.

SRAM clock gates
~~~~~~~~~~~~~~~~

Release 1.4's kept layout ``lp-a5`` draws 117.79 mW, 7.79 mW over the goal, and
85.18 mW of it are the SRAMs. The macro Liberty charges 13.81 pJ on each rise
and each fall of ``clk0`` and ``clk1`` whatever the select, which is 2.30 mW per
clock pin at 83.3 MHz and 36.82 mW for the 16 pins. The workload run of the
revision's RTL (``runs/sram-port-activity.rst``, run ``sram-activity-lp``)
counts 37,340 edges from reset to the end:

============ ====== ============================ ============================
Phase        Edges  Port 0 selected              Port 1 selected
============ ====== ============================ ============================
Ingress      4,096  0.497 (writes only)          0
Wait         22     0.09 to 0.18 (last writes)   0
Processing   32,814 0.927 (bank 0) to 0.866      0.856 (bank 0) to 0.793
                    (bank 7)                     (bank 7)
Output       69     0                            0
Idle         339    0                            0
Whole run    37,340 0.870 to 0.815               0.753 to 0.697
============ ====== ============================ ============================

The counts agree with the select duty of ``lp-a5``'s sign-off run
(``signoff-17-lp``) to 0.0002. The ports are idle on 13.0 to 30.3% of the edges,
more on the higher banks and on port 1, because a lane reads only while its line
lies inside the record.

Gates
^^^^^

Each macro clock pin gets its own ``swe_clock_gate`` in ``swe_bank``, 16 in
all, behind ``SWE_LOW_POWER`` as the other gates are. The plan review (G1 to G9
in the design review) changed this section as marked.

The gate of port 0 opens on ``!select0_n`` and that of port 1 on
``!select1_n``. These are the pin registers that drive ``csb0`` and ``csb1``,
and a reset clears them to deselect, so the enable is registered state and
equals exactly the select that the macro samples on the gated edge. A write is
a select on port 0, so every write and every read gets its edge.

A selected macro keeps its word line on for as long as its clock is low: its
control logic enables the word line from the clock's low phase and the select
sampled on the last rising edge. A port whose gate simply closed after an access
would rest in that state through the whole next phase, for thousands of edges,
which the base never does and which the macro's views do not describe (G1).
Each gate therefore also opens on the second idle edge after a burst, so that
the macro samples the deselect and rests as the base's deselected macro does.
Two flops per port (``history0``, ``history1``) hold the selects of the two
edges before, and the gate opens when the pair reads selected, then idle. No low
phase with a select then lasts longer than 18 ns, which is less than the 20 ns
that the base's macros see in every shift cycle. A single idle edge between
accesses stays closed. The reset sets the pair to selected, then idle, so both
gates stay open while the reset is asserted, and the macro is deselected as the
base's free clock deselects it.

* Read timing. The macro reads on the falling edge and its capture registers
  take ``dout`` on the next rising edge. In ``lp-a5`` that path has +4.56 to
  +5.03 ns at ss, so a gate delay in the macro's branch costs nothing that
  matters there.
* Balance. The tree builder gives the SRAM pins no tree. Today each pin hangs on
  a copy of the leaf buffer that clocks its capture registers, fed from that
  leaf's input, and no constraint names those copies. The gate takes the copy's
  place: the flow takes the gate's clock input off the net before the tree is
  built, as it takes the pins off today, places the gate 4 um outside the pin's
  macro edge, and after the tree joins its clock input to the leaf's input net.
  The gate is left out of the move of gates to their registers and out of the
  gated nets that the tree builder is given. An ``sdlclkp`` driving one pin has
  about the delay of the leaf buffer, so the macro's edge stays within about
  0.1 ns of its capture registers. The routed layout gives the 16 arrivals and
  the gates' drive strengths against the copies they replace (G3).
* Hold into the macro at ff. In ``lp-a5`` the pin registers meet hold at the
  macro by +0.111 ns (``din0``), +0.184 ns (``csb``) and +0.289 ns (``addr``).
  A later macro edge eats into this, and the flow's hold repair at ff covers the
  rest. The revision's sign-off run gives the hold slack of every macro pin
  group (G3). Setup into the macro has over 4 ns.
* The gate's own check. ``GATE`` comes from a pin register and two history
  flops through two gates, so it settles within about 1 ns of the edge, against
  a full period before the gate's next rising clock. For hold, the gate's clock
  comes from a leaf's input net, a buffer ahead of the registers' own leaves.
  The sign-off run's clock gating checks at ff in both modes give the 16 slacks.
* Data while stopped. The locked SRAM model drives ``dout`` only on a falling
  edge with the port selected, so a deselected port holds its last read whether
  its clock runs or not. The kit's own model sets ``dout`` unknown after every
  rising edge, and its Liberty times ``dout`` from the falling edge only. With
  the gate, a stopped port keeps its last word instead, so the capture
  registers load a held value where the base loaded either that value or an
  unknown. No lane uses the data of a port that did not read.
* Scan. The gates' test enable is ``scan_en``, as for the revision's other
  gates. While the chains shift every gate is open and the macros are clocked
  as in the base, with the selects that the pin registers shift through. The
  base does not deselect the macros in the test mode, and shifting corrupts
  their contents there as well. In capture the gates follow the shifted state,
  but each gate drives only a macro, which stays outside the scan model, so
  faults on the enables, the history flops' outputs and the gates cannot be
  observed by scan (G6). The locked testbench and the held-value check cover
  them functionally.

Estimate: the workload run counts the gated edges of every port
(``runs/sram-port-activity.rst``). Selected edges alone would leave 7.95 mW of
idle edges, and the closing edges take 0.63 mW of it back, so the gates save
7.33 mW of clock-pin charge. The 16 gates replace the 16 ``sram_clock_*``
buffers that drive the pins today (0.15 mW). A gate open most of the run draws
about 0.01 mW and a free-running flop with reset about 0.004 mW, so the gates
and the 32 history flops cost 0.29 mW. The net saving is 7.19 mW, an estimate
on the macro's Liberty, which charges each edge whatever the select. ``lp-a5``
with the gates would come to about 110.6 mW, 0.6 mW over the goal (G2).

Cost: 16 gates, 32 flops with reset and their logic, about 1,100 um2.

Checks:

* The held-value check binds an assertion block into each bank. It counts each
  port's gated edges and fires when a port is selected on an edge that its gate
  holds closed, when it is not clocked on the second idle edge after a burst or
  during reset, and when it is clocked on any other edge outside shift. It also
  compares each port's ``dout`` at every edge with a copy of the locked SRAM
  model on the free clock, fed from the same macro pins, so that the copy
  shows what the base's macro would give on the same inputs. A wrong write
  upstream of the pins reaches both models, and the locked testbench's result
  comparison covers it (G4). The check runs with the locked model only, on RTL
  (G5). Mutants with a wrong gate enable (closed on writes, closed on every
  second address, always open, no closing edge, closed during reset) and one
  with wrong write data at the macro must each fire it.
* The gate duty check bounds the open share of each port 1 gate by the
  interface. A region of N start times takes 2,049 beats and 128N + 35 cycles
  of processing, and port 1 reads only in processing, so its gate is open on
  at most 88.91% of the edges at N = 128. Port 0 writes 1,024 times a region, and
  with gaps in the beats each write can take a closing edge, so the interface
  bounds port 0 by nearly the whole run and the check leaves it out. The bound
  only catches a gate open on almost every edge. The assertion block is the
  real test of the enables (G8).
* Timing as for every attempt, with the macro pins' hold and the gates' checks
  at ff read from the sign-off run.

Other levers
^^^^^^^^^^^^

* Lane operands out of the record (item 4): ``base_sample``, ``base_difference``
  and ``base_fraction`` of each lane, 39 registers in 16 lanes, reload zero
  while the line lies outside the record, on 7 to 21% of the processing edges.
  About 0.4 mW for 16 gates and 16 enable flops, less their leaves' share. The
  enable would be the registered ``capture_in_range`` or its copy one edge
  later, so that the registers load zero once. The lane registers carry no
  reset, so the enables come up unknown until the first line, and the
  four-state run must show that they settle. They join the third attempt.
* Power recovery (F26). ``lp-1``'s recovery resized no cell. The cause is
  traced in ``runs/f26-power-recovery.rst``. Sizing only, after the setup
  repair on global routes, it gives 0.23 to 0.26 mW at +0.6 ns at global
  route, with the root at +0.90 ns and the loop at +1.50 ns against 9.0 ns.
* The read capture registers of a port that did not read (item 4) stay out:
  ``lp-3`` showed that their gates cost more than they saved.

Attempts
^^^^^^^^

``lp-a5`` is the first valid attempt. The second (``lp-b1``) adds the SRAM
gates to ``lp-a5``'s settings and nothing else, and is expected at about
110.6 mW. The third (``lp-b2``) adds the lane operand gates and the recovery of
F26, about 0.6 mW together, so that it differs from the second in a lever and
is expected near 110.0 mW. An
attempt counts only if it passes every check but power, as listed above. We
stop at 110.0 mW or after the third valid attempt and keep the best valid
layout.

Results of the SRAM clock gates
^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^

``lp-b1`` (the gates alone) draws 110.37 mW and passes every check but power,
so it is the second valid attempt and the kept layout. The clock pins took
7.34 mW against 7.33 mW estimated, and the whole layout 7.42 mW against 7.19 mW.
``lp-b2`` added the lane operand gates and the recovery. Its gate-level runs
failed from random power-up values, because a lane whose first lines lie
outside the record never clears operands that no reset sets, and its clock
network grew by 1.5 mW, so it is no attempt and the operand gates were taken
out. A third attempt with the recovery alone, expected near 110.1 mW, was not
run. The revision misses its goal by 0.37 mW (``runs/lp-sram-gates.rst``).


Third attempt
~~~~~~~~~~~~~

``lp-b1`` misses the goal by 0.37 mW. The third valid attempt ``lp-c1`` takes two
levers that were measured on ``lp-b1`` (``runs/lp-levers.rst``) and together are
estimated at 1.27 mW, so it aims at about 109.1 mW. Everything else stays as in
``lp-b1``, and the released configurations do not change.

Leaf buffers
^^^^^^^^^^^^

The tree builder drives most leaves of 6 to 36 registers with ``clkbuf_16``,
whatever buffer list it is given. The flow resizes every ``clkbuf_16`` whose net
reaches register clock pins alone to ``clkbuf_8`` right after the tree is built,
so that the tap and branch balance, the routed balance and the hold repair all
see the smaller cells. Buffers that drive gates, taps or macro pins keep their
size. Estimate: 0.76 mW, from ``lp-b1``'s RTL laid out to global route
(``c1-leaf-groute``).

Failure cases:

* Skew. A ``clkbuf_8`` leaf is about 20 ps slower than a ``clkbuf_16`` at the
  same load, more on the larger clusters. The branch balance evened the
  registers to 3.701 to 3.967 ns at ss, as in ``lp-b1``. The routed skew must
  stay within 0.36 ns at ss, and the clock tree check gives it.
* SRAM edges and hold into the macros. Each SRAM gate takes its clock from the
  input net of a leaf, and the capture and pin registers hang on leaves. Later
  leaves move those registers against the macro edge, so the hold of the pin
  groups at ff (``din0`` +0.128 ns in ``lp-b1``) must be read again from the
  sign-off run.
* Slew at the registers. A ``clkbuf_8`` driving 36 sinks over 180 um stays
  under the library's limit at ss, and the electrical check reads every pin.
* Root and loop bounds. Later leaves delay every register alike, and the two
  9.0 ns bounds had +1.81 and +1.80 ns.
* Scan shift. The shift mode runs on the same tree at 20 ns, and its hold is
  read at ff from the sign-off run.

One write per sample
^^^^^^^^^^^^^^^^^^^^

Each displacement beat carries one sample for each bank of a pair, and the
beats of one word of one pair come 16 beats apart. Today each sample is written
twice, the low half of word t and then the high half of word t - 1, so each bank
writes on two edges and rests on two, and its SRAM gate passes three edges of
every four in the ingress. The revision keeps the last sample pair of each pair
and word (16 registers of 32 bits, each on a clock gate that opens on every
edge that brings that word's sample pair, t = 0 included) and writes word t - 1 whole, {sample t, sample t - 1}, when
sample t arrives. Time 127 also writes word 127 whole with a zero successor on
the next edge, and time 0 writes nothing. Writes fall from 1,020 to 512 per bank
and region, and the memory holds exactly today's words at the end of every
packet (all 452,078 reads of the workload compared in ``levers-sram-ports``).
Estimate: 0.51 mW (0.45 to 0.53), of which 0.505 mW are 8,192 fewer port-0 clock
edges and 0.042 mW the held mask and data pins, less 0.05 to 0.07 mW for the
registers and gates.

Failure cases:

* Reset. The new registers have no reset. Each is loaded at time 0 of its word,
  before its first use at time 1, in every packet, so no reset value is needed.
  The bank selects keep their reset, and no write can happen in reset because
  ``pair_valid`` is reset.
* Power-up values. Until its word's first beat a register holds its power-up
  value, which no write uses. ``make powerup-check`` runs the revision from two
  random draws and from all ones.
* Scan shift and the mode change. The gates open on ``scan_en`` like the
  revision's other gates, and the registers sit in the chains. After a shift
  their contents are arbitrary, and the next packet reloads them before use. A
  packet is never in flight across the change from test to functional mode,
  which passes a reset.
* Cut or long packets. A displacement packet whose last beat is not beat 2,047
  sets the length flag and starts no region, as today. Its words may differ
  from today's, but no region reads them, and the next complete packet rewrites
  every word of every bank whole, from registers that it loads itself.
* Write timing at the macro. The write data and mask now change once per write
  and the mask stays 1111. The data and mask registers keep their write gate, so
  the hold of ``din0`` and ``wmask0`` at ff is read from the sign-off run as
  before.
* The late changes. The rounding and the edge-peak flag touch the line sum, the
  peak search and the egress, not the ingress, and they apply to the base only.
* Checks. An assertion compares each held sample at every use with a
  free-running copy kept by the checker, and a mutant with a wrong gate enable
  must fire it in ``make held-check``. The gate duty check bounds the new gates
  by the interface, and the locked testbench compares every result.

Levers left out
^^^^^^^^^^^^^^^

* Addresses held on idle edges: 0.36 mW with a clock gate per port, but the gate
  would move the pin registers' clock against the macro edge, whose hold at ff is
  the tightest of the revision. With enable flops it gives only 0.10 to 0.12 mW.
* Closing edges in processing: each pin already has one long gap per speed, and
  gathering further by read order is worth at most 0.11 mW. A reversed sweep
  changes the reported start time on ties, which the interface fixes.
* Power recovery (F26): the tool took the recovery back on ``lp-b1``, 0 mW.
* Lane operand isolation: the capture words and differences are already still
  outside the record, and every form costs about as much as it saves.
* Balance padding: needed for the 0.36 ns skew. Hold buffers: 0.007 mW.
* Placement without its timing-driven repair: up to 1.0 mW of buffer loads, at
  the risk of the broadcast nets, which setup needs.

Attempts
^^^^^^^^

``lp-c1`` is the third valid attempt if it passes every check but possibly
power. A layout that fails another check is no attempt and is laid out again,
fixed at its cause, as ``lp-c2``. We stop at the first valid attempt at or under
110.0 mW, or after the third valid attempt.

Results of the third attempt
^^^^^^^^^^^^^^^^^^^^^^^^^^^^

``lp-c1`` passes every check but power and draws 110.16 mW, so it is the third
valid attempt and the kept layout, and the revision misses its goal after three
valid attempts (``runs/lp-c1.rst``). The write lever took 0.52 mW from the SRAM
pins against 0.505 mW estimated, and 0.10 mW from the bank pins. The leaf resize
did not save: the clock network grew from 8.75 to 8.91 mW, because the tree
built 162 more leaves, for the 16 new gated nets beside the banks and for a new
clustering of the free clock, and the repair buffers of the lanes and the adder
tree drew 0.30 mW more. No fourth attempt is made in this release.

Double-rate derivative
----------------------

The next SoC adds a two-dimensional shear-wave map and asks for twice the base's
region rate. The base cannot halve its processing time: eight
``sky130_sram_2kbyte_1rw1r_32x512_8`` have 16 read ports, so 16 lanes and one
line every 2 cycles is its ceiling. The derivative ``swe_radon_x2`` keeps the
base's function, ports, interface and constraints, and reads sixteen
``sky130_sram_1kbyte_1rw1r_32x256_8`` (479.78 x 397.5 um, the same two-port
kind) through 32 lanes, so one line sum leaves the tree every cycle and a full
region of 8,192 lines takes 8,192 cycles of issue. That halves the processing
time but not the loading: the block takes a region's 2,048 payload beats only
after the previous region is processed, so in sustained use a region comes every
2,048 + 8,227 = 10,275 cycles against the base's 2,048 + 16,419 = 18,467, 1.80
times the base's region rate, short of the SoC's twice. Its slot is at most
5,640 um east-west by 1,410 um north-south, with the same neighbours: the
displacement estimator on the south long edge and the fabric on the north. Its
settings stand in ``flow/grade_x2.tcl`` and it is built with
``make ... GRADE=x2``.

One RTL
~~~~~~~

The derivative is the same RTL read with ``SWE_DOUBLE_RATE`` defined, as the
low-power revision is read with ``SWE_LOW_POWER``. The define sets three
constants in ``swe_pkg``, and every unit follows from them:

================= ======== ============ ==========================================
Constant          Base     Derivative   Used by
================= ======== ============ ==========================================
``BANKS``         8        16           bank array, write pairs, lane ports
``ADDRESS_WIDTH`` 9        8            bank words ``{word, t[6:0]}``
``ROW_BANKS``     8        8            banks in one macro row, one adder tree each
================= ======== ============ ==========================================

``LANES`` defaults to ``2 * BANKS``, so the derivative has 32 lanes and one
phase a line. ``swe_bank`` picks the macro by the same define. The base's
netlist must keep its sum ``817d8034`` (``make check-base-netlist``), so the
change adds branches beside the base's code and leaves its statements and
register names as they are.

Memories and gather
~~~~~~~~~~~~~~~~~~~

Bank ``m`` (0 to 15) is one macro and holds positions ``m`` and ``m + 16``.
Word ``{q, t[6:0]}`` holds the sample at time ``t`` of position ``m + 16q`` in
bits 15:0 and its successor in bits 31:16, as in the base, and the successor of
``t = 127`` is zero. Port ``q`` of bank ``m`` serves position ``x = m + 16q`` on
every line, so each port reads only its own half of the macro:

========== ================ ====== ============ ================
Positions  Bank             Port   Word         Row
========== ================ ====== ============ ================
0 to 7     0 to 7           0      ``{0, t}``   south
8 to 15    8 to 15          0      ``{0, t}``   north
16 to 23   0 to 7           1      ``{1, t}``   south
24 to 31   8 to 15          1      ``{1, t}``   north
========== ================ ====== ============ ================

Channel ``k`` of the south row therefore adds positions ``k - 1`` and ``k + 16``,
and channel ``k`` of the north row positions ``k + 7`` and ``k + 24``.

Each of the 32 positions has a port of its own, so the gather is free of
conflicts for every lane and every line, whatever the slope. The lane's time
``64 t0 + S x`` is formed from ``x``'s signed digits (at most three for
``x`` up to 31) and ``t0`` alone, since there is no phase offset.

Loading keeps the base's beat format and double writes on port 0. Beat ``j``
holds time ``j / 16`` of positions ``2k`` and ``2k + 1`` with ``k = j mod 16``.
They are word ``k / 8`` of banks ``2p`` and ``2p + 1`` with ``p = k mod 8``, so
one register stage serves each of eight bank pairs, pairs 0 to 3 in the south
row and 4 to 7 in the north row. A bank receives one sample every eight beats and
port 0 is busy a quarter of the time while loading.

The write and read paths keep the base's depths. The last beat is taken on edge
``E``, which also loads the beat register. Its pair register loads on ``E + 1``,
the bank pin registers on ``E + 2`` and ``E + 3``, and the macro writes word 127
of positions 30 and 31 (banks 14 and 15, port 0 side, word ``{1, 127}``) on
``E + 3`` and the high half of word 126 on ``E + 4``. The start delay counts
``E + 1`` to ``E + 7``, the sequencer's state enters issue on ``E + 8``, the
centre registers (stage 1) load on ``E + 9``, the broadcast copies on ``E + 10``,
the macro pin registers on ``E + 11``, and the macro takes the first read
address on ``E + 12``. Every read therefore follows the last write by eight
edges, and the lines of the first speed that land on ``t = 126`` and ``127`` of
positions 24 to 31 (port 1 of banks 8 to 15) read the words as written. ``swe_bank`` keeps its assertion that no port reads in a cycle
in which port 0 writes, once per macro.

Pipeline and the running maximum
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Each macro row is the base's row of eight banks with its nine channels. Channel
``k`` of a row lies between banks ``k - 1`` and ``k`` and holds port 0 of the
bank to its west and port 1 of the bank to its east. Each row has the base's
adder tree of 16 lanes, and the stages keep the base's order and latency:

======= ===================================================== =======================
Stage   Work                                                  Place
======= ===================================================== =======================
1       Sequencer: speed, start time, slope read              central channel
2       Broadcast hop, one copy in each of the 18 channels    channels
3       Lane address, range check, macro pin registers        under (port 0) and
                                                              above (port 1) each
                                                              macro
4       Bank read: address on the rising edge, data after     macro
        the falling edge
5       Capture registers                                     beside the macro pins
6, 7    Interpolation                                         channel
8       Channel pair sums                                     channel
9       Neighbour groups                                      channels 1, 3, 5, 7
10      Row halves                                            channels 3 and 5
11      Row roots; the north root adds the south's fraction   central channel
12      Running maximum: add two half-lines, compare, write   between the rows
======= ===================================================== =======================

The two 16-lane halves of a line are the two rows' sums, and they reach the
roots in the same cycle. The south root adds its halves and the first-phase
carry (0, or 32 with the rounding change) and passes its integer part; its six
fraction bits go, in the same cycle, into the carry input of the north root.
With ``S`` and ``N`` the two rows' exact sums, the line sum is
``floor(S) + floor(N + S - floor(S)) = floor(S + N)``, the exact sum truncated
once, as in the base. Each half fits 26 bits: 16 lanes of at most
``64 x 32767`` come to 33,553,408, which leaves 1,023 below ``2^25`` for the
fraction.

The loop keeps the base's form. In the base the first half-line waits in a
held register; here both halves are root registers, and the loop adds them, and
compares the result with the stored maximum through one carry-save level, in
one cycle:

* Consecutive lines of one speed: each cycle a line ends, and the maximum takes
  it when it is the first line of the speed or greater. The loop path runs from
  the two root registers and the maximum through one 21-bit adder to the
  maximum's enable.
* Change of speed: the last line of speed ``v`` ends in cycle ``n`` and sets the
  write flag on edge ``n + 1``. On edge ``n + 2`` the profile copy takes the
  maximum as it was before that edge, which is speed ``v``'s, while the maximum
  takes the first line of ``v + 1``. The same holds when every line is both the
  first and the last of its speed (``time_first = time_last``), which writes the
  profile every cycle. The profile's index is the base's speed counter, which
  advances with the write flag, so each write takes the index of the speed that
  set it.

A reset in mid-region loses the region, as the interface specification states.
Every valid bit of the pipeline has the asynchronous reset: the sequencer's
state, the centre, broadcast and lane tags, the south tree's tags (the north
root has none, and is read only beside them), the write flag, the profile's
write and done flags, the write pairs' valid bits and the macros' selects. A
line in flight is therefore dropped, and no profile write or peak search starts
after the reset ends.

The 9.0 ns bound on the tree root and the loop stays, which keeps 3.0 ns for
the rounding change; both slacks are reported by ``make root-slack GRADE=x2``.

A full region is 8,192 lines at one a cycle. The start delay, the pipeline and
peak search add the base's 35 cycles, so ``process_cycles`` is exactly
``64 N + 35`` for ``N`` start times, or ``64 N + 24`` when the best speed is 0 or
63, and 8,227 for the full range, under the bound of 8,448. That is the
processing time; the period of a region in sustained use is 2,048 cycles more,
10,275. The interface specification states the same rules for the derivative.
Status bit 31 reads 0, since no late change is planned on this derivative.

Sizing
~~~~~~

Synthesis with every unit kept apart (``make unit-cells``) counts each unit at
8 and 16 lanes, and the estimate scales the units that grow with the lanes or
the banks:

================== ======== ========= ============= ============ ================
Unit               8 lanes  16 lanes  32 lanes,     Area, um2    Rule
                                      estimate
================== ======== ========= ============= ============ ================
Lanes              3,957    8,042     16,100        162,900      503 per lane
Banks (pin and     808      1,074     2,150         40,500       134 per bank
capture registers)
Addresses          2,092    2,950     5,000         50,300       107 per lane,
                                                                 40 per channel
Adder tree         1,074    1,865     3,740         36,500       two trees of 16
Running maximum    3,702    3,676     3,660         52,000       no held register
Ingress            2,705    2,711     3,100         55,300       eight pairs
Peak, result,      1,031    1,033     1,060         9,900        unchanged, 18
reset, gates                                                     channel gates
Total              15,369   21,351    34,800        407,400
================== ======== ========= ============= ============ ================

From synthesis to placement the base grew by about 1.19 in cells and 1.28 in
area (scan flops, port and repair buffers, taps apart), which gives about
41,400 placed cells and 0.52 mm2, near the 40,000 planned. About 10,300
registers make eight scan chains of about 1,290. The first synthesis of the
derivative checks these figures (``runs/x2.rst``).

Outline
~~~~~~~

The slot is used whole. The core is 12,226 sites by 512 rows, 5,623.96 x
1,392.64 um (7,832,152 um2), with the base's die margin of 17 sites and 3 rows,
so the die is 5,639.60 x 1,408.96 um, 7,945,971 um2 against the slot's
7,952,400 um2.

Starting utilization counts macros, standard cells and taps over the core. The
macros take 3.051 mm2, the cells about 0.52 mm2 and the taps about 0.077 mm2
(the base's tap density over the free area), so it starts at about 46.6%,
within the 45 +- 2% aimed at. The floorplan check holds it to 45 +- 2%, so the
placed cells may take at most 0.553 mm2, 6% over the estimate. The slot is used
whole, so a larger figure cannot be mended by the outline: it would stay a
listed miss with its cause.

Macro rows
~~~~~~~~~~

Sixteen macros do not fit one row (16 x 397.5 um rotated is 6,360 um before
channels), so they stand in two rows of eight, each the base's row: bank
order west to east, all macros R90, banks 0 to 7 in the south row and 8 to 15
in the north row, column for column. Under R90 a LEF point ``(x, y)`` of the
1 KB macro lands at ``(397.5 - y, x)``, so each macro is 397.5 um wide and
479.78 um tall:

========================================== ======= ===========================
Pins                                       Edge    Distance along the edge
========================================== ======= ===========================
``clk0``, ``din0``, ``dout0``, ``wmask0``, east    29 to 335 um above south
one ``addr0`` bit
seven ``addr0`` bits, ``csb0``, ``web0``   south   226 to 370 um from west
``dout1``, one ``addr1`` bit, ``clk1``     west    141 to 450 um above south
three ``addr1`` bits, ``csb1``             north   15 to 329 um from west
four ``addr1`` bits                        east    413 to 416 um above south
========================================== ======= ===========================

This is the base's arrangement: each channel faces port 0 data of the bank to
its west and port 1 data of the bank to its east, port 0's address stage sits
under the macro's south-east half and port 1's above the macro. Both rows keep
one orientation, so every channel and strip sees the same pins as in the base,
and the scripts treat each row as the base's row.

The pin rectangles start on multiples of 0.68 um of the LEF's x, as the 2 KB
macro's do, so a row's south edge at 0.15 um past the 0.68 um grid puts the
rotated east and west pins on met3 tracks. The macro's met4 supply ring has
vertical bars at LEF x = 2.23 and 477.55 um (``vssd1``) and 5.63 and 474.15 um
(``vccd1``), which become four east-west bars in each row.

Channels and strips
~~~~~~~~~~~~~~~~~~~

Along a row the macros take 3,180 um of the 5,623.96 um core:

================== ========= ===================================================
Region             Width um  Contents
================== ========= ===================================================
End regions        231.98    the lanes of one port each in each row
Bank channels      230       per row: capture flops, two lanes, first adder level
(six)                        and the broadcast copy; spare clusters
Central channel    600       in each row the lanes of port 0 of bank 3 and port
                             1 of bank 4; sequencer, slope table, ingress beat
                             registers, both rows' roots, running maximum and
                             profile,
                             peak search and result packet, the write bus to the
                             north row and the result path to the north edge
================== ========= ===================================================

A bank channel of the base holds 17,400 to 22,100 um2 of cells over 683 um of
height. Here a row's channel is 479.78 um tall, so a 230 um channel between its
halos and its 40 um mouth blockages gives (230 - 12) x 399.78 = 87,200 um2, and
the cells fill about a quarter of it. The width is there because the slot is
long; it lowers the density of the channels, and every mouth gets about 470
met2 and 230 met4 tracks.

Vertically the two rows take 959.56 um of the 1,392.64 um core and leave three
strips, with each row's south edge on the pin grid:

============== ========= ============ ====================================================
Strip          Height um Row at die y Contents
============== ========= ============ ====================================================
South          129.35    137.51       port 0 address stages of the south row, its
                                      write pairs, ``in_*`` pins and clock trunk
Central        190.70    807.99       port 1 address stages of the south row, port 0
                                      address stages and write pairs of the north row,
                                      and the traffic of both rows' inner sides
North          113.03                 port 1 address stages of the north row, ``out_*``
                                      pins
============== ========= ============ ====================================================

The central strip is the tallest, since it carries two rows' sides. The
address and pin registers keep the base's regions, 40 um deep beside each macro
outside its 6 um halo. Soft blockages keep the first 40 um of each channel's
mouths free for the buses, as in the base.

Track budget
~~~~~~~~~~~~

Before the derivative's netlist exists, the budget rests on the base's counts
made from its netlist (``make track-budget GRADE=compact``, ``compact-6``), one
row at a time, and on the buses that pass a macro by construction.

Channel mouths: a base bank channel sends 246 to 303 nets through its two
mouths. A row's channel here carries the same lanes, so each of its mouths needs
at most about 150 nets plus its share of the "either" nets, against 470 met2
and 230 met4 tracks, about 20% of both mouths. The central channel's mouths
also carry the 44 nets of the north row's write bus, the result path (about 40)
and the clock spine, about 380 nets against 1,280 met2 and 640 met4 tracks.

Strips, nets that pass bank 3 (the busiest column, beside the central channel).
The macro obstructs met1 to met4 over nearly all of its area, so every
east-west net takes a strip, and met1 there holds the rails and the cells'
pins, so only met3 is counted. Each bus is given one strip by where its
registers are held: each row's broadcast copies stand at the outer mouth of
their channel, so the broadcast runs in the row's outer strip, and the
neighbour and half registers of both trees stand at the inner mouths, so the
tree hops run in the central strip:

================================ ========== ========== ==========
Bus                              South      Central    North
================================ ========== ========== ==========
Broadcast to the row's channels  40                    40
Write bus (beat to pairs)        44         44
Adder tree hops, both rows                  98
Tags, enables, reset, scan       20         30         20
Total                            104        172        60
met3 tracks past the halo        181        262        157
Share of met3                    57%        66%        38%
================================ ========== ========== ==========

Without that assignment the broadcast and the tree could both take the
central strip (up to 252 nets, 96%), and no split of the 433 um between the
strips would bring all three under 70%: the strips would need 514 nets / 0.7 =
735 met3 tracks, about 524 um. The budget is counted again from the
derivative's netlist at its first global placement (``make track-budget
GRADE=x2``), and a strip or mouth over 70% of its met3 (or met2 and met4)
tracks is mended at its cause before detailed routing.

Write bus
~~~~~~~~~

The beat registers sit under the ``in_*`` pins at the foot of the central
channel. The south row's four pair registers lie in the south strip beside their
banks, and the north row's four in the central strip under theirs; the bus to
them climbs the central channel of the south row. The longest hop, from the
beat registers to pair 4 under bank 8 in the central strip, is about 2,600 um
along the strip and 700 um up, about 3.3 mm of buffered wire, or about 2.5 ns
at ss, well inside the 12.0 ns cycle, as every write is.

Pins
~~~~

The derivative places its own pins from its data flow. ``in_*``, ``clk``,
``rst_n``, ``scan_en`` and ``test_mode`` sit on the south edge within 300 um
centred on the central channel, ``out_*`` on the north edge over the same span,
and each scan chain starts on the south edge and ends on the north edge, moved
by the stitcher over its chain. The pin table is part of its abstract
(``make handoff``).

Power grid
~~~~~~~~~~

The grid keeps the base's layers and pitches: met1 rails, met4 straps of 1.6 um
at 54.28 um, met5 straps of 8 um at 40 um in five bands (the three strips and
the insides of both macro rows) and 1.6 um ring straps over the four east-west
bars of each macro row, eight in all, joined through a macro grid. The supplies
are fed at the east and west ends of every met5 strap.

Static drop, estimated from the base's 0.60% at 124 mW over 4,920 um:

* Each 1 KB macro draws 3.21 mW from its Liberty at 83.3 MHz (9.59 pJ a clock
  edge on each port, and leakage), plus the 6.0 mW estimate, so 9.21 mW and
  147.4 mW for sixteen. With the cells at about twice the base's 39 mW the
  derivative draws about 225 mW, 1.8 times the base.
* The 1,392.64 um core takes about 34 straps of 8 um per rail and four ring
  straps of 1.6 um, about 285 um of met5 per rail against the base's 227 um.
* Straps fed at both ends with the load spread along them drop in proportion to
  current times length over width. That gives 0.60% x 1.8 x 1.14 / 1.26, about
  1.0% per rail against 3%. Sign-off's figure replaces the estimate.

Clock trunk and taps
~~~~~~~~~~~~~~~~~~~~

One clock enters at the centre of the south edge. As in the base, a buffered
trunk runs along the south strip with a ``clkbuf_16`` tap 24 um below the south
row at the foot of each of its nine channels. A spine climbs the central
channel to the central strip, where a second trunk sets nine taps 24 um below
the north row. Every register joins the tap of the column and row side it lies
in: the south strip, the south row and the lower half of the central strip take
the south taps, the rest the north taps. The spine runs 670 um from the south
taps' line (die y 113.5 um) to the north taps' (784.0 um), about 0.5 ns at ss
at the write bus's rate of buffered wire, so the north taps end about 0.5 ns
later. The tap balance of the compact derivative (``clkbuf_2`` in front of the
earlier taps, a step of 0.24 ns and the aims of ``flow/grade_compact.tcl``)
then puts about two balance buffers in front of each south tap and brings the
18 taps' mean arrivals together. Each of the 32 macro clock pins
leaves the net while the tree is built and then gets its own copy of the leaf
buffer that clocks the capture flops of that port, so its arrival follows its
capture flops'. The flop skew must stay within 3% of the period, 0.36 ns.

Scan and spare cells
~~~~~~~~~~~~~~~~~~~~

Full scan in 8 chains of equal length, stitched by location after the first
global placement, each from the south edge to the north edge. Spare clusters
come from the compact derivative's script with its cell set: every 300 um
along each of the three strips, two in each channel and end region of each row,
and a grid of two by three in the central channel, so that a metal-only change
can land on the derivative later.

Results
~~~~~~~

The first layout routed clean with no global-route overflow, and two changes
of the clock tree followed from its reports (``runs/x2.rst``): the end
regions' few spare flops join the next tap, and sink clusters stay within
180 um so that no leaf spans a macro. The layout ``x2-3`` at commit 19d726b,
signed off in ``signoff-21-x2``:

======================================== ================== ==================
Target                                   Limit              Derivative
======================================== ================== ==================
Die area                                 7,952,400 um2      7,945,971 um2
Starting utilization                     45 +- 2%           46.68%
Placed cells                             80,000             43,760
process_cycles, full range               8,448              8,227 (rate bench)
Region period in sustained use           none               10,275 cycles
                                                            (2,048 + 8,227)
Setup slack at ss, func / shift          >= 0               +0.588 / +1.855 ns
Hold slack, ss / tt / ff                 >= 0               +0.330 / +0.129 /
                                                            +0.045 ns
Flop skew at ss / tt / ff                0.36 ns            0.284 / 0.196 /
                                                            0.146 ns
Root / running maximum at 9.0 ns         >= 0               +1.11 / +2.07 ns
DRC, LVS, antennas                       clean              clean
Power at tt, IR drop per rail            3% per rail        208.0 mW, 0.78%
                                                            (own estimate)
======================================== ================== ==================

The track budget held: the central strip carries 170 and 172 nets past the
columns beside the central channel, 65 and 66% of its met3, and no mouth uses
more than 26% of a layer. The cell estimate of 41,400 placed cells was 6%
low, mostly in repair buffers and the spares (1,856 in 116 clusters).

The locked bench fails on the derivative, as review item X13 found, and
sign-off's power and IR checks, which take their activity from its workload
run, give no figure. The derivative is therefore not signed off. Our own
estimate (``make x2-power-estimate``, run ``x2-p1``) runs the rate bench's
workload on the final netlist and gives 208.0 mW at tt, of it 147.7 mW in the
macros, and a drop of 0.776% on VPWR and 0.759% on VGND, under the plan's
estimate of 225 mW and 1.0%.

Checks
~~~~~~

The floorplan check holds the placed design to this section: utilization
(45 +- 2%), halos and keep-outs, pin sides, macro orientation and rows, the
eight chains and the routing layers. The locked bench runs on the derivative's
RTL with the 1 KB macro's behavioural model in ``tb/``. Mutants of the changed
RTL (the gather mapping, the tree halves and the loop) run in CI, and the
register-by-register proof of the layout's netlist against the derivative's RTL
is seen failing with a decided difference on one of them.

The scripts that the derivative shares with the released layouts (floorplan,
grid, pins, spares, scan, clock tree and balance) keep their one-row path
command for command. Before the derivative's first layout the floorplan and
placement DEFs of the released grades are rebuilt and compared with release
1.7's, and the release run rebuilds every released DEF byte for byte
(``f09e0a25``, ``db3a032f``, ``798bd4d9``, ``af666289``, ``83f07f70``,
``e62efe7f``, ``7709cccc``, ``311b95d6``).
