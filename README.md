# swe_radon

`swe_radon` is the shear-wave speed estimator of a liver elastography
ultrasound SoC. It sums tracked displacement of one region of interest (32
lateral positions by 128 samples) along straight trajectories for 64 trial
speeds and sends the best speed, refined by a parabola, with the whole profile.
It is one flat hard block in sky130hd with sixteen interpolation lanes, eight
512x32 SRAM macros, full scan and clock gating. One outline holds two speed
grades: 83.3 MHz in three revisions (the base and two late functional changes)
and 100 MHz. A compact derivative of the base at 83.3 MHz fits the next SoC's
4,100 x 1,025 um slot ([doc/integration.rst](doc/integration.rst)).

![Routed layout](runs/route.png)

The picture is the routed base (run `route-5`, commit c69e2d1, core 4,920 x
1,229 um), which the clean runs of both releases rebuilt byte for byte. The
100 MHz grade's layout is [runs/route_100.png](runs/route_100.png) (run
`g100-pins-a`, commit 052686c), and the compact derivative's is
[runs/route_compact.png](runs/route_compact.png) (run `compact-6`, commit
2ccb46c, die 4,100 x 1,023 um), both rebuilt byte for byte by the release 1.2
run.

## Targets and results

Each column is measured in the sign-off run named in its first row (a row of
[runs/runs.csv](runs/runs.csv)), unless a cell names another run. Figures that
rest on the SRAM's typical-only Liberty view (SRAM paths, power, IR drop) are
estimates.

| Target | Limit | `swe_radon` | `swe_radon-eco1` | `swe_radon-eco2` | `swe_radon_100` | `swe_radon_compact` |
| --- | --- | --- | --- | --- | --- | --- |
| Run, commit | | signoff-14-base, e136c3d | signoff-14-eco1, e136c3d | signoff-14-eco2, e136c3d | signoff-14-100, e136c3d | signoff-14-compact, e136c3d |
| Sign-off with `--release` | SIGNOFF PASS | PASS | PASS | PASS | PASS | PASS |
| Setup slack, func, ss (ns) | 12.0 ns period (100 MHz: 10.0), 0.36 ns uncertainty, 5% OCV | +1.329, TNS 0 | +1.329, TNS 0 | +1.329, TNS 0 | +0.883, TNS 0 | +1.093, TNS 0 |
| Setup slack, shift, ss (ns) | 40.0 ns period | +4.905 | +4.882 | +4.814 | +2.558 | +6.219 |
| Hold slack, ss / tt / ff (ns) | 0.05 ns uncertainty | 0.178 / 0.134 / 0.099 | 0.178 / 0.134 / 0.099 | 0.178 / 0.134 / 0.099 | 0.176 / 0.134 / 0.055 | 0.140 / 0.110 / 0.039 |
| Port budgets, port register skew at ss (ns) | in 4.8, out 6.0 ns (100 MHz: 4.0, 5.0) | met, 0.171 | met, 0.174 | met, 0.171 | met, 0.153 | met, 0.134 |
| Cycles per region | at most 16,640 | 16,419 | 16,419 | 16,419 | 16,419 | 16,419 |
| Die area (um2) | at most 6,149,000 | 6,148,822 | 6,148,822 | 6,148,822 | 6,148,822, release 1.0's pins and feeds | 4,193,131 (limit 4,202,500), own pins and feeds |
| Starting utilization | 45% | 44.1% (place-3, 3f3de10) | as base | as base | 44.14% (placement log) | 64.09% (limit 64 +- 2%, placement log) |
| Static IR drop, VPWR / VGND | 3% per rail, 6 mW per SRAM (100 MHz: 7.2) | 0.602 / 0.595% at 122.6 mW | 0.603 / 0.596% at 122.6 mW | 0.603 / 0.596% at 122.6 mW | 0.725 / 0.716% at 148.9 mW | 0.687 / 0.691% at 124.7 mW |
| Flop skew, ss / tt / ff (ns) | 3% of the period | 0.326 / 0.173 / 0.128 | 0.328 / 0.174 / 0.128 | 0.325 / 0.172 / 0.128 | 0.286 / 0.179 / 0.123 | 0.289 / 0.167 / 0.128 |
| Routing on met1 to met4, DRC, LVS, antennas | clean | pass, 0 DRC | pass, 0 DRC | pass, 0 DRC | pass, 0 DRC | pass, 0 DRC, 1 gcell edge over in global route |
| Scan, clock gating | 8 chains | shift passes, 107 gates (signoff-all-base, f10832c) | shift passes | shift passes | shift passes | shift passes |
| Placed cells, cell area (um2) | about 38,000 cells | 25,483, 354,385 | 25,490, 354,446 | 25,499, 354,576 | 27,196, 364,124 | 28,203, 369,107 |
| Late change, cells | at most 1% added or moved | own layout | 87 added, 0 moved, 80 removed (0.34%) | 96 added, 0 moved, 81 removed (0.38%) | own layout | own layout |
| Tree root / loop slack (ns) | 3.0 ns kept at 83.3 MHz (9.0 ns bound) | +1.52 / +1.57 (eco1-layout-2, 6eec787) | root +0.77 (eco1-layout-2, 6eec787) | root check passes | 1.81 / 1.51 at 10.0 ns, no bound (`make root-slack`, cdd0126) | +1.31 / +1.10 at the 9.0 ns bound (`make root-slack`, compact-6, 2ccb46c) |

Congestion, clock insertion and the flow's own timing of each revision are in
[runs/figures.md](runs/figures.md), and its worst paths in
[runs/paths.rst](runs/paths.rst).

## Status

All five configurations are signed off and `signoff/pending` is empty. The RTL
and the outline are frozen at commit 4417d8f, since the first whole sign-off run
asked for no RTL change. A later RTL change names its reason (a report, a
review or a failing test) in its commit.

Open items and weak points:

- The rounding of eco1 waits for the algorithm group's approval of the bias
  measurements from phantom data, and the flag of eco2 for host firmware's.
  Until then the base is the revision to integrate.
- The 100 MHz grade's flop skew at ss is 0.286 ns against 0.30 ns. Its balance
  step of 0.26 ns is the balance buffer's delay at the slowest input slew, and
  the skew after the balance is bounded by that step plus a leaf's spread; we
  kept the signed-off layout rather than lay it out again with a smaller step
  (design review F15, [runs/grade-100.rst](runs/grade-100.rst)).
- The 100 MHz grade's hold slack is +0.055 ns, against +0.087 ns before the pin
  change (signoff-11-100). The flow's own report reads +0.011 ns at `out_data`.
- The released 83.3 and 100 MHz layouts keep the platform's via resistances
  in the flow's extraction, so that they rebuild byte for byte; the hand-off
  views take sign-off's parasitics. The derivative's flow takes the kit's. On
  its 20 worst endpoints the kit's values move the flow's slacks by at most
  4 ps, and the flow still reads setup 89 to 305 ps below sign-off (hold 7 to
  11 ps below); that gap is not traced ([runs/compact.rst](runs/compact.rst)).
- The derivative's global route ends with one gcell edge over (usage 17 against
  16, south mouth of channel 4-5), which detailed routing closes with no
  violation. Its hold slack is +0.039 ns at ff. Its floorplan section in the
  plan was written after its first five layout runs, not before.
- The SRAM address and mask pins reach 0.058 to 0.070 ns transition at ss
  (the derivative's flow reads up to 0.08 ns) against the kit's 0.04 ns, which no sky130hd cell meets (listed with a
  reason, design review R8).
- At 16 lanes the block has fewer cells than the planned 38,000, and nothing is
  added to reach that count ([doc/plan.rst](doc/plan.rst)).

## Building and testing

`make ci` is the landing test that CI runs: the reference model, the testbench
with coverage and mutants, synthesis to global placement, equivalence, the
early sign-off run, our floorplan, scan and four-state checks, the benches of
both late changes, the 100 MHz grade's bench, placement and early run, and the
compact derivative's placement, floorplan check and early run.

`make signoff` builds every configuration to GDS, signs each off with
`signoff run` and our checks, and fails unless all five give SIGNOFF PASS (add
`SIGNOFF_FLAGS=--release` for a release). `make handoff` then writes and checks
the views of each in `build/handoff/`, and `make figures` writes
runs/figures.md, runs/figures.rst and runs/paths.rst. `GRADE=100` selects the
100 MHz grade and `GRADE=compact` the derivative, and the late changes have
their own targets
([eco/README.rst](eco/README.rst)).

Tools:

- `signoff`, the machine's sign-off command, is the project's sign-off tool.
  Only SIGNOFF PASS is signed off.
- Synthesis, the router, the simulator and the equivalence checker, listed
  in [tools/README.rst](tools/README.rst).
- OpenSTA, OpenROAD, KLayout, Verilator, Python 3 with NumPy, GNU make.
- The sky130A PDK (sky130_fd_sc_hd, sky130_sram_macros) under `$PDK_ROOT`, the
  sky130hd platform under `$FLOW_HOME`.

## Releases

Release 1.2 is commit e136c3d (no tag). Later commits change notes, records,
the pin table of the derivative and the figures script, but no layout or
check. `make signoff THREADS=6 SIGNOFF_FLAGS=--release` from a clean checkout
took 64 minutes (runs `signoff-14-*`, [runs/signoff-14.rst](runs/signoff-14.rst))
and rebuilt all five layouts byte for byte:

    swe_radon: SIGNOFF PASS and own checks pass
    swe_radon-eco1: SIGNOFF PASS and own checks pass
    swe_radon-eco2: SIGNOFF PASS and own checks pass
    swe_radon_100: SIGNOFF PASS and own checks pass
    swe_radon_compact: SIGNOFF PASS and own checks pass

The derivative takes 4,193,131 um2 against the base's 6,148,822 um2 (68%), at
64.09% starting utilization against 44.1%, with 124.7 mW against 122.6 mW
behind the IR drop. Its figures beside the base's are in
[runs/figures.md](runs/figures.md), and its layout runs in
[runs/compact.rst](runs/compact.rst).

Release 1.1 is commit cdd0126: the four configurations before the derivative,
signed off by `make signoff SIGNOFF_FLAGS=--release` from a clean checkout
(runs `signoff-12-*`, [runs/signoff-12.rst](runs/signoff-12.rst)); candidate
9447b5c before it is superseded ([runs/signoff-11.rst](runs/signoff-11.rst)). Release 1.0
is commit d122aa2: the three 83.3 MHz revisions, signed off by `signoff run
--release` ([runs/release-1.0.rst](runs/release-1.0.rst)).
