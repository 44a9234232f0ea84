Integration notes
=================

``swe_radon`` is the shear-wave speed estimator of the elastography SoC. It is
a hard block in sky130hd with eight ``sky130_sram_2kbyte_1rw1r_32x512_8``
macros and a die of 4,935.80 x 1,245.76 um. It sits between the displacement
estimator on its south long edge and the system fabric interface on its north
long edge, and it takes its supply at the two short edges. It comes in two speed
grades in the same outline, 83.3 MHz and 100 MHz, as a compact derivative at
83.3 MHz in a die of 4,099.98 x 1,022.72 um, and as a double-rate derivative at
83.3 MHz in a die of 5,639.60 x 1,408.96 um, with half the base's processing
time and 1.80 times its region rate in sustained use. These notes add what chip
integration needs to the interface specification.

Revisions
---------

The block comes in three revisions. The later two are layout changes on a copy
of the routed base, with the macros, the clock tree, the pins and the outline
frozen, so the top can take any of them without changing its floorplan.

================== ==================================================== =============================
Revision           Function                                             Meant for
================== ==================================================== =============================
``swe_radon``      Line sum truncated, status bit 31 reads 0            Neither change approved
``swe_radon-eco1`` Line sum rounded to nearest                          Rounding approved, flag not
``swe_radon-eco2`` Rounding of eco1 and the edge-peak flag in bit 31    Both approved
================== ==================================================== =============================

Two approvals are still outstanding outside the block:

* The rounding of eco1 waits for the algorithm group to approve the bias
  measurements from phantom data.
* The flag format of eco2 waits for the approval of host firmware.

While neither is approved, the base is the revision to integrate. The
interface specification defines the rounding and the flag (sections "Line sum"
and "Result packet"), and each revision's patched copy of it gives that
revision's rule.

Speed grades
------------

Both grades are built from the same RTL, floorplan, pins and supply feeds, so
that either drops into the same SoC floorplan. The 100 MHz grade draws every
signal pin from the shapes recorded from release 1.0's routed base
(``flow/pins_release_1.0.tsv``, ``make pin-positions``), and its routed
floorplan check compares each pin with that record. The grades differ in the
clock period, the port budgets and the flow settings of the clock tree and the
pins (``flow/grade_83.tcl``, ``flow/grade_100.tcl``).

================== ======== ================================= ================ ================
Configuration      Clock    Meant for                         Processing of a  Region period in
                                                              full region      sustained use
================== ======== ================================= ================ ================
``swe_radon``      83.3 MHz The current SoC, in the three     16,419 cycles,   18,467 cycles,
                            revisions above                   197.0 us         221.6 us
``swe_radon_100``  100 MHz  The next product's SoC, as a      16,419 cycles,   18,467 cycles,
                            drop-in replacement               164.2 us         184.7 us
================== ======== ================================= ================ ================

Both columns are for a region of 64 speeds and 128 start times, and the cycles
are explained under "Outlines and region rates".

The 100 MHz grade carries the base's function (line sum truncated, status bit
31 reads 0). Neither late change has been made at this grade. Its layout leaves
1.81 ns of slack on the tree root and 1.51 ns on the running-maximum loop at
10.0 ns (``make root-slack GRADE=100``, commit cdd0126, ideal clocks and the
slow extraction), where the 83.3 MHz grade keeps 3.0 ns of its 12.0 ns for the
rounding change. The rounding change took 0.75 ns of the root at 83.3 MHz, so it
would leave about 1.1 ns at this grade; these figures moved by up to 0.7 ns
between layouts of the grade with other clock trees, so a change there needs its
own layout work.

The port budgets keep the same shares of the period in both grades, so they
differ in nanoseconds (section Port timing). A top that integrates the 100 MHz
grade must meet the tighter external budgets.

Low-power revision
------------------

``swe_radon_lp`` is the base built with ``SWE_LOW_POWER`` defined: the same
function, outline, core, pins (release 1.0's, ``flow/pins_release_1.0.tsv``),
supply feeds, modes, constraints and port budgets, so it replaces the base in
its slot without a change at the top. Its RTL holds 62 more clock gates (169 in
all), among them one on each SRAM clock pin, and writes each sample to its
bank once. Its flow builds the clock tree from clock buffers in clusters of up
to 36 registers, balanced as in the 100 MHz grade (``flow/grade_lp.tcl``). The
late changes have not been made on it.

================== ======== ============================= ==============================
Configuration      Clock    Power on the workload (tt)    Meant for
================== ======== ============================= ==============================
``swe_radon``      83.3 MHz 122.6 mW                      The current SoC
``swe_radon_lp``   83.3 MHz 110.2 mW, against a goal of   The same slot, where power
                            110.0 mW that it misses       counts
================== ======== ============================= ==============================

The SRAMs draw 85.2 mW in the base (their Liberty at every edge and 6 mW each)
and 77.3 mW in the revision, whose gates clock each macro port only on the
edges that need it. The standard cells draw 32.8 mW in the revision against
37.4 mW in the base (``runs/lp-c1.rst``). The figures at the end of these notes give the
revision's breakdown beside the other configurations'.

Outlines and region rates
-------------------------

Each configuration is meant for one SoC slot, as the table gives. Every
configuration has the base's ports, packet formats and modes. The double-rate
derivative alone processes a region faster: a region of 64 speeds and 128 start
times takes it half the base's processing time, and in sustained use it takes
1.80 times as many regions as the base in the same time.

====================== ===================== ============= ============== ============== ===============================
Configuration          Die (um)              Slot (um)     Processing of  Region period  Meant for
                                                           a full region  in sustained
                                                                          use
====================== ===================== ============= ============== ============== ===============================
``swe_radon``          4,935.80 x 1,245.76   4,936 x 1,246 16,419 cycles, 18,467 cycles, The current SoC, with the late
                                                           197.0 us       221.6 us       changes
``swe_radon_100``      4,935.80 x 1,245.76   4,936 x 1,246 16,419 cycles, 18,467 cycles, The next product's SoC in the
                                                           164.2 us       184.7 us       current floorplan
``swe_radon_lp``       4,935.80 x 1,245.76   4,936 x 1,246 16,419 cycles, 18,467 cycles, The current SoC, where power
                                                           197.0 us       221.6 us       counts
``swe_radon_compact``  4,099.98 x 1,022.72   4,100 x 1,025 16,419 cycles, 18,467 cycles, The next SoC
                                                           197.0 us       221.6 us
``swe_radon_x2``       5,639.60 x 1,408.96   5,640 x 1,410 8,227 cycles,  10,275 cycles, The SoC with the two-dimensional
                                                           98.7 us        123.3 us       shear-wave map
====================== ===================== ============= ============== ============== ===============================

The processing time is ``process_cycles``, from a region's last beat to its
result, by the rule of the interface specification (section "Throughput"):
``128 N + 35`` for ``N`` start times at the base's rate and ``64 N + 35`` at the
double rate, or 11 fewer when the best speed is the first or last. It is not the
period of a region in sustained use. ``in_ready`` is low from a region's last
beat until its result's ``out_valid`` rises, so the next region's 2,048 payload
beats load only after processing, and with the next packet offered as soon as
``in_ready`` rises a region takes ``2,048 + process_cycles`` cycles. The
double-rate derivative therefore gives 1.80 times the base's region rate in
sustained use, not twice. The processing cycles are those of the workload runs,
the periods follow from them by that rule, and the times are at the
configuration's clock.

Compact derivative
------------------

``swe_radon_compact`` is the base revision (line sum truncated, status bit 31
reads 0) at 83.3 MHz, with the base's constraints and port budgets, laid out in
the slot of the next SoC: at most 4,100 um east-west by 1,025 um north-south,
with the same neighbours on the long edges. Its die is 4,099.98 x 1,022.72 um
(4,193,131 um2, 68% of release 1.0's). It holds the same eight SRAMs, all
sixteen lanes, eight scan chains and the clock gates.

The derivative's pins are its own, placed from its data flow in release 1.2,
and differ from release 1.0's: the streams sit over its central channel near
x = 2,042 um, and the scan pins over its chains. Release 1.3 keeps release
1.2's pins exactly, so its abstract is held to the same pin table:

.. include:: integration_pins_compact.rst

Its supply pins are the ends of 25 met5 straps per rail on each short edge
(100 in all). The ring straps at y = 151.98 and 155.38 um and at y = 827.22
and 830.62 um are 1.8 um apart, so the top's wires to those four pins must be
no wider than the pins (1.6 um).

Spare cells
~~~~~~~~~~~

From release 1.3 the derivative carries 58 clusters of spare cells, so that a
late change after its base masks lands in metal only. Each cluster holds one
each of ``inv_2``, ``inv_4``, ``buf_2``, ``buf_6``, ``nand2_2``, ``nor2_2``,
``and2_2``, ``or2_2``, ``a21oi_2``, ``o21ai_2``, ``xor2_2``, ``xnor2_2``,
``mux2_2``, ``maj3_2``, ``dlygate4sd3_1`` and ``sdfrtp_1``, and a ``conb_1``
that ties their inputs (run ``compact-9``):

========================== ======== ============= =========== ===============
Region                     Clusters Spares        Each kind   Pitch
========================== ======== ============= =========== ===============
Strips                     36       576           36          300 um, 150 um
                                                              near the centre
Bank channels              12       192           12          2 a channel
End areas                  4        64            4           2 an area
Central channel            6        96            6           2 by 3
========================== ======== ============= =========== ===============

The 928 spares and 58 tie cells are 3.4% of the 29,257 placed cells and 2.6%
of the 384,100 um2 of cell area. Spare gates are named ``spare_<cluster>_<kind>``
and read by nothing. Spare flops are on ``clk`` and on the scan chains (945 or
946 flops a chain), with ``D`` tied low and ``RESET_B`` high, so a register
taken from them needs no clock or chain change. Capture test patterns must be
generated again after any functional change; the chains' lengths and order
stay.

Metal-only revisions
~~~~~~~~~~~~~~~~~~~~

``swe_radon_compact-eco1`` is the rounding change (line sum rounded to nearest,
as ``swe_radon-eco1``) on the derivative's routed layout, in metal only: one
spare ``or2_2`` (cluster 30, north strip) replaces the ``nor2b_1`` that gated
bit 5 of the carried fraction, and 4 nets are rerouted. ``swe_radon_compact-eco2``
adds the edge-peak flag (as ``swe_radon-eco2``) on compact-eco1's routed layout,
for the case where the flag is approved after eco1's metal masks are made: 12
more spares in clusters 25, 26, 27, 44 and 47, the flag itself on the scan flop
``spare_47_sdfrtp_1``, which already hangs on an ungated clock leaf and sits on
its chain, and 32 nets rerouted. In both, no cell is added, removed, moved or
resized, and the fill stays. The masks from li1 to met3 (li1, mcon, met1, via,
met2, via2, met3) are made again, by eco2 a second time; met4, via3, via4, met5
and every layer below li1 are those of the derivative.

================================ ========== ========== ========== ============== ===========
Configuration                    Setup ss   Hold ff    Root at    Running max.   Spares
                                 (ns)       (ns)       9.0 ns     at 9.0 ns      left
================================ ========== ========== ========== ============== ===========
``swe_radon_compact``            +1.041     +0.024     +1.22      +1.29          928
``swe_radon_compact-eco1``       +1.041     +0.024     +1.06      +1.29          927
``swe_radon_compact-eco2``       +0.860     +0.024     +1.06      +1.29          915
================================ ========== ========== ========== ============== ===========

The figures are from the runs ``compact-9``, ``compact-eco1-4`` and
``compact-eco2-5`` (``runs/compact-spares.rst``). eco2's setup falls because
``beat[2]`` of the result packet now also drives a spare 200 um away; its pins
and views are otherwise the derivative's.

Double-rate derivative
----------------------

``swe_radon_x2`` is the base revision (line sum truncated, status bit 31 reads
0) with half the base's processing time, laid out in the 5,640 x 1,410 um slot
of the SoC with the two-dimensional shear-wave map. Its neighbours are those of
the base: the displacement estimator on the south long edge and the fabric on
the north. It reads sixteen ``sky130_sram_1kbyte_1rw1r_32x256_8`` through 32
lanes, so a line sum leaves the tree every cycle, and the processing of a full
region takes 8,227 cycles against the base's 16,419. Loading is not shortened,
so in sustained use a region comes every 10,275 cycles against the base's
18,467, 1.80 times the base's region rate. Its clock, ports, modes, constraints
and port budgets are the base's at 83.3 MHz. Its die is 5,639.60 x 1,408.96 um
(7,945,971 um2, 1.29 times release 1.0's), with the macros in two rows of eight,
all R90, banks 0 to 7 in the south row and 8 to 15 in the north row.

The derivative's pins are its own, placed from its data flow. The stream
inputs, ``clk``, ``rst_n``, ``scan_en`` and ``test_mode`` sit on the south edge
over the central channel, between x = 2,768 and 2,906 um. The result stream sits
on the north edge over the same channel, between x = 2,778 and 2,946 um. Each scan
chain starts on the south edge and ends on the north edge over its own chain.
Every signal pin is on met2. Its abstract is held to its own pin table:

.. include:: integration_pins_x2.rst

The supply pins, which are also the feed points of its static drop analysis,
are the ends of 35 met5 straps per rail on each short edge (140 in all). Each
edge has eight ring straps over the macros' supply bars, 1.8 um apart in pairs
at y = 139.74 and 143.14 um, 611.66 and 615.06 um, 810.22 and 813.62 um, and
1,282.14 and 1,285.54 um. The top's wires to those eight pins must be no wider
than the pins (1.6 um).

Sign-off has not measured the derivative's supply current or static drop. It
takes both from the activity of the locked testbench's workload run, and that
testbench holds the base's rate, so on the derivative the run fails and the
power and IR checks end in error (the figures at the end of these notes list
them as missing). Our own estimate runs the derivative's rate testbench on the
final netlist (``make x2-power-estimate``, run ``x2-p1``): 208.0 mW at tt, of
it 147.7 mW in the sixteen SRAMs at their Liberty power and 6 mW each, and a
drop of 0.776% on VPWR and 0.759% on VGND with only the 140 feed points. At
1.8 V that is about 116 mA in each rail, 58 mA through each short edge. The
figures are an estimate, not sign-off's.

``clk`` enters at x = 2,897.77 um on the south edge. A buffered trunk runs
along the south strip with nine taps 24 um below the south row, and a spine
climbs the central channel to a second trunk with nine taps 24 um below the
north row. The taps are balanced after routing on the extracted slow corner, as
in the compact derivative, and each of the 32 macro clock pins has its own copy
of the leaf buffer of that port's capture flops. Its insertion and spread are
given under Clocking.

The derivative carries 116 clusters of spare cells, with the compact
derivative's cell set and tie cell: 72 along its three strips, 24 in the bank
channels, 12 in its two central channels and 8 in the end regions (1,856 spares
and 116 tie cells). Its eight scan chains hold 1,339 or 1,340 registers each.

Hand-off views
--------------

Each revision's views are built from its own routed design into a folder of
their own, under the same file names, so that one revision or grade can
replace another at the top. ``make handoff`` builds the nine one after the
other and then checks their SDCs against sign-off. The targets
never start the layout again, and a view is written again only when the content
of its inputs has changed.

===================== ======================== ===================== ===================== ======================
Revision              Target                   Routed design         Made by               Views
===================== ======================== ===================== ===================== ======================
``swe_radon``         ``make handoff-base``    ``build/pnr``         ``make finish gds``   ``build/handoff/base``
``swe_radon-eco1``    ``make handoff-eco1``    ``build/eco1/pnr``    ``make eco1-layout``, ``build/handoff/eco1``
                                                                     ``make eco1-reports``
``swe_radon-eco2``    ``make handoff-eco2``    ``build/eco2/pnr``    ``make eco2-layout``, ``build/handoff/eco2``
                                                                     ``make eco2-reports``
``swe_radon_100``     ``make handoff-100``     ``build/pnr_100``     ``make finish gds``   ``build/handoff/``
                                                                     ``GRADE=100``         ``swe_radon_100``
``swe_radon_compact`` ``make handoff-compact`` ``build/pnr_compact`` ``make finish gds``   ``build/handoff/``
                                                                     ``GRADE=compact``     ``swe_radon_compact``
``swe_radon_lp``      ``make handoff-lp``      ``build/pnr_lp``      ``make finish gds``   ``build/handoff/``
                                                                     ``GRADE=lp``          ``swe_radon_lp``
``swe_radon_x2``      ``make handoff-x2``      ``build/pnr_x2``      ``make finish gds``   ``build/handoff/``
                                                                     ``GRADE=x2``          ``swe_radon_x2``
===================== ======================== ===================== ===================== ======================

The metal-only revisions ``swe_radon_compact-eco1`` and ``-eco2`` have ``make
handoff-compact-eco1`` and ``make handoff-compact-eco2``, from
``build/compact-ecoN/pnr`` (made by ``make compact-ecoN-layout
compact-ecoN-reports``, eco2 after eco1) into
``build/handoff/swe_radon_compact-ecoN``.

``make handoff-views PNR_DIR=... HANDOFF_DIR=...`` builds the views of any
routed design. The views take the parasitics of the configuration's sign-off
run (``build/signoff/<run>/parasitics``), so ``make signoff`` must have run
first. A target stops when a file of the routed design is missing, when its GDS
is older than its database, or when the sign-off run did not read this
layout's DEF, because they then belong to another layout.

Every folder holds the same files. ``<mode>`` is ``func`` or ``shift``, and
``<corner>`` is ``ss_100C_1v60``, ``tt_025C_1v80`` or ``ff_n40C_1v95``, which
are extracted with the maximum, nominal and minimum rules.

================================= ============================================ ==============================================
File                              Contents                                     Made from
================================= ============================================ ==============================================
``swe_radon.gds``                 The block's cell and the cells below it      The routed design's merged GDS
``swe_radon.lef``                 Abstract with pins, antenna figures and      The routed database
                                  obstructions
``swe_radon_<mode>_<corner>.lib`` Timing model of the mode                     The routed database, the corner's SPEF, the
                                                                               corner's cell Liberty, the SRAM's typical
                                                                               Liberty and the stand-alone SDC
``swe_radon.v``                   Routed netlist without supply ports, taps    The routed database
                                  or fill
``swe_radon_<corner>.spef``       Parasitics of the routed design              The sign-off run's extraction
``swe_radon_<mode>_<corner>.sdc`` Stand-alone constraints of the mode at the   The mode's SDC (``constraints/``, or the
                                  corner                                       revision's patched copy), the routed
                                                                               database and the corner's SPEF
================================= ============================================ ==============================================

The SRAM has only a typical Liberty view, which every corner uses with a 10%
derate on the SRAM's own delays. Every figure that rests on it is an estimate,
among them the slack of the SRAM paths inside the block, the power, the IR drop
and the supply current below. No path from an input port or to an output port
passes through an SRAM (we checked this with ``sta`` on the base's routed
netlist), so the arcs of the timing models do not rest on it.

Each timing model is written in a session with only its own corner loaded,
because with several corners loaded the fast view takes on the slow corner's
clock-to-output, which can hide hold misses at the top. The models are written
from the stand-alone SDC without ``set_driving_cell``, so that the driver of
``clk`` is not counted into every arc and the top's own drivers apply. Their
arcs count from the ``clk`` pin and include the block's clock tree, and
``clk`` carries ``min_clock_tree_path`` and ``max_clock_tree_path`` arcs for
the top's tree builder.

We write a model of the shift mode as well, since the top times scan shift as a
mode of its own and expects a model of the block for it. The two models differ
at ``rst_n``. With ``test_mode`` at 1 the synchronizer is bypassed, so ``rst_n``
reaches every register's reset directly and must be released up to 4.65 ns ahead
of the clock edge at ``clk`` (base, ss_100C_1v60), where the functional model
holds only the synchronizer's own setup. Neither model has arcs on ``scan_en``
or ``test_mode``, because each mode holds them constant. A top that times the
change of ``scan_en`` between shift and capture does so from the netlist and
SPEF.

The project's mode SDCs set the port delays against the clock arrival at the
block's registers through a helper of the sign-off machine, so they cannot be
loaded elsewhere. The hand-off SDCs stand alone instead, one per mode and
corner. Each port delay is written as a number, the mode's budget plus the
block's clock arrival at that corner, added for an input and taken off for an
output. The arrival is that of the register nearest the mean arrival, late for
``-max`` and early for ``-min``, as sign-off times it. Every file sets
propagated clocks, because the delays count from the arrival through the routed
tree, and its header names the layout, corner, commit and generator. Read in
``sta`` with only the hand-off netlist, the corner's Liberty and the hand-off
SPEF, every port group's worst setup and hold slack agrees with the sign-off
run within 3 ps (``make check-handoff-sdc``, run by ``make handoff``).

``make handoff-views`` ends with ``flow/handoff_check.py`` on the revision's
folder. It fails unless every view is there and not empty, every port of the
netlist is a pin of the abstract with the same direction, the abstract gives
exactly the pin table below, every pin shape of the abstract lies on drawn
metal in the GDS, every model has every port and a clock pin, the shift models
time every scan input and output, each mode's fast model has a smaller
clock-to-output than its slow model at every output, and no SDC sources a file,
defines a procedure or refers to a reference register.

Pins
----

The table is written by ``make handoff-pins`` from the base's abstract, and the
hand-off check compares every revision's abstract with it. Positions are the
centres of the pin shapes in um from the die's south-west corner, along x on
the north and south edges and along y on the east and west edges.

.. include:: integration_pins.rst

Every signal pin is on met2 at a long edge. ``clk`` and the displacement stream
stand near the middle of the south edge and the result stream near the middle
of the north edge, while the ends of the scan chains are spread along both. The
supply pins are the ends of the met5 straps at the short edges.

Keep-outs
---------

* The abstract obstructs every layer from nwell to met5 over the whole outline,
  so the top routes nothing across the block. The block routes signals on met1
  to met4, and its met5 straps run the full width of the die.
* The top reaches the signal pins on met2 from outside the north and south
  edges.
* The top's met5 meets each supply pin at the east or west edge. The band
  straps of the two rails alternate at a 20 um pitch with 12 um between them,
  but the ring straps at y = 283.22 and 286.62 um and at y = 958.46 and
  961.86 um are only 1.8 um apart. The top's wires to those four pins must be
  no wider than the pins (1.6 um), which keeps met5's minimum spacing between
  them.
* Rows shorter than 14 um beside the block get no tap cells, so the top leaves
  either no row or one of at least 14 um between its cells and the block.

Clocking
--------

``clk`` is the only clock. Its period is 12.0 ns (83.3 MHz) or 10.0 ns
(100 MHz) in functional mode, by grade, and 40.0 ns (25 MHz) in scan shift in
both, with 0.36 ns of setup and 0.05 ns of hold uncertainty and a 5% derate on
cells and nets.

The insertion delay from ``clk`` to the block's registers was measured on the
base's routed design by ``make check-clock-tree`` ("Clock tree at each corner",
``runs/clock-skew-and-leaves.rst``), with a ``sky130_fd_sc_hd__buf_4`` driving ``clk`` as
the SDC assumes. Times are late rising arrivals in ns, and the spread is the
latest flop's arrival less the earliest's.

============== ===== ============= =========== ====== ===============
Corner         Mean  Earliest flop Latest flop Spread SRAM clock pins
============== ===== ============= =========== ====== ===============
ss_100C_1v60   3.681 3.479         3.805       0.326  3.508 to 3.749
tt_025C_1v80   2.006 1.903         2.076       0.173  1.917 to 2.037
ff_n40C_1v95   1.313 1.233         1.361       0.128  1.253 to 1.332
============== ===== ============= =========== ====== ===============

The 100 MHz grade's tree is balanced again after routing, on the extracted
slow corner (``runs/grade-100.rst``). Its spread is 0.258, 0.191 and 0.140 ns
at ss, tt and ff, with a mean insertion of 3.550 ns at ss. The compact
derivative's tree is balanced the same way (``runs/clock-skew-and-leaves_compact.rst``):
its spread is 0.289, 0.167 and 0.128 ns, with a mean insertion of 3.558, 1.944
and 1.275 ns at ss, tt and ff. The double-rate derivative's two trunks are
balanced the same way (``runs/clock-skew-and-leaves_x2.rst``): its spread is
0.284, 0.196 and 0.146 ns, with a mean insertion of 3.806, 2.107 and 1.397 ns.
Every layout holds the spread to 3% of its period.

The port budgets count from the mean arrival at the registers as sign-off takes
it, midway between early and late, which is listed as the clock insertion of
each revision at the end of these notes. The layout changes add no clock buffer
and hang any new register on an existing leaf.

Port timing
-----------

The table gives the time outside the block, as the SDC's input and output
delays, counted from the mean clock arrival at the block's registers. The rest
of the period, less the uncertainty, is the block's.

========================================= === ============== ============== ===============
Ports                                     Dir 83.3 MHz,      100 MHz,       Shift,
                                              max / min      max / min      max / min
========================================= === ============== ============== ===============
``in_valid``, ``in_last``, ``in_data``    in  4.8 / 0.2 ns   4.0 / 0.2 ns   grade's
                                                                            functional
``in_ready``                              out 4.8 / 0.0 ns   4.0 / 0.0 ns   grade's
                                                                            functional
``out_valid``, ``out_last``, ``out_data`` out 6.0 / 0.0 ns   5.0 / 0.0 ns   grade's
                                                                            functional
``out_ready``                             in  6.0 / 0.2 ns   5.0 / 0.2 ns   grade's
                                                                            functional
``scan_in``                               in  6.0 / 0.2 ns,  5.0 / 0.2 ns,  20.0 / 0.2 ns
                                              idle           idle
``scan_out``                              out 6.0 / 0.0 ns,  5.0 / 0.0 ns,  20.0 / 0.0 ns
                                              idle           idle
``scan_en``                               in  held at 0      held at 0      held at 1
``test_mode``                             in  held at 0      held at 0      held at 1
``rst_n``                                 in  asynchronous   asynchronous   asynchronous
========================================= === ============== ============== ===============

* The compact and the double-rate derivatives have the 83.3 MHz budgets.
* Every input is taken as driven by a ``sky130_fd_sc_hd__buf_4`` and every
  output as loaded by 10 fF.
* The stream ports keep their functional budgets while the chains shift, and
  the idle scan ports keep half the functional period outside the block.
* ``rst_n`` has no budget. Its delay inside the block is bounded to one
  functional period (12.0 or 10.0 ns),
  into the synchronizer in functional mode and to every register's reset in
  shift mode, and it has no hold check.

Reset
-----

``rst_n`` is active low and asynchronous to ``clk``. What it clears is given in
the interface specification (section "Reset"). For the top:

* A two-stage synchronizer takes ``rst_n`` for assertion and release, so
  ``in_ready``, ``out_valid`` and ``out_last`` change only just after a rising
  edge of ``clk``.
* ``rst_n`` must stay low for at least 4 cycles of ``clk``, with the clock
  running.
* The internal reset asserts on the second rising edge after ``rst_n`` falls,
  or on the third if it falls within the synchronizer's setup window, and it
  releases the same way. ``in_ready`` rises on the edge after the internal
  reset releases (the third rising edge after ``rst_n`` rises, or the fourth if
  ``rst_n`` rises within the setup window), so the first beat can be
  transferred on the next edge.
* A reset during an incoming packet leaves the displacement estimator
  mid-packet, and the block parses the rest of that packet as new packets.
  Every 32-bit word is a legal payload beat, so sample data can form a good
  start-time range or slope table, which the block then takes. The source must
  therefore be reset with the block, or restart at a packet boundary, as the
  fabric's receiver must.
* A reset during a result ends the packet without ``out_last``. The fabric's
  receiver must be reset together with the block.
* With ``test_mode`` at 1 the synchronizer is bypassed and ``rst_n`` acts
  directly. It must be held high while the chains shift, and a reset must
  follow a scan session before functional use.

Test
----

Eight scan chains run from ``scan_in[i]`` on the south edge to ``scan_out[i]``
on the north edge, with 938 or 939 registers each in the base and 1,339 or
1,340 in the double-rate derivative. Shift with
``scan_en`` and ``test_mode`` at 1, at up to 25 MHz. The clock gates pass the
clock while ``scan_en`` is 1. Both pins must be held at 0 in functional use.
Each layout writes its chain listing (``scan_chains.txt``) beside its routed
design.

Supply
------

The block has one supply pair, ``VPWR`` and ``VGND`` at 1.8 V, and the SRAMs'
``vccd1`` and ``vssd1`` are on the same nets. The SoC reaches the block only at
the ends of its met5 straps on the east and west edges, which are the supply
pins of the abstract, 30 for each rail on each edge.

At 1.8 V the base's power behind the IR drop (listed at the end of these
notes) is 68.1 mA in each rail. The currents below are from the static drop
analysis of the fifth sign-off run (``runs/signoff-5.rst``), on the same
layout and at the same 122.6 mW as the clean run of all three revisions. The SRAMs draw 47.3 mA of it (85.2 mW), their Liberty power plus 6 mW
each for full read rate. The run's static drop analysis, fed at the 60 strap
ends of each rail, draws about 34 mA through each edge and at most 1.9 mA
through a single strap end.
The top's connection must therefore carry 34 mA per rail at each edge. A
1.6 um pin on met5 carries 16 mA at the limit of 10.17 mA/um (average, 90 C)
in the kit's technology LEF, so no strap end comes near it. These currents are
estimates, because the SRAM power is.

The static drop limit of 3% (54 mV) per rail was met by the block alone, with
ideal supplies at the strap ends. The drops of the SoC's grid and of the block
add, so the SoC's grid may drop to the strap ends only what the chip's budget
leaves after the block's own drop, which is listed for each revision below.

Figures of each revision and grade
--------------------------------------

.. The generated file's own title is skipped, so that its text falls under this
   section.

.. include:: ../runs/figures.rst
   :start-line: 2
