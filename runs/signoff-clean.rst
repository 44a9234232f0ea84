Whole flow and sign-off from a clean checkout
=============================================

Run: ``make signoff THREADS=4`` in a fresh clone of commit 591d5c3, with
``build/`` a link to an empty cache folder, 20.5 minutes wall clock (69
minutes of processor time). It built the SRAM run-time views, synthesized,
placed, stitched the chains, built the clock tree, repaired, routed, filled,
merged the GDS, ran the sign-off command and then the project's own checks on
the routed netlist::

  SIGNOFF PASS swe_radon: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
  PASS floorplan: 0 failed
  clock_tree: ff_n40C_1v95 flops 1.233 to 1.361 ns (skew 0.128 ns), SRAMs 1.253 to 1.332 ns
  scan-check: SCAN CHECK PASS: 8 chains shift 1003 bits unchanged at their listed lengths
  xcheck netlist: X CHECK PASS: in_ready, out_valid, out_last known on 468 cycles from reset
  exit 0

The figures equal those of the fourth whole run (``runs/signoff-5.rst``),
which was made on the layout built step by step in the working tree: setup
slack +1.3292 ns at ss, hold +0.0994 ns at ff, 122.59 mW, drop 0.602%, 25,483
placed cells, 354,385 um2 of cells. The flow therefore rebuilds the signed-off
layout exactly from the committed files.

Not part of this run: the hand-off views (``make handoff``, added later) and
the two late changes, whose layout changes are not signed off yet.
