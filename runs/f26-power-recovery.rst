Power recovery in the low-power revision
========================================

The low-power revision ``swe_radon_lp`` keeps +1.46 ns of setup at ss on its
kept layout ``lp-a5``, which uses the flow's setup repair and no power recovery.
On ``lp-1`` the recovery (``repair_timing -recover_power 100 -setup_margin
0.5``) resized no cell, although the setup repair before it had upsized 2,485
cells on paths that met. We traced why, and measured how much of the spare
slack can be given back as power while the 9.0 ns bounds on the tree root and
the running-maximum loop stay in the constraints as they are.

What was read and run
---------------------

* The repair rows of ``lp-1``, which survive in the console log of its layout
  run. Its own stage logs no longer exist.
* The repair and global-route logs of ``lp-a5`` and the flow's constraints
  (``constraints/swe_radon.sdc``), which hold the two 9.0 ns bounds. The
  functional sign-off constraints do not hold them, and time ``scan_en`` at 0.
* Runs ``f26-0`` to ``f26-5`` on copies of ``lp-a5``'s databases, with the flow's
  stage scripts and settings and 4 threads each. ``f26-0`` repeats the repair
  stage from ``cts.odb`` and gives ``lp-a5``'s ``repair.odb`` again (3,612 cells
  resized, +1.250 ns), and ``f26-0`` through the global-route stage gives its
  ``groute.odb`` again (+1.124 ns, 32.66 mW).

The flow has no power report before sign-off (its power script builds the
grid). The power below is that of the standard cells at tt, from a timing
session with placement estimates on each database and the per-pin activity of
sign-off's workload run on ``lp-a5``. On ``lp-a5``'s ``repair.odb`` it gives
32.34 mW, against 32.62 mW for the standard cells at sign-off on the routed
layout. The SRAMs' 85.18 mW do not change with sizing and are left out.

Cause
-----

The layout tool's recovery is not a separate pass that downsizes cells on paths
with slack. It runs the steps of setup repair again (sizing, buffering,
rebuilding of logic, then a sizer over the whole design) toward the recovery's
margin, and keeps a step only while the design's worst slack stays at its aim.
On a placement that aim is the margin plus the 1 to 1.5% of the period that the
repair keeps for the wires to come, so 0.62 to 0.68 ns. The worst slack is that
of every path group in the flow's constraints at ss and ff, on placement
estimates. The root and loop endpoints count as ordinary ends against 9.0 ns,
and so do the scan-enable paths, which the flow's constraints time at the
functional period.

On ``lp-1`` the sizing step was taken back, and the buffering step exchanged 47
buffers for 65 and took the worst end (``g_bank[1].u_bank.select1_n``) down to
the aim. The sizer over the whole design then resized nothing. We read this as
the sizer having no slack above the aim left at the worst end, because on
``lp-a5``'s database (``f26-1``) the buffering step was taken back instead, and
the same sizer resized 1,067 cells from +0.794 ns down to the aim. The
recovery's steps on ``lp-1``, from its layout run's console log:

=============== ================ ============= ================ ==============
Step            Buffers removed  Gates resized Buffers inserted Worst slack ns
=============== ================ ============= ================ ==============
Start           0                0             0                1.236
Sizing          0                0             0                1.200
Buffering       47               0             65               0.688
Whole design    47               0             65               0.688
End             47               0             65               0.757
=============== ================ ============= ================ ==============

Two more findings limit what a recovery can give:

* The upsizing of the setup repair costs no power. Its rows also remove 633
  buffers and downsize 822 cells. Without any setup repair the placed design
  draws 0.31 mW more (``f26-5``). Most upsized cells are small gates of low
  activity (381 ``and2_0`` to ``and2_1``, 181 ``o21ai_0`` to ``o21ai_1``).
* The order of the stages matters more. The setup repair on global routes
  upsizes 1,061 cells on paths that meet and raises the slack from +0.741 to
  +1.124 ns for 0.29 mW (``f26-4`` against ``f26-0``). A recovery at placement
  runs before it, and the global-route estimate then falls to +0.178 ns
  before repair (``f26-2``), so that repair upsizes 861 cells again. This is the
  pattern that left ``lp-2`` at +0.08 ns.

The repair stages load no activity, so the recovery prices area, not the
workload's power. Most of the cells it downsizes are small gates and slew
buffers that switch little.

Runs
----

Placement, after the repair stage with hold repair:

======= ============================================ ================== ======== ======== ======== ======= =======
Run     Setting                                      Cells resized      Power    Setup ss Hold ff  Root    Loop
                                                                        mW       ns       ns       ns      ns
======= ============================================ ================== ======== ======== ======== ======= =======
f26-0   kept settings, no recovery                   0                  32.34    +1.250   +0.100   +1.59   +1.72
f26-1   ``-recover_power 100 -setup_margin 0.5``     1,067 and 120      32.25    +0.711   +0.100   +0.78   +1.23
        (``lp-1``)                                   cones rebuilt
f26-2   as f26-1, sizing only (below)                1,131              32.24    +0.740   +0.100   +0.81   +1.22
f26-5   no setup repair (bound)                      0                  32.66    +0.213   +0.100   +0.64   +1.46
======= ============================================ ================== ======== ======== ======== ======= =======

Global route, after the global-route stage (slack on global-route estimates):

======= ============================================ ================== ======== ======== ======== ======= =======
Run     Setting                                      Cells resized      Power    Setup ss Hold ff  Root    Loop
                                                                        mW       ns       ns       ns      ns
======= ============================================ ================== ======== ======== ======== ======= =======
f26-0   kept settings (``lp-a5``'s ``groute.odb``)   1,073 by repair    32.66    +1.124   +0.105   +1.67   +1.63
f26-2   recovery at placement                        877 by repair      32.40    +0.562   +0.098   not run not run
f26-3   f26-2's recovery after the setup repair on   1,975              32.43    +0.611   +0.101   +0.90   +1.50
        global routes
f26-4   no setup repair on global routes (bound)     0                  32.37    +0.741   +0.093   +1.33   +1.63
======= ============================================ ================== ======== ======== ======== ======= =======

"Sizing only" is ``-skip_pin_swap -skip_gate_cloning -skip_buffering
-skip_buffer_removal``. Without ``-skip_pin_swap`` the recovery rebuilt 120
cones of logic (``f26-1``), which the register-paired equivalence proof would
then have to cover. The f26-3 recovery resized 853 cells up and 1,122 down.
The root and loop columns are the worst slack of their endpoints against
9.0 ns.

Conclusion
----------

Recovery pays, but little: 0.23 to 0.26 mW at tt on the workload, for 0.51 to
0.56 ns of setup at global route. That is 0.2% of the kept layout's 117.79 mW
and 3% of the 7.79 mW that it misses the 110.0 mW goal by, so the power verdict
does not change. The plan's estimate of about 1 mW assumed that the upsized
cells cost power, which they do not.

If the revision is built again, we propose the recovery of ``f26-3``. It runs in
the global-route stage after setup repair and before hold repair:

.. code-block:: tcl

   repair_timing -recover_power 100 -setup_margin 0.5 -skip_pin_swap \
     -skip_gate_cloning -skip_buffering -skip_buffer_removal

It is set as ``power_recovery_options`` in the revision's settings, and is
empty for the other grades. We expect about 117.6 mW at sign-off, with setup
near +0.9 ns at ss, since ``lp-a5`` gained 0.34 ns from global route to
sign-off. The tree root keeps +0.90 ns and the loop +1.50 ns against the 9.0 ns
bounds. We keep the 0.5 ns margin because detailed routing and the routed
clock balance still follow. The recovery at placement (``f26-2``) saves as much
power, but it leaves the global-route estimate at +0.178 ns. Both recoveries at
placement (``f26-1`` and ``f26-2``) also left one net ahead of a set or reset pin
open to its switching neighbours (0.67 of the supply), and ``f26-3`` left none.

Risks:

* Hold at ff stays at +0.101 ns (76 hold buffers, against 79).
* The worst slew at ss on standard-cell pins at global route is 0.960 ns, against
  0.961 ns in ``f26-0``. No pin is over the 35% repair margin of the 1.5 ns limit
  (0.975 ns). Both worst pins are the same scan-enable input.
* The recovery does not change the clock tree. The flop skew is set by the
  routed clock balance, which was not run on ``f26-3``.

What was not checked
--------------------

* Nothing was routed in detail, balanced or extracted, and no sign-off run was
  made, so the expected 117.6 mW and +0.9 ns are estimates. The skew, the
  clock slew limit, antennas, IR drop and the gate duty check were not run on
  the new sizing.
* The power is a placement estimate with activity named after ``lp-a5``'s
  routed netlist. New buffers and cells that the repair renames carry
  propagated activity rather than annotated activity.
* Paths through the SRAMs rest on their typical-only view, so their slacks are
  estimates.
* Root and loop slacks of ``f26-2`` at global route were not measured.
* The proposal was not built. With the option list empty, the other grades run
  no extra command, but their layouts were not rebuilt to confirm that they
  are unchanged byte for byte.
