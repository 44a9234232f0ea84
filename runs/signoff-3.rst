Second whole sign-off run
=========================

Run: ``signoff run signoff/swe_radon.toml -j 4 --record --out
build/signoff/full`` on the routed design of commit 9d8935c, 21 minutes. It
wrote ``runs/signoff.csv``. Verdict and the lines that failed::

  FAIL  electrical   11 of 19 items passed, 217 s
        fail slew/func/ss_100C_1v60: 176 pins over; worst g_bank[6].u_bank.u_macro/addr0[1] 0.07047 ns (at most 0.05), g_bank[7].u_bank.u_macro/addr0[1] 0.06943 ns (at most 0.05)
        fail capacitance/func/ss_100C_1v60: 1 pins over; worst g_bank[7].u_bank.u_macro/dout0[2] 32.11 fF (at most 27.56)
        fail capacitance/func/tt_025C_1v80: 1 pins over; worst g_bank[7].u_bank.u_macro/dout0[2] 30.46 fF (at most 27.56)
        fail capacitance/func/ff_n40C_1v95: 1 pins over; worst g_bank[7].u_bank.u_macro/dout0[2] 28.22 fF (at most 27.56)
  SIGNOFF FAIL swe_radon (not signed off): 28 passed; failed: electrical; not applicable: frozen, rebuilt, levels, faults, record

The shift mode failed on the same pins. Every other check passed, ``rtl``
included, which had failed on 14 bank select registers in the first run
(``runs/signoff-1.rst``) and passed here on the netlist of the same synthesis
settings.

=========================== ============== ============== ============
Figure                      First run      This run       Limit
=========================== ============== ============== ============
Setup slack, func, ss       +0.747 ns      +0.689 ns      0
Hold slack, ff              +0.086 ns      +0.100 ns      0
Setup slack, shift, ss      +3.815 ns      +3.766 ns      0
Clock skew                  0.311 ns       0.330 ns
Port skew                   0.172 ns       0.150 ns       0.36 ns
Clock slew at registers, tt 187 ps         124 ps         150 ps
Static drop                 0.60%          0.60%          3.0%
Power, workload             122.3 mW       122.7 mW
DRC markers                 9              0              0
Router violations           0              0              0
Cell area                   355,590 um2    356,869 um2
Utilization                 44.51%         44.53%
=========================== ============== ============== ============

The new capacitance failure is on ``dout0[2]`` of bank 7. Its capture flop was
placed 125 um from the pin, and antenna repair then hung a diode on the net
after timing repair had run, so repair never saw the load. The flow's own
extraction read 26.1 fF on that net, 19% under sign-off's 32.1 fF. Diodes now go
in ahead of repair, and repair keeps 30% of each load limit in hand
(commit 0e9e2e4). The flow then reads 20.4 fF at most on any SRAM output.

The SRAM pin slew at ss is covered in ``runs/signoff-2.rst``.

The routed layout of commit 0e9e2e4, the one after this run (``make runs/route.png``):

.. image:: route.png

Not run: ``frozen``, ``rebuilt``, ``levels`` and ``faults`` have nothing to
judge here, and ``record`` wrote its figures instead of comparing them. The
SRAM figures rest on its typical-only view and are estimates.
