SRAM port activity of the low-power revision
============================================

Each of the eight macros has two ports, port 0 (``csb0``, ``web0``, read and
write) and port 1 (``csb1``, read only), and the macro samples each select on
the rising edge of its clock. The Liberty of the macro charges both clock pins
on every edge whatever the select, so a clock pin that toggled only on the edges
when its port is selected would save the clock-pin charge of every idle edge. We
counted those edges on the workload run of the low-power revision, split by
phase of the region.

Run ``sram-activity-lp`` took the RTL of commit cfabdb1, exported with
``git archive cfabdb1 rtl`` into ``rtl-cfabdb1/`` of the build folder, with the
monitor, parser and make include of this record added::

  make -f Makefile -f scripts/sram_activity.mk sram-activity \
    BUILD=/var/cache/swe_radon/sram-activity THREADS=4 \
    RTL_FILES="<rtl-cfabdb1/rtl/swe_pkg.sv, then the other rtl-cfabdb1/rtl/*.sv>" \
    SRAM_ACTIVITY_REFERENCE=/var/cache/swe_radon/rel-build/signoff/full_lp/activity/activity.tcl

The reference is the activity file of ``signoff-17-lp`` in the release 1.4
build. The target runs the locked testbench with ``+test=workload
+period_ns=12`` on the RTL built with ``SWE_LOW_POWER``, in the simulator, with
``scripts/sram_activity_monitor.sv`` bound into ``swe_radon``. The run took
about 1 s, so the simulator served and Verilator was not needed. The bench
ended with BENCH PASS (two full-range regions, ``process_cycles`` 16,419 for
each). ``scripts/sram_activity.py`` then checked the counts and wrote
``sram_activity.tsv`` (bank, port, phase, edges, active edges, fraction,
writes, reads, toggles). Given a reference file, it also fails when a port's
overall fraction differs from the reference by more than 0.005. An earlier run
on the working tree gave the same counts.

Phases
------

The monitor counts every rising edge from the release of ``rst_n`` to the end of
the run. It classifies each edge by the values from before the edge, which are
the ones the macro samples:

* processing: ``region_pending`` is high and the region has had its first read
  at the macro, one edge after ``hop_valid`` of the sequencer is first high. It
  lasts to the edge of ``region_done``, so the pipeline drain and the peak search
  count here.
* wait: ``region_pending`` is high before that first read.
* ingress: the parser is in the payload of a displacement packet.
* output: ``out_valid`` is high and no phase above applies.
* idle: everything else (configuration packets, the gap before the first beat,
  and the bench's 300 idle cycles at the end).

============ ====== =========
Phase        Edges  Share
============ ====== =========
ingress      4,096  0.1097
wait         22     0.0006
processing   32,814 0.8788
output       69     0.0018
idle         339    0.0091
total        37,340
============ ====== =========

The wait is 11 edges per region. The sequencer starts on the 8th edge after the
last beat, and the centre stage, the broadcast hop and the pin register put the
first read at the macro on the 12th. The first result packet goes out while the
second region loads, so 67 of its 68 beats are counted as ingress. The second
packet and one beat of the first make up the 69 output edges.

Active fractions
----------------

Fraction of the edges of each phase on which the port is selected. No port is
selected on any output or idle edge. Port 0 writes exactly 2,040 times in every
bank (1,020 per region), 2,036 to 2,038 of them in the ingress and the rest in
the wait, while the write bus drains. Every other port 0 access is a read in
processing.

==== ==== ======= ====== ========== ======= ======== =======
Bank Port Ingress Wait   Processing Overall Sign-off Diff
==== ==== ======= ====== ========== ======= ======== =======
0    0    0.4976  0.0909 0.9272     0.8695  0.8693   +0.0002
0    1    0       0      0.8564     0.7526  0.7524   +0.0002
1    0    0.4976  0.0909 0.9207     0.8637  0.8636   +0.0002
1    1    0       0      0.8476     0.7449  0.7447   +0.0002
2    0    0.4971  0.1818 0.9113     0.8555  0.8553   +0.0002
2    1    0       0      0.8381     0.7365  0.7364   +0.0002
3    0    0.4971  0.1818 0.9024     0.8477  0.8475   +0.0002
3    1    0       0      0.8295     0.7290  0.7288   +0.0002
4    0    0.4971  0.1818 0.8931     0.8395  0.8393   +0.0002
4    1    0       0      0.8201     0.7207  0.7206   +0.0002
5    0    0.4971  0.1818 0.8840     0.8315  0.8313   +0.0002
5    1    0       0      0.8111     0.7128  0.7127   +0.0002
6    0    0.4971  0.1818 0.8748     0.8234  0.8232   +0.0002
6    1    0       0      0.8019     0.7047  0.7046   +0.0001
7    0    0.4971  0.1818 0.8657     0.8154  0.8153   +0.0002
7    1    0       0      0.7928     0.6967  0.6966   +0.0001
==== ==== ======= ====== ========== ======= ======== =======

Overall is the share of all 37,340 edges. The fraction falls from bank 0 to bank 7 and from port 0 to port 1, because a lane
reads only while its line lies inside the record, and the lanes of the higher
positions leave it first on the steep lines.

Comparison with sign-off
~~~~~~~~~~~~~~~~~~~~~~~~

The sign-off column is one minus the ``csb`` duty of each macro pin in the
gate-level workload run of layout ``lp-a5`` (release 1.4, run
``signoff-17-lp``, ``activity/activity.tcl``). Our fractions are higher by
0.0001 to 0.0002 on every port. We read the difference as the reset: the
sign-off duty is taken from time 0, and every select is high during the initial
reset. With its eight edges added as deselected, bank 0 port 0 gives
32,466 / 37,348 = 0.86928 against 0.86929. The toggle rates agree as well. Bank
0 gives 6,732 and 4,780 select changes over the run, which at 83.33 MHz are
1.5024e7/s and 1.0668e7/s, against 1.5021e7/s and 1.0666e7/s in the sign-off
file.

Clock-pin power
---------------

In ``signoff-17-lp`` every macro draws 4.6028 mW of internal power
(``power/instances.tsv``), all of it clock-pin charge. Its Liberty charges
13.8084 pJ on each rise and each fall of ``clk0`` and ``clk1``, which at
1.66665e8 transitions/s is 2.3014 mW per pin and 36.82 mW for the 16 pins.

If each clock pin toggled only on the edges with its port selected, the saving
of a port is 2.3014 mW times its idle share:

==== ==== ====== ====== ============
Bank Port Idle   Saving Buffer now
          share  mW     mW
==== ==== ====== ====== ============
0    0    0.1305 0.300  0.0126
0    1    0.2474 0.569  0.0092
1    0    0.1363 0.314  0.0088
1    1    0.2551 0.587  0.0059
2    0    0.1445 0.333  0.0124
2    1    0.2635 0.606  0.0058
3    0    0.1523 0.351  0.0086
3    1    0.2710 0.624  0.0159
4    0    0.1605 0.369  0.0128
4    1    0.2793 0.643  0.0059
5    0    0.1685 0.388  0.0126
5    1    0.2872 0.661  0.0091
6    0    0.1766 0.406  0.0080
6    1    0.2953 0.680  0.0059
7    0    0.1846 0.425  0.0087
7    1    0.3033 0.698  0.0091
==== ==== ====== ====== ============

The buffer is ``sram_clock_B_clkP_buffer``, which drives the pin today.

The gross saving is 7.95 mW (2.89 mW on port 0 and 5.07 mW on port 1). One
clock gate per pin in place of each ``sram_clock_*`` buffer removes the buffers'
0.151 mW and adds 16 gates:

=========================================================== ========
Estimate                                                    mW
=========================================================== ========
Gross, 16 clock pins on idle edges                          7.95
Net, gates at 0.0023 mW each (the idle ``sdlclkp_4`` gates) 8.07
Net, gates at 0.008 to 0.010 mW each (the channel gates,    7.94 to
open about 88% of the run)                                  7.98
=========================================================== ========

The last row is the better guess for a gate that passes the clock on 70 to 87%
of the edges and drives a macro pin. The gates cost about as much as the
buffers they replace, so the net saving stays within 0.12 mW of the gross.
Against the 117.79 mW of ``lp-a5`` this would give about 109.8 mW.

These are estimates. They rest on the typical-only Liberty of the macro, and
they leave the 6.0 mW per SRAM of the specification at full read rate as it
is.

Gated edges
-----------

The gates that were built open on the selected edges, on the second idle edge
after each burst and during reset. The assertion block of the held-value check
counts each port's gated edges, and its baseline run of ``+test=workload``
(``make held-check``, run ``held-check-lp-workload``) gave, over the whole run
from time 0 (37,348 edges with the reset):

==== ============ ============
Bank Port 0 edges Port 1 edges
==== ============ ============
0    33,503       28,241
1    33,367       27,953
2    33,095       27,641
3    32,815       27,359
4    32,509       27,051
5    32,211       26,755
6    31,909       26,453
7    31,611       26,155
==== ============ ============

The 16 ports take 478,628 of 597,568 edges, so 19.9% are idle, against 23.4%
with the selected edges alone. At 2.3014 mW per pin that is 7.33 mW of
clock-pin charge, 0.63 mW less than the 7.95 mW above. Port 0 takes 1,036 to
1,100 closing edges, almost all after the write pairs of the ingress, and port
1 only 139 to 160.

Fault runs
----------

We ran the target once for each bad input, each into a folder of its own. Every
run ended with make's exit 2 and one FAIL line:

=============================================== ==============================================================
Bad input                                       FAIL line
=============================================== ==============================================================
monitor copy that drops idle edges from         phase edges add up to 37001, not the total of 37340
its phase count
monitor copy with a syntax error                simulator exit 1: ...syntax.sv:114: error: syntax error: expected ;
monitor copy without its report                 no total line from the monitor
monitor copy that prints ``edges 4096``         unparsed monitor line: sram-activity bank=0 port=0 phase=ingress
                                                edges 4096 ...
``SIM`` set to a name that is not installed     no simulator no-such-simulator on PATH
``SRAM_MODEL`` set to a missing file            missing tb/no_such_model.sv
``SIM_TIMEOUT_S=0.3``                           the run timed out
``+test=nosuch``                                simulator exit 1: ERROR: cannot read tests/cases/nosuch.in.hex
=============================================== ==============================================================

Not checked
-----------

* One run only: the workload, on RTL. The monitor reads the pin registers in
  the RTL, and the gate-level duty of ``signoff-17-lp`` stands in for a
  netlist run.
* A log with exit status 0 but no BENCH PASS line was not produced. The parser
  fails it, but we did not see it do so.
* An ``RTL_FILES`` value that holds a newline breaks the recipe's shell. Make
  then exits 2, but without a FAIL line.
* The estimate rests on the Liberty alone. We built no gated macro clock, so its
  insertion delay, the port budgets at the macro pins, hold into the macro, the
  gate's enable timing and the gate duty under scan were not timed or simulated.
