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
