RTL runs from power-up values
=============================

Our RTL runs of the testbench started every register at zero, or at X where reset
then cleared it. The lane operand gates of ``lp-b2`` (commit e6eb290) left operand
registers without reset that held their power-up value while their gate was closed.
Only the sign-off's gate-level runs, which start registers from random and all-one
values, saw it (``test=random``, seeds 1 to 3, ``BENCH FAIL (10 errors)``).

``make powerup-check`` now runs the testbench on the RTL with the block started from
such values, and ``make ci`` runs it after the four-state check. The simulator's own
options stand in ``sim_run_start`` in ``tools/sim.mk``.

What the check runs
-------------------

Every run builds ``swe_radon_tb`` with the RTL, the SRAM model and the kit's cell
models, as the X check does, and plays one case from ``tests/cases`` at 12.0 ns.
The runs cover:

* two revisions: the base (``base``) and the low-power revision (``lp``, with
  ``SWE_LOW_POWER`` defined),
* three start values inside ``swe_radon``: random draw 1 (``random1``), random
  draw 2 (``random2``) and all ones (``ones``),
* four tests: ``random +seed=1``, ``edges``, ``reset_min +seed=1`` and
  ``malformed +seed=1``.

That gives 24 runs, which go ``THREADS`` at a time on one thread each. A run passes
only when the bench prints ``BENCH PASS``, prints no ``BENCH FAIL`` and no line that
starts with ``ERROR``, and the simulator exits with status 0. A run that stops after
60 s, cannot be built or ends without a verdict fails. The target also fails when
the RTL folder holds no source or the simulator is missing.

``random`` is the test on which the sign-off caught ``lp-b2``. ``edges`` puts the
best speed at a table end, and ``reset_min`` applies the resets at their minimum
length, here from a power-up state. ``malformed`` takes the ingress through its
error paths. The other eight tests of ``design.json`` were left out for time
(``review`` alone took 63 s from a random start).

Commands::

  make powerup-check BUILD=BUILD_DIR THREADS=4
  git archive e6eb290 rtl | tar -x -C BUILD_DIR/rtl-e6eb290
  make powerup-check BUILD=BUILD_DIR THREADS=4 RTL_DIR=BUILD_DIR/rtl-e6eb290/rtl \
    POWERUP_DIR=BUILD_DIR/powerup-e6eb290

Start values in the simulator
-----------------------------

We ran small designs through the simulator to see what its start option does:

* Every register, every word of a memory and every state of a cell's
  sequential table (the kit's flop and clock gate latch) inside the named module
  is drawn, in its instances at every depth. The SRAM model's array therefore
  starts with a draw of its own for each word, and so do its output registers.
* A draw depends on its fixed seed only (``random1``, ``random2``), not on the
  run's seed. The all-one start sets every bit.
* The testbench, outside the module, stays four-state. An unknown value driven
  into the module reads as 0 inside it, so the bench's check for unknown control
  outputs cannot fire in these runs. That is the X check's job.
* The option is described as comparing the two-state results with a four-state
  run. No run reported such a comparison, even where the two results plainly
  differ, and the exit status and log come from the two-state run alone.

We keep the SRAM array drawn, because a macro powers up with unknown contents and
the released RTL passes with it.

The module's own assertions are dropped in these runs. From the all-one start, the
held-value assertions of the released revision fired 12 times at 6 ns, on the first
clock edge and before the bench's first reset (``swe_ingress.sv:252``,
``swe_addr_gen.sv:189``, nine channels at ``swe_addr_gen.sv:238`` and
``swe_peak.sv:120``), because each compares a held register against its past value
without regard to reset. Draw 2 fired three of them at 6 ns (``swe_addr_gen.sv:189``
and ``:238``, ``swe_bank.sv:68``), and draw 1 none. In each of these runs the bench
itself gave ``BENCH PASS``. The assertions still run from a zero start in
``make held-check``.

Results
-------

``powerup-rtl-released`` is the check on the RTL of commit 822bf42, and
``powerup-rtl-e6eb290`` the same check on ``rtl/`` of commit e6eb290. Each cell
gives the result and the wall time of the run.

============ ========= ============== ============== ============== ==============
Revision     Start     random seed 1  edges          reset_min 1    malformed 1
============ ========= ============== ============== ============== ==============
822bf42 base random1   PASS 0.5 s     PASS 2.7 s     PASS 1.5 s     PASS 3.3 s
822bf42 base random2   PASS 0.7 s     PASS 2.7 s     PASS 1.5 s     PASS 3.4 s
822bf42 base ones      PASS 0.4 s     PASS 2.7 s     PASS 1.5 s     PASS 3.3 s
822bf42 lp   random1   PASS 0.4 s     PASS 2.9 s     PASS 1.6 s     PASS 3.7 s
822bf42 lp   random2   PASS 0.6 s     PASS 2.9 s     PASS 1.7 s     PASS 3.6 s
822bf42 lp   ones      PASS 0.5 s     PASS 3.0 s     PASS 1.8 s     PASS 3.4 s
e6eb290 lp   random1   FAIL 0.2 s     PASS 3.5 s     PASS 1.9 s     PASS 5.2 s
e6eb290 lp   random2   FAIL 0.5 s     PASS 3.3 s     PASS 2.9 s     PASS 4.2 s
e6eb290 lp   ones      PASS 0.5 s     PASS 3.4 s     PASS 1.8 s     PASS 5.5 s
============ ========= ============== ============== ============== ==============

The base of e6eb290 passed all 12 of its runs. The check took 14 s in all on the
released RTL (25 s in an earlier run of the same code, on a busier machine) and 17 s
on e6eb290, so it adds well under the two minutes that ``make ci`` can spare
within its 20 minutes.

The two failures on e6eb290 begin with the first result of the run::

  ERROR at 37638.0 ns (edge 3137): result 1 beat 2: got 00002a09 last 0, expected 00002a00 last 0
  BENCH FAIL (10 errors)

  ERROR at 37662.0 ns (edge 3139): result 1 beat 4: got 64feff10 last 0, expected 64ffb42d last 0
  BENCH FAIL (6 errors)

This matches the sign-off's gate-level runs of ``lp-b2``, which failed ``random``
from two of their start values. From a zero start (``random +seed=1``, all
assertions kept), the same RTL gave ``BENCH PASS``.

Before and after for the revision of e6eb290 on ``random +seed=1``:

=========================== ==================================
Run                         Result
=========================== ==================================
Zero start (as before)      BENCH PASS
``random1``                 BENCH FAIL (10 errors)
``random2``                 BENCH FAIL (6 errors)
``ones``                    BENCH PASS
=========================== ==================================

We also ran the check with a 2 s limit, with a start value that the simulator
refuses and with an empty RTL folder. Each run then failed with ``timed out after
2 s``, ``no BENCH PASS (exit 2)`` or ``no RTL``, and the target failed.

Not checked
-----------

* We did not trace why ``edges``, ``reset_min`` and ``malformed`` and the all-one
  start pass on e6eb290. Only ``random`` from a random draw catches this fault, so a
  fault of the same kind in a register that these tests leave alone could pass.
* Two random draws and one test seed each were run. The other eight tests of
  ``design.json`` and seeds 2 and 3 of ``random`` were not run from a power-up
  state.
* The block's assertions are off in these runs, so a held-value assertion that would
  fail only after a power-up start is not seen.
* The testbench's own variables and the inputs of the block are not drawn, and
  nothing is compared with a four-state run.
* These are RTL runs. The netlists are started from power-up values only in the
  sign-off's gate-level runs.
