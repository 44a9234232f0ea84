Held-value assertions of the low-power revision
===============================================

In the low-power revision, clock gates hold some registers instead of reloading
them every cycle. Assertions in the RTL check that every read of such a register
sees the value that a free-running register would hold. ``make held-check``
runs ``checks/held_values.py``. It builds the testbench with ``-DSWE_LOW_POWER``
in the same way as ``tb/run_bench.sh``, once on a copy of ``rtl/`` and once on
each mutant copy, where one gate enable is replaced by a plausible wrong one.
The unchanged revision must give BENCH PASS with no failed assertion. Each
mutant must make the simulator report a failed assertion in the named file and
block. A mutant that only makes the bench fail counts as a failure of the
check.

We ran ``make held-check`` at commit ``6bee93a``, with ``HELD_DIR`` set to a
scratch folder and four build jobs, and again at commit ``e9485aa``, after each
channel's held slope became a register of its own, with the same verdicts (the
hop assertion now at line 238). The bench runs went four at a time.

Results
-------

============== ======================================================= ==================== ==========================================================
Case           Change                                                  Run                  Result
============== ======================================================= ==================== ==========================================================
baseline       none                                                    ``edges``            BENCH PASS, no assertion failed
baseline       none                                                    ``random +seed=1``   BENCH PASS, no assertion failed
bank-write     write gate enable ``&& !write_mask[3]``                 ``random +seed=1``   ``swe_bank.sv:68`` in ``g_bank[0].u_bank.g_write_gate``
ingress-beat   beat gate enable ``&& !in_last``                        ``random +seed=1``   ``swe_ingress.sv:252`` in ``u_ingress.g_held_check``
addr-slope     ``start`` dropped from ``slope_change``                 ``random +seed=1``   ``swe_addr_gen.sv:189`` in ``u_addr_gen.g_held_check``
addr-hop       ``hop_slope_load <= slope_change && centre_valid``      ``random +seed=1``   ``swe_addr_gen.sv:238`` in ``g_channel[0].g_hop_gate``
peak-search    ``start`` dropped from ``search_enable``                ``edges``            ``swe_peak.sv:120`` in ``u_peak.g_search_gate``
============== ======================================================= ==================== ==========================================================

The simulator prints each failure in this form::

  [1014000] %Error: swe_bank.sv:68: Assertion failed in swe_radon_tb.dut.g_bank[0].u_bank.g_write_gate: 'assert' failed.

The whole check took 74.7 s. Each build took 10.5 to 13.3 s, and the builds run
one after another. The longest bench run was the baseline's ``edges`` at 1.1 s.
A mutant run stops at its first failed assertion, within 0.1 s.

Observations
------------

* The peak mutant can only fire when a region's best speed is the first or last
  table entry, because only then does ``done`` follow ``start`` directly. Of the
  runs we tried, ``edges``, ``review`` and ``malformed +seed=1`` fire it.
  ``random`` with seeds 1 to 3 and ``workload`` do not.
* We also ran the mutant builds with ``+verilator+noassert``. The bench on its
  own fails the bank, slope, hop and peak mutants. It passes the ingress mutant
  on ``random +seed=1``, ``edges`` and ``workload``. Only ``review``, which reads
  t = 126 and 127 right after the last write, fails it. On the short runs, only
  the assertion catches a stale last beat.

Bad inputs
----------

We also ran the check on a copy of ``rtl/`` in which the bank's write gate
already had the wrong enable. It failed as it should:

* The baseline failed on both runs, at ``swe_bank.sv:68``.
* ``bank-write`` failed with "old text found 0 times in swe_bank.sv".
* ``peak-search`` failed because the assertion that fired was the bank's, not
  the expected one.

When the PDK path does not exist, the check fails with the missing files. When a
case name is unknown, it stops with exit status 1.

Not checked
-----------

* Every mutant was run on one bench run only. The baseline was run only on
  ``edges`` and ``random +seed=1``, not on all twelve runs of ``design.json``.
* The pair gates and slope table row gates of the ingress, and the gates of the
  running maximum, have no mutant in this check.
* The runs are RTL with two-state values and the clock gate cell's functional
  model. A held register that is never loaded after reset reads zero, so it is
  caught only where the expected value is not zero. We ran no gated clock on a
  netlist.
