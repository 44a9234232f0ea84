Partial sign-off after the clock, DRC and pin fixes
===================================================

Run: ``signoff run signoff/swe_radon.toml -j 4 --only
slack,electrical,clocks,drc,routing,antenna,placement --out
build/signoff/partial-1`` on the routed design of commit c09718a, 20 minutes,
most of it in DRC. The layout changed from the first whole run
(``runs/signoff-1.rst``) in four ways:

* each SRAM clock pin has a copy of its leaf's buffer beside it,
* ``and2_0`` keeps a site free on either side against npc.2,
* a ``buf_12`` stands beside every SRAM address and mask pin, in the pin
  register region where the pin faces one,
* global routing uses an even 0.10 adjustment on met1 to met4 and ends with no
  overflow (39 gcell edges over before).

Verdict::

  SIGNOFF FAIL swe_radon (not signed off): 6 passed; failed: electrical

================================= =============== ===============
Check or figure                   First run       This run
================================= =============== ===============
clocks                            FAIL, 187 ps    PASS
drc                               FAIL, 9 npc.2   PASS
SRAM pins over 0.05 ns, ss        176             176
SRAM pins over 0.05 ns, tt / ff   41 / 4          0 / 0
Worst SRAM pin slew, ss           0.117 ns        0.079 ns
Other pins over their limit, ss   0               2
Setup slack                       +0.747 ns       +1.239 ns
Hold slack                        +0.086 ns       +0.103 ns
================================= =============== ===============

Two new failures came with the lighter routing adjustment, on the address
broadcast into the channels::

  u_addr_gen.hop_base[1][2]$_DFF_P_/D     1.500000    1.571293   -0.071293 (VIOLATED)
  u_addr_gen.hop_base[0][2]$_DFF_P_/D     1.500000    1.568588   -0.068588 (VIOLATED)

The flow's own extraction read 1.487 ns on the same pin, just inside the limit.
Repair now keeps 20% of each slew and load limit in hand, except on limits that
are already tighter than any cell's (commit 9d8935c).

The SRAM pins stay over 0.05 ns at ss, by 0.007 to 0.029 ns. A ``buf_12``
beside the pin (9 to 18 um of wire) drives it at 0.045 ns at its output, and
the extracted access to the pin adds the rest. We tried other cells beside the
pins on the layout of commit 9d8935c, read by the flow's extraction at ss:

=================== ====================== ============
Cell beside the pin SRAM pin slew (ns)     Pins over
=================== ====================== ============
``buf_8``           0.061 to 0.078         176
``buf_12``          0.058 to 0.071         176
``buf_16``          0.062 to 0.117         176
``clkbuf_16``       0.065 to 0.112         176
=================== ====================== ============

``buf_12`` stays. With plain repair, a buffer beside the pin and larger cells
in its place, three attempts have missed 0.05 ns at ss, so the miss stands in
the pending list with its best figure. The limit holds at tt and ff.

Not run here: the function, logic, grid, power and drop checks, and LVS,
which the whole run covers.
