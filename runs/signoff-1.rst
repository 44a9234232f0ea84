First whole sign-off run
========================

Run: ``signoff run signoff/swe_radon.toml -j 4 --out build/signoff/full`` on
the routed design of commit 50db5b4 (balanced trunk, fill, GDS merged from the
routed DEF), 21 minutes. Verdict::

  SIGNOFF FAIL swe_radon (not signed off): 25 passed; failed: rtl, drc, clocks, electrical, record

Timing passed in both modes at all three corners, and so did the layout checks,
LVS, power and the static drop from the 60 feed points of each rail at the
strap ends:

===================== =============== =========================
Figure                Value           Limit
===================== =============== =========================
Setup slack, func, ss +0.747 ns       0
Hold slack, func, ff  +0.086 ns       0
Clock skew            0.311 ns
Port skew             0.172 ns        0.36 ns (3% of 12 ns)
Static drop           0.60% (10.8 mV) 3.0%
Power, workload       122.3 mW        (85.2 mW of it the SRAMs)
Router violations     0               0
DRC markers           9               0
Cell area             355,590 um2
Utilization           44.5%
===================== =============== =========================

The failures:

* ``clocks``: ``slew/func/tt_025C_1v80`` 187.27 ps at
  ``g_bank[0].u_bank.address1[1]`` (at most 150), 2 of 7,507 pins. Bank 0's
  ``clk1`` pin had joined the leaf of these two registers in the north strip, and
  the wire to the pin on the macro's west edge was 480 um long. Each SRAM clock
  pin now gets a copy of its leaf's buffer beside it, driven from that leaf's
  input (commit c09718a).
* ``drc``: ``rule/npc.2``, 9 markers, each where an ``and2_0`` abutted an
  ``o21ai_0``, ``o21ai_1`` or ``clkbuf_1``. ``and2_0`` now keeps a site free on
  either side, as the tie cell already did.
* ``electrical``: the SRAM address and mask pins against the run-time view's
  0.05 ns, 176 pins over at ss (worst ``g_bank[0].u_bank.u_macro/wmask0[1]``
  0.117 ns), 41 at tt and 4 at ff. Registers sit up to 450 um from the east-edge
  pins, and antenna repair had hung load gates on some of these nets. A
  ``buf_12`` now stands beside every such pin.
* ``rtl``: 14 of 7,500 registers' next states differ from the RTL, all of them
  ``select0_n`` and ``select1_n`` of the banks. ``equiv`` (final netlist against
  synthesis) passed, so the difference lies between the RTL and the synthesized
  netlist, or in how the check reads these preset registers. Not diagnosed
  here.
* ``record``: ``runs/signoff.csv`` has no row yet. It is written by a run with
  ``--record`` once the layout is final.

Not run: ``frozen``, ``rebuilt``, ``levels`` and ``faults`` have nothing to
judge in this configuration. The SRAM figures (timing, power, drop) rest on its
typical-only view and are estimates.
