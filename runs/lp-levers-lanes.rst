Lane operand isolation outside the record
=========================================

Each lane takes the capture register's word, forms the difference of the
sample and its successor, and registers ``base_sample``, ``base_difference``
and ``base_fraction``. The next edge registers the seven-term sum in ``value``.
The lane already zeroes ``base_sample`` and ``base_difference`` when its line
point lies outside the record (``capture_in_range`` low), so the adder tree
receives zero from it. We asked whether holding the operands outside the record
(operand isolation, without new clock gates) would save power in the
low-power revision, and by how much.

The answer is no. Outside the record the capture register and the subtractor
already stand still, and the remaining toggles are the steps to zero at the
record's edges. None of the forms below saves more than 0.05 mW, which is within
the uncertainty of the estimate, and the cheapest form adds 0.06 mW.

Runs
----

Run ``levers-lanes`` is the workload run of the low-power revision (RTL of
commit bae3a16) with a monitor bound into every lane. The monitor counts toggles
of the lane's registers and nets and also those of the isolated forms, which it
computes from the same values. The parser then reads the sign-off data of
``lp-b1``, splits the lanes' power by stage and scales it by the toggle
ratios::

  export PDK_ROOT=/opt/pdk FLOW_HOME=/opt/orfs/flow
  make -f Makefile -f scripts/lane_activity.mk lane-activity \
    BUILD=/var/cache/swe_radon/b2-build THREADS=4 \
    LANE_ACTIVITY_SIGNOFF=/var/cache/swe_radon/lp-b1-build/signoff/full_lp

The bench ended with BENCH PASS (two full-range regions, ``process_cycles``
16,419 each). Every toggle is charged to the line point that the new value
belongs to. The first five edges of every lane (80 in all) have an unknown
``capture_in_range`` and are not counted.

The sign-off run of ``lp-b1`` plays the same workload at gate level. Its toggle
counts on ``word``, ``base_sample``, ``base_difference``, ``base_fraction`` and
``value`` agree with the RTL counts to four digits, which gives a run length of
0.4482 ms (37,340 cycles). The parser fails when any of them differs by more
than 1%.

Toggles
-------

Totals over the 16 lanes:

==================== ========== ========== ===========
Signal               In record  Outside    Outside %
==================== ========== ========== ===========
Lane edges           452,862    72,210     13.8
``word`` bits        7,110,810  0          0
``difference`` bits  3,883,926  0          0
``base_sample``      3,560,393  313,840    8.1
``base_difference``  3,829,261  317,741    7.7
``base_fraction``    447,348    68,800     13.3
Partial products     12,422,753 862,629    6.5
``value``            4,475,025  384,978    7.9
Fraction pipeline    1,334,888  213,556    12.1
==================== ========== ========== ===========

By lane (bank.port):

===== ========= ========= ========= ============= ============= ==========
Lane  Edges in  Edges out ``word``  ``base_frac`` ``base_diff`` ``value``
                          in        out           out           out
===== ========= ========= ========= ============= ============= ==========
0.0   30,475    2,342     480,555   2,202         20,423        18,686
0.1   28,151    4,666     444,573   3,394         21,573        19,887
1.0   30,261    2,556     477,093   2,516         19,945        25,191
1.1   27,863    4,954     444,924   4,538         18,830        26,455
2.0   29,953    2,864     460,642   2,756         18,762        24,622
2.1   27,551    5,266     429,447   5,048         19,376        24,115
3.0   29,661    3,156     462,883   2,950         19,536        27,395
3.1   27,269    5,548     430,801   5,952         20,492        23,951
4.0   29,355    3,462     464,614   3,318         18,703        24,387
4.1   26,961    5,856     423,043   5,614         20,109        23,891
5.0   29,057    3,760     458,111   4,020         20,689        24,294
5.1   26,665    6,152     409,244   5,754         20,147        25,415
6.0   28,755    4,062     456,642   3,900         18,615        26,150
6.1   26,363    6,454     412,212   6,212         21,075        22,916
7.0   28,457    4,360     447,013   3,986         19,666        21,827
7.1   26,065    6,752     409,013   6,640         19,800        25,796
===== ========= ========= ========= ============= ============= ==========

``word`` and ``difference`` never change outside the record in any lane. The
sequencer selects a port only for a line point inside the record, and the
macro's output holds its last read while the port is deselected, so the capture
register reloads the same word. The toggles of ``base_sample``,
``base_difference`` and ``value`` outside the record are the steps to zero on
the first edge after the line leaves the record.

Power by stage
--------------

The lanes' logic was split by the registers that each cell reaches first in
``lp-b1``'s final netlist. The register power was split into a clock part and a
data part by a fit over the design's 6,925 ``sdfxtp_1`` registers (1.989e-14 J
per clock transition, 2.470e-14 J per Q transition, rms error 0.009 uW against
a mean of 1.327 uW). Figures are at the typical corner with the sign-off run's
gate-level activity, in mW:

============================= ====== ======= ====== ========
Stage                         Cells  Clock   Data   Logic
============================= ====== ======= ====== ========
Capture registers (``word``)  512    1.495   0.851  0.484
Fraction pipeline             336    0.980   0.175  0.021
Subtractor                    1,044                 0.687
Shared by both base operands  203                   0.259
``base_sample`` gates         244                   0.109
``base_sample`` registers     256    0.746   0.388
``base_difference`` registers 272    0.793   0.628
``base_fraction`` registers   96     0.289   0.159
Partial products and adder    5,157                 2.484
``value`` registers           352    1.025   0.521
============================= ====== ======= ====== ========

The select pins of the partial products take 0.048 mW of the adder's 2.484 mW,
by the share of their input toggles. Without the capture registers the stages
add up to 9.27 mW against the 9.46 mW of the lanes unit. The rest is logic that
also reaches registers outside its own lane, which this split leaves out. Two thirds of the lanes'
register power is clock-pin charge, which operand isolation does not touch.

Estimate
--------

Each stage's dynamic power was scaled by the ratio of its toggles in the
isolated form to its toggles as built. Added gates are charged at the median
energy per output toggle of the netlist's ``and2_0`` cells (1.885e-14 J). An
enable register is charged at the fitted extra clock and Q cost of the
``sedfxtp_1`` over the ``sdfxtp_1``.

=================================== ======== ======= ======= ===================================
Form                                Operands Added   Net     Cells added
                                    mW       mW      mW
=================================== ======== ======= ======= ===================================
Mask ``word`` before the subtractor +0.047   +0.325  +0.371  512 AND2
Zero ``base_fraction``              +0.031   +0.025  +0.055  96 AND2
Hold ``base_fraction`` (mux)        -0.042   +0.022  -0.020  96 MUX2
Hold ``base_fraction`` (enable)     -0.042   +0.155  +0.113  96 ``sdfxtp`` become ``sedfxtp``
Hold base operands, zero ``value``  -0.198   +0.251  +0.053  352 AND2, 528 AND2 become MUX2,
                                                             16 registers
=================================== ======== ======= ======= ===================================

* Masking ``word`` adds toggles. The masked word steps to zero when the line
  leaves the record and back when it enters, where the capture register today
  keeps its value. The
  subtractor's toggles grow from 3,883,926 to 4,147,002.
* Zeroing ``base_fraction`` also adds toggles (516,148 to 592,244), for the same
  reason.
* Holding ``base_fraction`` outside the record removes 20% of its toggles
  (412,536 left). The partial products do not change, because
  ``base_difference`` is already zero there. With a mux in front of the
  register the net is -0.02 mW, and an enable register costs more in clock
  charge than it saves.
* Holding ``base_sample`` and ``base_difference`` instead of zeroing them removes
  the steps to zero (7.3% of their toggles, 5.0% of the partial-product toggles,
  8.5% of the adder's sum toggles). ``value`` must then be zeroed outside the
  record by a new flag register, and those 22 gates a lane cost about as much
  as the hold saves. The net is +0.05 mW with the adder scaled by its partial
  products and -0.03 mW with it scaled by its sum.
* Holding ``word`` by a load enable on the capture register saves nothing,
  since ``word`` already stands still outside the record.

We put the uncertainty of each net figure at about 0.05 mW. The energy of a
MUX2 was taken equal to that of an AND2 (the netlist holds one ``mux2_1``), the
buffers for the mask and enable nets (up to 38 loads a lane) were not
charged, and the adder's power was assumed to follow its operand toggles. The
best combination (both holds by mux) lands between -0.05 and +0.03 mW, which
cannot be told from zero and is far below the 0.37 mW that ``lp-b1`` lacks of
the power target. ``lp-b2``, which held the operands by clock gates, saw the
lanes fall by 0.02 mW, which agrees.

Registers that would depend on their power-up value
---------------------------------------------------

* A held ``base_fraction`` keeps its power-up value until the first line point
  inside the record loads it. It reaches ``value`` only through partial
  products of ``base_difference``, which is zero until then, so it is not seen
  at the output. The first edge that uses it is also the first that loads it.
* Held ``base_sample`` and ``base_difference`` keep their power-up values until
  the first line point inside the record. Unlike ``lp-b2``, the output cannot
  see them, because the new flag (``capture_in_range`` one edge later) zeroes
  ``value`` outside the record. The flag carries no reset, like the rest of the
  in-range pipeline, and is loaded on every lane edge, so it is valid from the
  fourth lane edge after ``in_range`` is valid. That is one edge later than
  ``capture_in_range`` zeroes the operands today. The first lane edges from
  random start values would have to be simulated before the form is taken.
* Masking ``word`` and zeroing ``base_fraction`` add no register.

The check was seen to fail on bad input: a monitor line with a misspelt field
(``unparsed monitor line``), a log without one lane's line (``lane (3, 1)
lacks a side``), a log without BENCH PASS, a simulator exit of 1, and the
sign-off data of ``lp-b2`` (``base_fraction toggles 516148 in the RTL run,
483777 in the sign-off run``, since ``lp-b2`` held its operands).

What was not checked
--------------------

* No isolated form was written in RTL, synthesized or laid out. The figures
  are scaled from ``lp-b1`` at the typical corner and are estimates.
* That ``word`` stands still outside the record rests on the SRAM model holding
  its output while the port is deselected. The macro's behaviour in silicon was
  not checked.
* The energies of MUX2 cells and of the buffers for the enable nets were not
  measured, and timing and area of the forms were not estimated.
* The first lane edges after reset were not simulated from random start values,
  and no four-state gate-level run checked a held ``base_fraction`` with an
  unknown value against a zero ``base_difference``.
