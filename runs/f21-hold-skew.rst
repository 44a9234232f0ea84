F21: clock skew behind the derivative's worst hold paths
========================================================

Finding F21 asks why the three worst hold paths of the derivative
(``swe_radon_compact``) at ff are captured about 0.19 ns after launch, and
whether a clock-gate branch, a leaf buffer or placement causes it. We read
release 1.3's derivative layout (run signoff-16-compact) with sign-off's ff
extraction, and as a cross-check the same layout as the flow left it with the
flow's fast extraction. For comparison we read release 1.3's base layout (run
signoff-16-base) the same two ways. Each session loaded one corner (ff Liberty,
the SRAM's run-time view, ``constraints/swe_radon_func.sdc`` after the SPEF).
The derivative without spares could not be measured. The derivative snapshot
the release build holds is byte for byte the layout with spares, and release
1.2's layout (compact-6, +0.039 ns) is not in the release build.

Cause
-----

The launch and capture flops stand 10 um apart in the south strip below bank
3, but their clocks share only the clock pin and the west trunk buffer (0.300
ns, no derate). Right after that buffer the two paths go to different taps,
then through different clock gates, and the rest of the tree differs. The launch
goes through tap 3's three delay cells and two buffers to the row gate
``u_ingress.g_staged[26].u_gate.u_cell``, at x = 1,526 um, the centre of the
row's 32 flops, which span 1,224 to 1,898 um. Two buffers follow the gate. The
capture goes through tap 4 and one ``clkbuf_4`` to ``u_ingress.u_active_gate.u_cell``
at x = 2,022 um. That gate clocks all 1,024 active-table flops over 1,226 to
2,793 um, nearly the whole strip, so five levels follow it. One of them is the
routed balance buffer ``clock_routed_balance7430`` (``clkbuf_2``, 0.121 ns at
ff). The flow's routed clock balance put balance buffers in front of three of
the four quadrants of this gate's tree. These are the 0.24 ns steps it takes at ss.

The 0.193 ns between early launch (1.286 ns) and late capture (1.479 ns) falls
into three parts:

* 0.030 ns: derate on the shared 0.300 ns. Reconvergence credit gives it back.
* 0.108 ns: the ±5% derate on the two branches that are not shared, 1.054 and
  1.108 ns without derate.
* 0.055 ns: real skew, without derate. The active-table branch reaches its gate
  0.395 ns earlier than the staged row reaches its gate, after the gate cell
  itself. Below the gate it takes 0.449 ns longer (0.689 against 0.240 ns).

Leaf buffers and local wiring do not cause it. The two leaf stages differ by
0.018 ns. The leaf nets take 1 to 3 ps to the flops (189 and 237 um of wire).
No stage on either path has a wire delay above 0.035 ns.

The whole gap builds up above the leaves, across the gate branches. The slack
is low for two reasons. The branch split sits at level 1, so 2.16 ns of clock
path carries derate, and the active table's deep, balanced branch ends later
than the shallow branches of the staged rows.

On the base layout the same pair meets hold with +0.141 ns. There the whole of
``u_ingress`` lies in a block 470 um wide, and every staged-row gate and the
active gate hang on tap 4. The pair shares the path down to
``clkbuf_leaf_0_clock_tap_4``: 0.753 ns shared, 0.075 ns credit, 1.08 ns
derated, 0.054 ns of derate. The real skew there is -0.008 ns, with capture
earlier. Against the base, the derivative loses 0.063 ns to real skew and 0.054
ns to the derate on the longer unshared path. The data path (0.196 ns) and the
hold time are the same in both. At ss the same pair has 0.136 ns of real skew
on the derivative and -0.038 ns on the base.

Every staged row on the derivative is captured across taps. Rows 8 to 15 and
24 to 30 hang on tap 3, and rows 0 to 7 and 16 to 23 on tap 5. The worst hold
slack by row is +0.024 ns (row 26), then +0.036 (row 14) and +0.041 (row 24).
Of the 31 rows, 26 are below +0.100 ns, all at active-table endpoints.

Clock path stages
-----------------

Derivative, first path (into ``active_table[842]``), ff with sign-off's
extraction. Each stage gives its cell delay plus the wire to the next stage on
the path, in ns, without derate. The last column is the delay as the hold
check times it (launch early, capture late).

==================================== =============== ======== ====== ======= =========
Stage                                Cell            At (um)  No     Cumul.  Hold
                                                              derate         check
==================================== =============== ======== ====== ======= =========
*Launch: row_data[10]*
clk pin                              port            pin      0.059  0.059   0.057
clock_trunk_west_buffer (shared)     clkbuf_16       2078,120 0.274  0.333   0.260
clock_tap_3_delay3354/3362/3370      3 x clkbuf_2    1488,120 0.223  0.556   0.212
clock_tap_3_buffer                   clkbuf_16       1489,125 0.189  0.745   0.180
clkbuf_1_1__f_clock_tap_3            clkbuf_8        1568,57  0.137  0.883   0.131
clkbuf_leaf_2_clock_tap_3            clkbuf_16       1540,57  0.121  1.004   0.115
g_staged[26].u_gate.u_cell           sdlclkp_4       1526,95  0.110  1.113   0.104
clkbuf_0__00615_                     buf_16          1540,95  0.144  1.257   0.137
clkbuf_leaf_3__00615_ (leaf)         buf_16          1817,90  0.096  1.354   0.092
*Capture: active_table[842]*
clk pin                              port            pin      0.059  0.059   0.062
clock_trunk_west_buffer (shared)     clkbuf_16       2078,120 0.252  0.311   0.264
clock_tap_4_buffer                   clkbuf_16       2038,150 0.204  0.515   0.214
clkbuf_leaf_0_clock_tap_4            clkbuf_4        2030,63  0.108  0.624   0.114
u_active_gate.u_cell                 sdlclkp_4       2022,57  0.094  0.718   0.099
clkbuf_0__00588_ (337 um to next)    clkbuf_16       2013,60  0.201  0.919   0.212
clock_routed_balance7430             clkbuf_2        1692,71  0.121  1.041   0.128
clkbuf_2_1_0__00588_                 buf_16          1692,76  0.105  1.146   0.110
clkbuf_3_2__f__00588_                buf_16          1806,54  0.149  1.294   0.156
clkbuf_leaf_17__00588_ (leaf)        buf_16          1775,76  0.114  1.408   0.120
==================================== =============== ======== ====== ======= =========

The trunk row differs between launch and capture by its wire. The buffer's
output goes 595 um to the tap-3 delay cells (0.033 ns) and 101 um to tap 4
(0.011 ns).

=========================== ============ ============ ============ ==========
Pair, ff                    Real skew ns Shared ns    Credit ns    Hold slack
=========================== ============ ============ ============ ==========
Derivative, [10] to [842]   +0.055       0.300        0.030        +0.024
Derivative, [2] to [834]    +0.053       0.300        0.030        +0.025
Derivative, [19] to [851]   +0.053       0.300        0.030        +0.027
Base, [10] to [842]         -0.008       0.753        0.075        +0.141
=========================== ============ ============ ============ ==========

The flow's copies agree with these figures within 0.2 ps: hold +0.0238 ns on
the derivative and the same arrivals. The base's flow copy, on the router's
extraction, gives -0.002 ns of real skew for the pair.

Report lines
------------

From ``report_checks -path_delay min -format full_clock_expanded -fields {slew cap input_pins}``
on the derivative (the capture side, cut)::

   0.3408    0.2702    0.2286    0.2852 ^ clock_trunk_west_buffer/X (sky130_fd_sc_hd__clkbuf_16)
             0.2766    0.0315    0.3167 ^ clock_tap_3_delay3354/A (sky130_fd_sc_hd__clkbuf_2)
   0.0153    0.0458    0.1038    1.0573 ^ u_ingress.g_staged[26].u_gate.u_cell/GCLK (sky130_fd_sc_hd__sdlclkp_4)
             0.0501    0.0011    1.2862 ^ u_ingress.g_staged[26].row_data[10]$_DFF_P_/CLK (sky130_fd_sc_hd__sdfxtp_1)
   0.0108    0.0369    0.0985    0.7534 ^ u_ingress.u_active_gate.u_cell/GCLK (sky130_fd_sc_hd__sdlclkp_4)
   0.2168    0.1745    0.1766    0.9305 ^ clkbuf_0__00588_/X (sky130_fd_sc_hd__clkbuf_16)
             0.1853    0.0350    0.9655 ^ clock_routed_balance7430/A (sky130_fd_sc_hd__clkbuf_2)
   0.0150    0.0688    0.1271    1.0925 ^ clock_routed_balance7430/X (sky130_fd_sc_hd__clkbuf_2)
             0.0732    0.0021    1.4789 ^ u_ingress.active_table[842]$_DFF_P_/CLK (sky130_fd_sc_hd__sdfxtp_1)
                      -0.0300    1.4989   clock reconvergence pessimism
                                 0.0237   slack (MET)

On the base, the same pair::

   0.0920    0.0837    0.1413    0.7153 ^ clkbuf_leaf_0_clock_tap_4/X (sky130_fd_sc_hd__clkbuf_16)
             0.0785    0.0028    0.9295 ^ u_ingress.g_staged[26].u_gate.u_cell/CLK (sky130_fd_sc_hd__sdlclkp_4)
             0.0844    0.0064    0.7970 ^ u_ingress.u_active_gate.u_cell/CLK (sky130_fd_sc_hd__sdlclkp_4)
                      -0.0753    1.3276   clock reconvergence pessimism
                                 0.1411   slack (MET)

The active gate's tree on the derivative at ff without derate: arrival at the
branch output, flop count, flop x range and flop arrivals, in ns. Three of its
four quadrants carry a routed balance buffer::

  clock_routed_balance7429  1.0424  187 flops  1226-1483 um  1.389-1.400
  clock_routed_balance7430  1.0405  315 flops  1478-1942 um  1.405-1.413
  clkbuf_2_2_0__00588_      1.0548  334 flops  1925-2557 um  1.330-1.343
  clock_routed_balance7431  1.0628  188 flops  2544-2793 um  1.411-1.420

Not checked
-----------

* The derivative without spares. Neither the release build nor this machine
  holds release 1.2's layout (compact-6, +0.039 ns), and no spare-free trial of
  release 1.3 exists. We therefore cannot say what the spares changed in this
  tree. The records point elsewhere. compact-8, with 58 clusters of spares,
  met hold with +0.042 ns. The drop to +0.024 ns came with compact-9, the run
  that moved the routed clock balance onto sign-off's extraction. That
  attribution rests on the run table alone: we measured neither layout. On the
  derivative, the nearest spare cluster lies 14 to 135 um from each clock cell
  on these paths. Whether the spares moved any of them is not known.
* A what-if without ``clock_routed_balance7430``, or with the staged-row gates
  moved onto tap 4. Taking out 0.121 ns of capture delay would, by arithmetic,
  raise this slack by about 0.12 ns. It would also move the ss skew that the
  balance was aiming at. Neither change was laid out or timed.
* The tt corner, the shift mode and hold paths other than the staged-row to
  active-table transfers.

The low-power revision
----------------------

The low-power revision keeps the base's floorplan, and its tree hangs every
ingress gate on tap 4 again. On its kept layout ``lp-a4``, timed at ff with
sign-off's extraction in the same way, the pair ``g_staged[26].row_data[10]``
to ``active_table[842]`` shares the trunk, the tap-4 delay cell, the tap buffer
and ``clkbuf_leaf_0_clock_tap_4``, 0.74 ns of clock, before the row gate and the
active gate part. The capture clock arrives 0.038 ns after the launch clock
without derate, and 0.167 ns with the derates of both sides, against 0.055 and
0.193 ns on the derivative. The revision's worst hold paths are still transfers
of this kind (``g_staged[28].row_data[7]`` to ``active_table[903]`` and two
more of row 28), at +0.093 ns, against +0.099 ns in the base and +0.024 ns on
the derivative. The earlier layout ``lp-a3`` gave 0.013 ns of real skew on the
same pair. The kept layout ``lp-a5``, with the clock balance, captures the pair
0.004 ns before launch, and its worst hold paths at ff are no longer these
transfers but scan paths between profile entries (+0.050 ns) and a pair register
into a bank's write data (+0.060 ns).
