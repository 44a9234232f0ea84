Where the base's power goes
===========================

Run: release 1.3's sign-off of ``swe_radon`` (run ``signoff-16-base``, commit
66c7592), read by ``make power-breakdown`` (``scripts/power_breakdown.py``) from
that run's ``power/instances.tsv``, ``layout/final.v``, ``activity/activity.tcl``
and ``report.json``. The power is the sign-off's: tt_025C_1v80, functional mode,
the workload run's activity from reset to the end (448.2 us, 37,347 cycles), and
6.0 mW added for each SRAM.

The sign-off gives 122.59 mW, in these figures:

=============================== ========= ===================================
Figure                          mW        Read as
=============================== ========= ===================================
``power_mw``                    122.59    the total
``macro_power_mw``              85.16     37.16 from the SRAMs' Liberty and
                                          8 x 6.0 of estimate
``sequential_power_mw``         15.81     7,507 registers
``clock_power_mw``              10.91     944 clock buffers and 107 gates
``combinational_power_mw``      10.71     16,859 logic cells
``internal_power_mw``           58.73
``switching_power_mw``          15.72
``leakage_power_mw``            0.14
=============================== ========= ===================================

The SRAMs' Liberty charges 13.8 pJ on each edge of both clock pins whatever the
select, about 4.6 mW per macro, so 85.2 mW of the total cannot move while the
SRAM clocks run free, and the 6.0 mW estimate is fixed at full read rate. The
standard cells draw 37.43 mW. A revision at 110.0 mW must take 12.6 mW, or 34%,
out of them.

By unit
-------

A register belongs to the unit that its name gives. A logic cell belongs to
the unit of the registers or macro pins that its output reaches first, so the
buffers of a long bus count with the registers at its end. The clock network is
every buffer and gate between ``clk`` and a register clock pin.

======================= ======= ========= ========= =========
Unit                    Cells   Registers Logic     Total
                                mW        mW        mW
======================= ======= ========= ========= =========
Clock network           1,051   --        10.91     10.91
Lanes (16)              8,958   5.71      3.77      9.47
Adder tree              2,184   2.02      2.67      4.69
Bank pin registers      2,102   1.77      1.53      3.30
Read capture            798     2.33      0.49      2.82
Slope broadcast         1,473   1.58      0.57      2.15
SRAM pin buffers        560     --        1.29      1.29
Ingress                 584     1.03      0.17      1.19
Running maximum         437     0.57      0.12      0.68
Peak search             1,681   0.42      0.01      0.43
Lane tags, sequencer    139     0.26      0.02      0.28
Egress                  754     0.10      0.00      0.10
Slope table             2,455   0.02      0.07      0.09
Profile                 2,043   0.00      0.03      0.03
======================= ======= ========= ========= =========

The read data buses are the read capture rows (the registers at the macro and
the buffers from ``dout`` to them); their onward wires to the lanes count with
the lanes. The address fan-out is the slope broadcast (the centre stage and the
nine channel copies) with the bank pin registers and the ``buf_12`` beside each
SRAM address pin.

By cell kind, the scan flops draw 13.60 mW (6,985 ``sdfxtp``), the enable flops
1.59 mW (369 ``sedfxtp``), ``buf`` 6.59 mW (2,046, of which 618 ``buf_16`` are
clock leaves), ``clkbuf`` 6.31 mW (761), ``inv`` 3.23 mW (2,620, mostly repeaters
that the repair put on the adder tree's and the lanes' long wires), and full
adders 1.69 mW (1,685).

Clock gates
-----------

Of the 7,507 registers, 6,069 sit behind one of the 107 gates. A gate's open
share is the toggle rate of its output over that of ``clk``:

=============================== ===== ========= ============================
Gate                            Count Registers Open
=============================== ===== ========= ============================
Lane channels (``g_channel``)   9     2,209     87.9% each
Slope table rows                31    992       0.0027% (once per region)
Active slope table              1     1,024     0.0027%
Profile entries                 64    1,792     0.0054% (twice per run)
Result packet data              1     32        0.37%
Result registers                1     20        0.0054%
=============================== ===== ========= ============================

The lane channels are open for the 16,419 processing cycles of each of the two
regions, and closed while samples load. The tables and the profile are already
still. The 1,438 registers on the free clock draw 5.4 mW.

Registers that reload their value
---------------------------------

A register clocked on more than 90% of the cycles whose output changes on fewer
than 5% of them mostly loads the value it holds:

=================== ============= ================ ==========================
Unit                Free-running  Of these,        Clock-only power
                    registers     reloading        (mW)
=================== ============= ================ ==========================
Slope broadcast     395           283              0.95
Bank pin registers  456           272              0.92
Ingress             252           216              0.89
Running maximum     126           101              0.42
Peak search         104           104              0.42
Lane tags           39            27               0.10
Egress              25            25               0.10
Sequencer, tree     41            28               0.10
=================== ============= ================ ==========================

The 1,056 reloading registers draw 3.5 to 4.2 uW each, 3.9 mW in all, almost all
of it in the clock pin. They are:

* the write data and mask of every bank (288), loaded on every edge but used only
  in a write cycle, which is 5.5% of the run,
* the slope of the centre stage and its nine channel copies (160), which change
  once per speed, every 256 cycles,
* the ingress beat and pair registers (207), idle while a region is processed,
* the peak search (104), busy for about 12 cycles per region,
* the running maximum's copy, argmax and counters, which change once per speed,
  and its held sum and maximum, which load on every second edge.

The lanes hold 271 more registers whose value rarely changes (upper bits and
range flags), on the channel clocks.

What this does not show
-----------------------

The breakdown is of one run at tt with one workload. Cell-by-cell power is the
sign-off's, and only the assignment to units is this script's. A logic cell
whose cone reaches several units goes to the one it reaches most.

The script stops when a line of the table, the netlist or the activity file
cannot be read, and when the table plus the SRAM estimates differs from the run's
``power_mw``. Both stops were seen, on a table with a broken last line and with
5.0 mW given per SRAM.
