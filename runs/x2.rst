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
* The sign-off's design check fails on ``flow/grade_x2.tcl``, which the
  derivative's layout settings add. ``make ci-x2`` runs ``lock`` and ``bench``
  for that reason.
