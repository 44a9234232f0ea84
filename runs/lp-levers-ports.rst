SRAM port levers of the low-power revision
==========================================

In the low-power revision each of the 16 macro clock pins has a gate. The gate
passes an edge when the port is selected on it, on the second idle edge after a
burst (the closing edge, which samples the deselect) and during reset. The
Liberty of the macro charges 13.8084 pJ on each clock-pin transition, which is
2.3014 mW per pin at every edge of 83.33 MHz. We looked at three further
levers at the macro ports and priced each with the sign-off data of the kept
layout ``lp-b1`` (typical corner, gate-level workload activity).

Run ``levers-sram-ports`` took the working tree (RTL as in commit 345ccdf of
``lp-b1``)::

  export PDK_ROOT=/opt/pdk FLOW_HOME=/opt/orfs/flow
  make sram-levers BUILD=/var/cache/swe_radon/b1-build THREADS=4 \
    SRAM_LEVERS_SIGNOFF=/var/cache/swe_radon/lp-b1-build/signoff/full_lp

The target repeats the workload run of ``make sram-activity`` (``+test=workload
+period_ns=12``, ``SWE_LOW_POWER``, BENCH PASS) with ``+sram_trace=trace.txt``.
The activity monitor then writes one line per edge from time 0 with the
selects, the gate enables and the address, data and mask pin registers of every
bank. ``scripts/sram_levers.py`` reads the trace, ``layout/final.v``,
``power/instances.tsv`` and ``activity/activity.tcl`` of the sign-off run and
prints the tables below (``sram_levers.txt`` in the run folder). The run took
about 12 s. ``make sram-activity`` gives the same table as before the monitor
was extended (its TSV is byte-identical to a run of the committed monitor).

The trace holds 37,348 edges, which is the length of the sign-off run with its
8 reset edges. The script replays the gate rule on the traced selects and fails
if it differs from the traced enable on any edge. It agreed on every edge, and
the gated edges per pin (bank 0 port 0 33,503 down to bank 7 port 1 26,155)
equal those of ``held-check-lp-workload``.

Closing edges
-------------

The closing edges take 10,230 of the 597,568 pin edges, that is 0.630 mW. Of
these 32 are the first two edges at time 0, where the enable is still unknown
and the held-value check counts the edge as clocked. The rest are listed below
by the phase of the edge (other is wait, output and idle). The six reset edges
are those on which the reset opens the gate with the port deselected.

======== ========= ================== ======================= =======================================
Bank     Port      Gated edges        Bursts, ingress /       Closing edges, ingress /
                                      processing / other      processing / other / reset
======== ========= ================== ======================= =======================================
0        0         33,503             1,024 / 2,342 / 0       1,022 / 2 / 5 / 6
1        0         33,367             1,024 / 2,396 / 0       1,022 / 80 / 5 / 6
2        0         33,095             1,022 / 2,396 / 2       1,022 / 116 / 5 / 6
3        0         32,815             1,022 / 2,384 / 2       1,022 / 128 / 5 / 6
4        0         32,509             1,022 / 2,390 / 2       1,020 / 128 / 7 / 6
5        0         32,211             1,022 / 2,392 / 2       1,020 / 128 / 7 / 6
6        0         31,909             1,022 / 2,390 / 2       1,020 / 128 / 7 / 6
7        0         31,611             1,022 / 2,392 / 2       1,020 / 128 / 7 / 6
0 to 7   1         28,241 to 26,155   0 / 2,384 to 2,402 / 0  0 / 128 / 3 / 6
======== ========= ================== ======================= =======================================

Gap lengths in edges (runs of idle edges, by the phase of their first edge).
No gap of four edges occurred.

=========== ==== ================ ============== ========= ======== ========== ========== =====
Phase       Port 1                2              3         5 to 8   9 to 32    33 to 128  >128
=========== ==== ================ ============== ========= ======== ========== ========== =====
Ingress     0    0                1,012 or 1,014 8         0        0          0          0
Processing  0    2,256 to 2,340   0              0 to 76   0 to 76  1 to 110   0 or 1     1
Processing  1    2,256 to 2,274   0              0         0 to 12  54 to 112  2 to 72    2
=========== ==== ================ ============== ========= ======== ========== ========== =====

The per-port histograms are in ``sram_levers.txt``. Outside ingress and
processing port 1 has a single gap (from reset to the first region), and port 0
has three to five gaps around reset and the packets.

The closing edges come from two places:

* Ingress. Port 0 writes each sample twice, so every bank sees a burst of two
  writes and then a gap of exactly two edges. Each gap ends on its closing
  edge, the edge before the next pair, so 3 of every 4 ingress edges are
  clocked. That is 1,020 to 1,022 closing edges per port 0 pin, 8,168 in all
  (0.503 mW). The 8 gaps of three edges per pin follow the single write of
  t = 0 in each word and region.
* Processing. Within one speed, a lane first reads on every edge, then on every
  other edge once one of its two positions of the line has left the record,
  and then not at all until the next speed starts. The gaps of one edge cost
  nothing, because the next edge is selected. The final gap of each speed
  costs one closing edge, which gives 128 per pin (64 speeds, two regions) on
  port 1 and on port 0 of banks 3 to 7. Port 0 of bank 0 has only two long
  gaps in processing, so it has 2.

The reads follow the lines in time order within a speed, and each pin already
has exactly one long gap per speed. No order inside a speed can merge them
further. If every pin had one gap per region, 1,830 edges (0.113 mW) would go,
which is the upper bound of this lever. Sweeping the start time downwards on
every other speed would join the end gap of one speed with the start of the
next and save about half of that (0.056 mW). We did not build or simulate it.
Note that the running maximum keeps the start time of the first maximum it
meets (strict compare), so a reversed sweep changes the reported start time on
ties, and the reference model would have to follow.

One write per sample
--------------------

In this scheme the ingress keeps the previous sample of each bank and word
index (``beat_index[3:2]``). When sample t arrives (t = 1 to 127), word t - 1
is written whole as {sample t, sample t - 1} in the slot of the present first
write. At t = 127 word 127 is written as {0, sample 127} in the slot of the
present second write, and nothing is written at t = 0. The script derives this
write sequence from the traced writes (mask 0011 carries sample t, 1111 the
sample 127 and 1100 the high half of word t - 1). It then replays both write
orders into a model of each macro and compares every read of the run. All
452,078 reads returned the same word. The last write of a region is 8 to 11
edges before the first read of that region, the same slots as today. The
ingress also holds ``in_ready`` low from the last displacement beat until
``region_done``, so no write of a new region can overtake the reads of the
last one.

Each port 0 pin then takes one write and one closing edge per 4 ingress edges,
against two writes and a closing edge today. The closing edges stay.

==== ====== ===== ====== ====== ===== ======= ======= ====== ======
Bank Writes New   Gated  New    Saved din0    New     wmask0 New
==== ====== ===== ====== ====== ===== ======= ======= ====== ======
0    2,040  1,024 33,503 32,479 1,024 16,152  16,091  8,092  0
1    2,040  1,024 33,367 32,343 1,024 16,336  16,291  8,092  0
7    2,040  1,024 31,611 30,587 1,024 16,134  16,063  8,092  0
all  16,320 8,192               8,192 129,196 128,554 64,736 0
==== ====== ===== ====== ====== ===== ======= ======= ====== ======

Banks 2 to 6 give the same 1,024 saved edges. The simulated toggles of ``din0``
and ``wmask0`` (129,196 and 64,736) agree with the sign-off activity (129,303
and 64,752). ``web0`` and ``csb0`` lose 16 toggles per bank.

========================================================= ============
Item                                                      mW
========================================================= ============
8,192 clock-pin edges of port 0 (2.3014 mW x 8,192 /      +0.505
37,348)
``wmask0`` held at 1111 (265.6 fJ a toggle on the net,    +0.042
24.7 fJ in the register) and ``din0`` (31.5 fJ)
Write registers (36 flops per bank) loaded 8,128 times    +0.026
less, at 19.85 fJ a clock transition
512 previous-sample flops loaded every 16th ingress       -0.011 to
edge, as the pair data flops (190.2 nW at every 4th        -0.024
edge) or the staged slope table (20.6 nW)
16 gates for them, as the pair gates (2.575 uW each)      -0.041
Net                                                       +0.51
========================================================= ============

We put the uncertainty at 0.45 to 0.53 mW. The sample multiplexers of the write
data (16 bits from four words in each bank) were not priced. Their inputs
change at most on every fourth ingress edge, so we expect well under 0.01 mW.
The cells added to the clock leaves and the routing of 512 flops in the
ingress were not priced either.

Address pins held on idle edges
-------------------------------

``address0`` and ``address1`` load on every edge. We counted the bit toggles of
each register and assigned each toggle to the select that the new value meets
at the macro. We then counted what would remain if the register loaded only
when that select is asserted and held its value otherwise.

==== ==== ======= ======= ======== ======= =======
Bank Port Toggles To idle To sel.  Held    Removed
==== ==== ======= ======= ======== ======= =======
0    0    157,352 17,392  139,960  130,977 26,375
0    1    145,876 21,490  124,386  115,826 30,050
3    0    154,054 18,200  135,854  127,217 26,837
3    1    146,776 25,558  121,218  112,888 33,888
7    0    154,461 23,034  131,427  122,649 31,812
7    1    146,068 30,612  115,456  107,209 38,859
==== ==== ======= ======= ======== ======= =======

The other banks lie between these. In all 497,648 toggles go. That is more
than the toggles to idle edges, because a held register also skips the way
back to the next access.

The energy per toggle of each bit was taken from ``lp-b1`` as the switching
power of the register plus the internal and switching power of every buffer
between the register and the macro pin (26 to 33 cells per port, mostly
``sram_pin*`` buffers), divided by the toggle density of the register output.
It is 135 to 383 fJ per bit, 226 to 302 fJ averaged over a port. A fit of the
internal power of all 6,925 ``sdfxtp_1`` flops against their clock and output
densities gives 19.85 fJ per clock transition and 24.7 fJ per output toggle.
The simulated toggle rates equal the sign-off densities on port 1 and on bank
0 port 0. On port 0 of banks 1 to 7 the simulation gives 1.8% fewer toggles
(6.3e6/s). We did not trace this difference.

================================================== ==========
Item                                               mW
================================================== ==========
Address nets, 497,648 toggles                      +0.295
Register output internal power                     +0.027
Hold by enable flops (``sedfxtp_1`` in place of    -0.203 to
``sdfxtp_1``, 144 bits, 28.4 against 20.0 fJ a     -0.223
clock transition in ``lp-b1``)
Net with enable flops                              +0.10 to
                                                   +0.12
Hold by one gate per port in place of the enable   +0.103
flops, clock pins of 144 flops on idle edges
16 gates at the mean internal power of the macro   -0.060
gates (``sdlclkp_1``)
Net with one gate per port                         +0.36
================================================== ==========

The enable flop pays its multiplexer on every edge and takes about two thirds
of the saving. The design has a single ``mux2_1``, so a separate multiplexer
was not priced from ``lp-b1``. Its inputs would still see every address change,
so we expect it to cost no less than the enable flop. A gate per port, like the
write gate of ``data0`` and ``mask0``, also stops the flops' own clock on idle
edges and is the better form.

``csb`` toggles only at the ends of bursts, so none of them can go. ``web0``
toggles 2,048 times per bank, and only 4 would remain if it were held on idle
edges, because it stays low through the ingress gaps. At 44.8 fJ a toggle that
is 0.002 mW, which is not worth a change.

Summary
-------

=============================== =========== ==========================================
Lever                           Estimate mW How derived
=============================== =========== ==========================================
Closing edges, cost today       0.630       10,230 edges, gate rule replayed on the
                                            trace
Closing edges in processing     0.056 to    one gap per speed today, alternating
gathered                        0.113       sweep or one gap per region
One write per sample            0.51        8,192 port 0 edges, ``wmask0`` and write
                                (0.45 to    registers, less 512 flops and 16 gates
                                0.53)
Held address, gate per port     0.36        497,648 toggles at 135 to 383 fJ, idle
                                            flop clocks, less 16 gates
Held address, enable flops      0.10 to     as above, less 144 ``sedfxtp_1``
                                0.12
Held ``web0``                   0.002       16,352 toggles at 44.8 fJ
=============================== =========== ==========================================

The single write and the gated address registers add up to about 0.87 mW
against the 0.37 mW by which ``lp-b1`` misses its goal. These are estimates.
They rest on the macro's typical-only Liberty and on ``lp-b1``'s typical-corner
power of comparable cells.

Fault runs
----------

Run ``levers-sram-ports-faults`` gave one FAIL line for each bad input:

=============================================== ==============================================================
Bad input                                       FAIL line
=============================================== ==============================================================
``SRAM_LEVERS_SIGNOFF`` not set                 SRAM_LEVERS_SIGNOFF names no sign-off run folder
a folder without the sign-off files             missing .../levers-faults/activity/activity.tcl
trace line cut to 60 characters                 unparsed trace line 20001: 20000 ingress 1 1 0f ...
port 0 enables cleared on one edge              bank 0 port 0: gate rule differs from the traced enable on 1
                                                edges, first 20000
one bit of a written sample flipped             bank 0: word 5 reads ff660005 under one write a sample,
                                                ff670005 now, on edge 2116
trace file missing                              no trace .../levers-faults/nothing.txt
=============================================== ==============================================================

Not checked
-----------

* Neither scheme was written in RTL, laid out or signed off. Their timing (the
  enable of a gate per address register, the write data multiplexers), hold
  into the macro pins and the clock tree with 16 or 32 more gates were not
  looked at.
* The trace and every count come from one RTL workload run. The gate-level
  densities of ``lp-b1`` stand in for a netlist run. The 1.8% fewer address
  toggles of port 0 in banks 1 to 7 were not traced.
* The energy per toggle assumes that the power of the cone scales with the
  toggles of the register output alone. Buffers shared with the scan chain
  were counted whole.
* The macro's Liberty charges only the clock pins. Whatever the held addresses
  save inside the macro is not in these figures.
* The alternating sweep was reasoned from the gap positions and not simulated.
* The two schemes were priced apart. Together they would interact a little,
  because fewer writes also change the toggles of ``address0``.
