Double-rate derivative
======================

Records of the runs that decided the derivative ``swe_radon_x2``, in order.
The plan's section "Double-rate derivative" gives the design that they test.

x2-0: sizing by unit
--------------------

Run: ``make unit-cells LANES=8`` and ``LANES=16`` at commit 0c13aee, on the
base RTL, the synthesis script's settings with every unit kept apart.

================== ========== ======== ========= ===========
Unit               Instances  8 lanes  16 lanes  Area at 16
                   at 16                          lanes, um2
================== ========== ======== ========= ===========
``swe_lane``       16         3,957    8,042     81,447
``swe_bank``       8          808      1,074     20,242
``swe_addr_gen``   1          2,092    2,950     28,230
``swe_line_sum``   1          1,074    1,865     18,249
``swe_run_max``    1          3,702    3,676     52,394
``swe_ingress``    1          2,705    2,711     50,273
``swe_peak``       1          693      697       6,765
``swe_egress``     1          242      243       2,634
Clock gates, reset 11         96       93        564
synchronizer, top
Total                         15,369   21,351    260,798
================== ========== ======== ========= ===========

A lane costs about 503 cells and 5,090 um2, a bank with both ports reading 134
cells (its pin and capture registers), and an address stage 107 cells. At 8
lanes the banks read on port 1 only. Scaled to 32 lanes, 16 banks, 18 channels
and eight write pairs, the derivative comes to about 34,800 cells and
407,400 um2 in synthesis, and about 41,400 placed cells and 0.52 mm2 with the
base's growth from synthesis to placement. The plan's outline and starting
utilization (about 46.6%) follow from these figures; the derivative's first
synthesis checks them.

x2-v1: function at the derivative's rate
----------------------------------------

Run: ``make model-test``, ``make x2-bench``, ``make x2-mutants`` and
``make x2-equiv-mutant`` at commit 3369b68, with four jobs.

The locked bench cannot pass on the derivative. It expects ``in_ready`` low
for ``2 x 64 N`` edges after the last beat, ``process_cycles`` of
``128 N + 35`` (or ``+ 24``) and at most 16,640, where the interface
specification gives the derivative ``64 N + 35`` and 8,448. All 12 runs stop on
those two errors (``signoff run --only bench``, 0 of 12), and ``make ci-x2``
holds them to exactly that: every run must fail, and on nothing else. The
function is checked by the rate copy of the bench, which changes only the three
rate figures, and by the derivative's own cases in ``tests/cases/x2``, written
by the 32-lane model.

=================== ====================================== ===========================
Run                 Derivative                             Result
=================== ====================================== ===========================
``workload``        ``process_cycles`` 8,227 (bound 8,448) pass
Other base runs     10 of 11                               ``reset_out`` fails
``reset_out_x2``    resets 0, 250, 516 and 536 edges after pass, ``process_cycles`` 547
                    the last beat, then a region
``rate_x2``         ``t = 126, 127`` at speed 0, one start pass, 152, 99 and 163
                    time, random slopes
=================== ====================================== ===========================

reset_out
~~~~~~~~~

``reset_out`` stops on ``result 3 beat 1: got 00000028 last 0, expected
0000000a last 0``. Its generator places the third processing reset
``2 x 64 x 8 + 24 = 1,048`` edges after the last beat, which lands in peak
search at the base's rate (``128 x 8 + 35 = 1,059``). The derivative sends
that region's result at ``64 x 8 + 35 = 547`` edges, as the specification
requires, so the reset comes after a result that the case expects to be lost.
The bench compares it (best speed 40, ``0x28``) with the next expected result
(best speed 10), and stops before the reset. The generator's own check says
the same when the case is run through the 32-lane model: ``reset_out: reset
after the end of processing``. The run is a fault of the case's timing, not of
the design, and stays a listed miss (``signoff/pending``, key
``x2-bench/test=reset_out``). ``make x2-bench`` passes only while that run
stops on exactly that first error.

``reset_out_x2`` covers the intent at one line a cycle: resets in the start
delay (0), during line issue (250), while the last lines are in the pipeline
(``64 x 8 + 4``) and in peak search (``64 x 8 + 24``), each followed by the
next packet held valid through the release, and a clean region after them.
Lines of one speed back to back, the change of speed with
``time_first = time_last`` (``edges`` and ``rate_x2``) and the first-speed
reads of ``t = 126`` and ``127`` of positions 24 to 31 just after the last
write (``review`` and ``rate_x2``) already run at the derivative's rate.

Mutants
~~~~~~~

Each mutant is one substitution in a copy of the RTL, run on ``workload``,
``rate_x2``, ``reset_out_x2`` and ``edges`` of the rate bench after those runs
pass on the RTL itself. 10 of 10 were killed, in 126 s at four jobs:

==================== ==================== ======================================================
Mutant               File                 Change
==================== ==================== ======================================================
``gather-position``  ``swe_addr_gen.sv``  port 1 serves ``bank + 8`` in place of ``bank + 16``
``gather-word``      ``swe_addr_gen.sv``  port ``q`` reads word ``1 - q``
``north-banks``      ``swe_line_sum.sv``  north tree reads banks 7 to 14 (``FIRST_BANK``)
``north-carry``      ``swe_radon.sv``     north root's ``carry_in`` tied to 0
``south-fraction``   ``swe_line_sum.sv``  lowest bit of the south fraction dropped
``held-sign``        ``swe_run_max.sv``   north half-line zero-extended into the loop
``held-south``       ``swe_run_max.sv``   loop takes the south half twice
``pair-select``      ``swe_ingress.sv``   pair load decoded from two index bits
``pair-word``        ``swe_ingress.sv``   pair word from beat index bit 2
``pair-count``       ``swe_ingress.sv``   ``PAIR_BITS`` of four pairs
==================== ==================== ======================================================

``south-fraction`` is the weakest: only ``workload`` and ``edges`` kill it,
each by one LSB in a profile entry. Three probes were run once with
``X2_MUTANTS`` and survived, and the target failed (exit 2) as it must:

* a no-op (a space added to the word assignment), the bad input of the target;
* ``CHANNEL`` of a lane without ``ROW`` (``swe_addr_gen.sv``), and
* ``FIRST_CHANNEL = ROW * ROW_BANKS`` (``swe_line_sum.sv``).

The last two are not in the list, because no test can kill them. Every
channel's broadcast hop is a copy of the same centre registers with the same
reset, and every channel's clock gate has the same enable, so a lane that reads
another channel's copy, or a tree register clocked by another channel's gate,
shows nothing at the ports. They matter to the layout alone, where each lane
must read the copy in its own channel.

Equivalence on a mutant
~~~~~~~~~~~~~~~~~~~~~~~

``make x2-equiv-mutant`` proves the synthesized netlist
(``build/synth_x2/swe_radon.v``) against the RTL with ``gather-word``, with the
base's equivalence rules. It exits 0: the proof fails (exit 1) with a decided
difference at the address pin ``g_bank[0].u_bank.u_macro.addr0[7]``, whatever
the power-up state. The proof of the same netlist against the RTL itself
passes (``make equiv GRADE=x2``). The target fails when the proof passes (the
no-op, exit 0 of the proof) or ends undecided (``north-carry``, exit 2).
The tree and loop mutants ``north-carry``, ``south-fraction`` and
``held-sign`` all end undecided (exit 2): each reference holds ten registers
that no name pairs with the netlist's, and the checker found no trace to the
difference. ``gather-word`` has the same unpaired registers, but its
difference reaches a macro pin, and a trace was found. The closing lines of the three runs are kept with the
tools' log excerpts (``tools/logs``). The layout's netlist is proved with
``X2_EQUIV_NETLIST=build/pnr_x2/final.v`` once it exists.

Not run or not met
~~~~~~~~~~~~~~~~~~

* Coverage and the sign-off's own mutant check stop on the locked bench, so
  the derivative has no line or branch figure and no mutant figure for its
  unchanged units (``signoff/pending``).
* Gate simulation was not run, since the derivative has no layout netlist yet.
* The sign-off's design check failed on the missing ``flow/grade_x2.tcl``
  until the derivative's layout settings landed; ``make ci-x2`` now runs
  ``lock``, ``design`` and ``bench``.

x2-1: first layout
------------------

Run: ``make floorplan place cts groute route finish GRADE=x2 THREADS=8`` at
commit 265f59a, on the netlist of commit 0bfb526 (34,771 cells, 10,600
registers), with ``make track-budget``, ``make congestion`` on the placed and
the globally routed database, ``make picture`` and ``make check-clock-tree``.

Placement. The two rows stand at die y 137.51 and 807.99 um, and the
floorplan check passes (0 failed). Utilization starts at 46.68% (cells
527,998 um2, taps 76,557 um2, macros 3,051,401 um2 over 7,832,152 um2), against
the plan's estimate of 46.6% and the check's 45 +- 2%, so 0.32 points are left.
Placement has 41,880 cells against the estimate of 41,400, eight chains of
1,339 and 1,340 flops and 116 spare clusters. The only failing endpoints are
scan enables, which repair mends::

  g_bank[8].u_bank.read1_data[31]$_DFF_P_/SCE (sky130_fd_sc_hd__sdfxtp_1)   11.06   11.37   -0.31 (VIOLATED)
  worst slack max -0.313
  tns max -0.625

Global route of the placement ends with no overflow after three extra
iterations (116 edges over after the second). The router's tightest gcell is
(4374.6, 607.2) to (4402.2, 634.8) at 101%, the north-west corner of bank 6,
where port 1's address pins wrap the corner and its data pins face channel 5-6.

Congestion table, routed share of the free track length from the global route
of the placement (``make congestion GRADE=x2``), selected regions:

========================== ====== ====== ====== ======
Region                     met1   met2   met3   met4
========================== ====== ====== ====== ======
Block                      9.6    10.3   8.0    4.7
Busiest bank channel (6-7) 8.7    24.6   6.8    12.4
Central channel 3-4        13.8   22.0   7.4    9.9
Central channel 11-12      15.3   22.6   7.0    9.1
Busiest mouth (south of    9.3    24.8   5.8    16.1
channel 10-11)
South strip                7.5    1.5    7.1    0.5
Central strip              19.1   7.3    18.6   2.8
North strip                5.7    3.1    3.5    0.8
========================== ====== ====== ====== ======

The hottest 27.6 um tile is (4112.4, 800.4) to (4140.0, 828.0) at the south-east
corner of bank 13, with met1 at 85% and met3 at 74% of their free length. The
placement picture and the wire-density map agree with the table:

* Bank 13's corner holds the north row's port 0 pin registers, held under the
  macro's south-east half, where the south address pins meet the east data
  pins. It stays under 100%, as the same corner does in the compact derivative.
* The central strip over the central channel is the densest area of the
  picture. Both rows' roots, the running maximum and its profile spread from
  the two central channels into it (36,900 um2 of cells in that column of the
  strip), and the tree hops of both rows run along it. Its met3 averages 19%.
* The channels carry their lanes at 17,000 to 28,000 um2 each, about a quarter
  of the open area, as planned, and no mouth exceeds 25% on any layer.

Track budget at this placement (``make track-budget GRADE=x2``), nets that
pass each column in one strip alone, and those whose pins leave the choice
(either), against the met3 tracks past the halos:

============== ===== ======= ===== ====== ======================
Column         South Central North Either Share of central met3
============== ===== ======= ===== ====== ======================
bank 0/8       10    34      11    68     13%
bank 1/9       30    116     9     43     44%
bank 2/10      28    142     11    75     54%
bank 3/11      29    170     16    60     65%
bank 4/12      27    131     15    38     50%
bank 5/13      41    172     12    59     66%
bank 6/14      23    119     14    25     45%
bank 7/15      33    72      14    62     27%
met3 tracks    181   262     157
============== ===== ======= ===== ====== ======================

The central strip carries 170 nets past bank 3, against the plan's 172, and
172 past bank 5, both under the 70% at which the plan moves a bus. The south
and north strips carry 29 and 16 nets past bank 3, far fewer than the plan's
104 and 60, since the broadcast copies and write pairs reach their channels
from the mouths with pins in more than one strip and count as either. The
channel mouths carry 233 to 338 nets over both mouths of a row's channel
(24% of their met2 and met4 tracks at most) and 465 to 539 over the central
channels' (14%), against the plan's 20% and 380 nets.

Clock tree. The 18 taps' sinks were 3 and 4 at the west end of each row:
spare flops alone, because the gate of the west-end lane stands at the centre
of its registers, which lie on both sides of bank 0, and so joins channel 0-1's
tap. Those two taps had no tree and arrived first::

  clock: 18 taps, sinks 3 117 181 126 315 128 118 181 66 4 120 165 143 437 127 118 150 67
  clock: round 0, tap arrivals 1.551 3.116 ... 2.013 ... 3.911 2.575 ns
  clock: round 15, tap arrivals 3.938 3.891 ...

The tap balance ran all 16 of its rounds and left 15 ``clkbuf_2`` in a chain in
front of the west tap of the south row, which reached its aim only in the last
round. The north row's central tap, with the larger tree and behind the spine,
ended 0.37 ns after the south row's (3.805 against 3.430 ns at round 0).

Routing and results. Global routing after repair ends with no overflow, and its
tightest gcell is (2732.4, 1338.6) at 99%, under the ``out_*`` pins in the
north strip, where the result registers and port buffers crowd a 113 um strip.
Detailed routing ends with no violation, no antenna and no wiring fault, in
3,076,207 um of wire. The routed clock balance added 54 buffers.

x2-2: spare flops of the end regions on the next tap
----------------------------------------------------

Diagnosis: a tap whose only sinks are a few spare flops has no tree, so it ends
up to 2.4 ns before the others, and the tap balance spends a chain of buffers
on flops that clock nothing until a late change takes one. The chain also ran
the balance to its round limit, where a tap can be left behind silently.

Fix (commit d9daf62): a tap with fewer sinks than ``tap_min_sinks`` hands them
to the next tap toward the middle of its row. The derivative sets 8, and the
other layouts keep 1, which is the earlier rule that a tap without sinks goes;
the base and the compact derivative rebuild byte for byte (``f09e0a25``,
``83f07f70``). The run restarted at the clock tree; floorplan and placement DEF
kept their sums (``6339e9fe``, ``a86dd923``).

======================================= ============ ============
Figure                                  x2-1         x2-2
======================================= ============ ============
Taps, tap balance rounds                18, 16       16, 13
Tap balance buffers                     about 97     82
Branch and routed balance buffers       18 + 54      105 + 127
Flop skew at ss / tt / ff, ns           0.314 /      0.273 /
                                        0.212 /      0.182 /
                                        0.149        0.127
Mean insertion at ss, ns                3.992        4.114
Setup WNS after repair / routed, ns     1.142 /      1.154 /
                                        0.933        1.101
Hold WNS routed, ns                     0.078        0.052
Tree root / running maximum at 9.0 ns   1.43 / 1.73  1.69 / 1.52
Global route overflow                   0            0
Routing violations, antennas            0, 0         0, 0
Cells and cell area after fill          43,899,      43,969,
                                        563,821 um2  564,314 um2
======================================= ============ ============

The routed figures above are the flow's own, on its extraction with the kit's
rules. On x2-2 we also ran ``signoff run signoff/swe_radon_x2.toml --only
slack,electrical,clocks`` (3 min 48 s at 8 threads), which extracts afresh and
times both modes at every corner. All three checks pass:

========================================= ================ ================
Figure                                    Limit            x2-2
========================================= ================ ================
Setup slack (func, ss)                    >= 0             +1.128 ns
Hold slack (func and shift, ff)           >= 0             +0.052 ns
Flop skew                                 0.36 ns          0.260 ns
Port register skew                                         0.127 ns
Clock slew at tt                          150 ps           145.6 ps
Mean insertion at ss                                       3.918 ns
========================================= ================ ================

The clock slew leaves only 4.4 ps. Its worst pin,
``u_line_sum.g_channel[2].g_sum.pair_sum[2]$_DFF_P_/CLK``, hangs on a leaf of
channel 2's gate that has two sinks and 771 um of wire, which the flow's own
leaf check reads at 123 ps. The SRAM address and mask pins read up to 0.07 ns
at ss against the flow's 0.05 ns, as in the compact derivative, and sign-off
holds them to the design-wide limit, which passes. Not run on either layout:
the GDS, DRC, LVS, antennas and static IR drop at sign-off, equivalence of the
layout netlist, and the rest of the sign-off run.

x2-3: sink clusters within 180 um
---------------------------------

Diagnosis: the worst clock pin at sign-off on x2-2 is a leaf of two sinks,
bits 1 and 2 of channel 2's pair sum, which the placer put on either side of
bank 2 (x 1478 and 1998 um). The tree builder clustered them, and its
``buf_16`` stands in the south strip under the bank, so the leaf runs 698 um
round the macro::

  clknet_leaf_0__01108_  buf_16  g_channel\[2\].g_gate.u_gate.u_cell  2  698  128.5  145.8

Fix (commit 95410ce): sink clusters of at most 36 registers within 180 um, the
bound that the low-power revision uses for the same limit, so that no cluster
spans a macro. The run restarted at the clock tree; floorplan and placement
kept their sums.

======================================= ============ ============
Figure                                  x2-2         x2-3
======================================= ============ ============
Leaves, worst leaf wire                 974, 698 um  1,083, 405 um
Tap balance rounds and buffers          13, 82       11, 55
Branch and routed balance buffers       105 + 127    40 + 138
Setup WNS after repair, ns              1.154        0.605
Sign-off: setup (func, ss), ns          +1.128       +0.588
Sign-off: hold (ff), ns                 +0.052       +0.045
Sign-off: flop skew, ns                 0.260        0.270
Sign-off: port register skew, ns        0.127        0.112
Sign-off: clock slew at tt, ps          145.6        132.2
Sign-off: mean insertion at ss, ns      3.918        3.625
Tree root / running maximum at 9.0 ns   1.69 / 1.52  1.11 / 2.07
Cells and cell area after fill          43,969,      43,760,
                                        564,314 um2  562,344 um2
Routed wire                             3,079,374 um 3,105,423 um
======================================= ============ ============

The clock slew now keeps 17.8 ps instead of 4.4 ps, but setup slack fell by
0.54 ns. The worst setup endpoints are the scan enables of the channel gates,
whose clock pins now end about 2.3 ns before the registers' mean, and an
address path from ``u_addr_gen.hop_slope[13]`` to bank 12's select (+0.588 ns
in the flow), through a chain of ``fa_1`` carries. We keep the bound, because
the slew margin was the thinner of the two, and list the lost setup slack as
open. Routing again ends with no violation and no global-route overflow, and
``signoff run --only slack,electrical,clocks`` passes (45, 19 and 10 items).

x2-p1: power and IR estimate
----------------------------

This is our own estimate, standing in for sign-off's power and IR checks, which
cannot run on the derivative. Both take their activity from the locked
testbench's workload run, and that run stops on the base's rate
(``swe_radon_x2:bench``), so sign-off gives no figure. The figures below are not
sign-off's, and both items stay open in ``signoff/pending``. They rest on the
SRAM's typical-only Liberty view and on the 6.0 mW per SRAM at full read rate,
so they are estimates in any case.

Run: ``make x2-power-estimate THREADS=3`` at commit a897abe, on the layout of
x2-3 (DEF 937c38bc). It takes about four minutes, most of them reading the dump.

* The rate testbench's run ``+test=workload`` at 12.0 ns on the final netlist
  (``build/pnr_x2/final.v``), with the kit's functional cell models and the
  1 KB macro's model, as the scan and four-state checks run a netlist. The
  simulator writes a value change dump of the whole run, from reset to the last
  result (251.6 us, about 20,964 cycles, 2.5 GB). The testbench passes, with
  ``FIGURE process_cycles 8227``.
* The router's timer reads the routed database, the tt_025C_1v80 Liberty, the
  macro's typical view, the typical SPEF and the functional SDC, then the dump
  (``read_vcd``, scope ``swe_radon_x2_tb/dut``). The dump gives the activity of
  all 159,848 pins, none left unannotated, and ``report_power`` gives the power.
* Each of the 16 macros gets 6.0 mW on top of its Liberty power, in the total
  and as its instance power in the grid analysis (``set_pdnsim_inst_power``).
* ``analyze_power_grid`` solves VPWR at 1.8 V and VGND, each fed only at its 70
  feed points of ``build/pnr_x2/power_sources.toml`` (both ends of every met5
  strap, 1.6 um square), with the layer resistances of the routed database.

The target fails when either rail drops more than 3% of 1.8 V, when the
testbench does not pass, on any missing figure (activity, a power group, a
macro, an IR report or a voltage file), when the grid analysis took a power
other than the estimate's, and on a crash or a non-zero exit.

============================== ============ ====================================
Figure                         Estimate     Note
============================== ============ ====================================
Total power                    208.04 mW    plan: about 225 mW
Macros                         147.66 mW    51.66 Liberty + 16 x 6.0 estimate
Clock network                  20.65 mW
Other                          39.73 mW     registers 26.31, logic 13.42
Leakage (in the above)         0.15 mW
Energy a region                20.54 uJ     208.04 mW x 8,227 x 12.0 ns
Static drop, VPWR              13.97 mV     0.776% of 1.8 V, limit 3%
Static drop, VGND              13.67 mV     0.759% of 1.8 V, limit 3%
============================== ============ ====================================

The worst drop sits at the macros' supply pins in the middle columns, about
half-way between the feed points at the two ends: VPWR at bank 12 (north row,
3,318.0 um, 1,047.9 um) and VGND at bank 4 (south row, 3,318.0 um, 377.4 um).
Banks 3, 4, 11 and 12 are all within 0.3 mV of the worst. The worst standard
cell drops 9.89 mV on VPWR (``rebuffer2260`` in the central strip) and 9.83 mV
on VGND (``clock_trunk_1_east_buffer``).

Bad inputs
~~~~~~~~~~

==================================== ========== ========== ========= =========
Input                                Total      VPWR       VGND      Result
==================================== ========== ========== ========= =========
As laid out                          208.04 mW  0.776%     0.759%    pass
West feed points only (35 a net)     208.04 mW  2.232%     2.195%    pass
60 mW a macro in place of 6.0        1072.04 mW 4.470%     4.383%    fail
==================================== ========== ========== ========= =========

The two bad inputs are ``make x2-power-estimate X2_POWER_SIDES=west`` and
``X2_POWER_MACRO_MW=60``, each in its own folder. With only the west ends fed, the drop grows 2.9 times and the worst point moves
to the east end (bank 15 for VPWR, 5,200.3 um), but it stays within 3%, so that
input does not show the check failing. With 60 mW a macro the target stops::

  FAIL  x2-power-estimate: VPWR drops 80.45 mV, 4.470% of 1.8 V, over 3.0%; VGND drops 78.90 mV, 4.383% of 1.8 V, over 3.0%
  make: *** [checks/x2.mk:88: x2-power-estimate] Error 1

The verdict step also stopped, as it must, on a copy of the log without the
VGND report, on one without the Sequential row and on a non-zero exit of the
timer session.

Not covered:

* The power is the average over the whole run, the loading of both regions
  included. The lane channels are gated while samples load, so the power while
  a region is processed is higher than this average. The energy a region above
  is that average over the 8,227 processing cycles, and the processing window
  alone was not measured.
* Glitches are not counted, because the netlist runs with zero delay.
* Current density is not judged. The drop is static only.
* The 6.0 mW per SRAM is the specification's assumption, not a measured figure.
