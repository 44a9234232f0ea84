Fourth whole sign-off run: SIGNOFF PASS
=======================================

Run: ``signoff run signoff/swe_radon.toml -j 4 --record --out
build/signoff/full-5`` on the routed design of commit c69e2d1 (the same
layout as ``runs/signoff-4.rst``), with the configuration of commit 18e19c2,
19 minutes.

The only change since the third run is in the configuration. The SRAM address
and mask pins now stand under ``[[timing.macro_pin]]``, as the plan's answer to
review finding R8 asks: the kit's 0.04 ns limit is met by no sky130hd cell at
ss, and three layouts (plain repair, then a buf_12, buf_8, buf_16 or clkbuf_16
beside each pin) could not bring them under the run-time view's 0.05 ns either.
They are now held to the SDC's design-wide limit. Their measured slews stay
as they were::

  slew/func/ss_100C_1v60: worst g_bank[5].u_bank.u_macro/wmask0[0] 0.06991 ns
  note: 176 listed macro pins are held to the SDC's limits in place of their own

The verdict::

  PASS  electrical   19 of 19 items passed
  PASS  slack        45 of 45 items passed
  PASS  drc          3 of 3 items passed
  PASS  lvs          10 of 10 items passed
  PASS  ir           2 of 2 items passed
  figures: setup_slack_ns=1.3292 hold_slack_ns=0.099369 power_mw=122.59 cell_area_um2=3.5438e+05
  SIGNOFF PASS swe_radon: 29 passed; not applicable: frozen, rebuilt, levels, faults, record

``record`` wrote the figures to ``runs/signoff.csv``, which did not change,
since the layout is that of the third run. The project's own checks that
``make signoff`` adds were run on this layout after the third run and passed
(``runs/signoff-4.rst``). ``make signoff`` has not yet run from a clean
checkout in one piece. Figures that rest on the SRAM's typical-only view are
estimates.
