# swe_radon

`swe_radon` is the shear-wave speed estimator of a liver elastography
ultrasound SoC. It sums tracked displacement of one region of interest (32
lateral positions by 128 samples) along straight trajectories for 64 trial
speeds and sends the best speed, refined by a parabola, with the whole profile.
It is one flat hard block in sky130hd with sixteen interpolation lanes, eight
512x32 SRAM macros, full scan and clock gating. One outline holds two speed
grades: 83.3 MHz in three revisions (the base and two late functional changes)
and 100 MHz. A compact derivative of the base at 83.3 MHz fits the next SoC's
4,100 x 1,025 um slot and carries spare cells, and the rounding change lands on
it in metal only ([doc/integration.rst](doc/integration.rst)).

![Routed layout](runs/route.png)

The picture is the routed base (run `route-5`, commit c69e2d1, core 4,920 x
1,229 um), which the clean run of each release rebuilt byte for byte. The
100 MHz grade's layout is [runs/route_100.png](runs/route_100.png) (run
`g100-pins-a`, commit 052686c). The compact derivative with its 58 spare
clusters numbered is [runs/route_compact_spares.png](runs/route_compact_spares.png)
(run `compact-9`, commit 5e99a4f, die 4,100 x 1,023 um), and its metal-only
revision with the 4 rerouted nets is
[runs/route_compact-eco1.png](runs/route_compact-eco1.png) and
[runs/route_compact-eco1_zoom.png](runs/route_compact-eco1_zoom.png) (run
`compact-eco1-4`, same commit).

## Targets and results

Each column is measured in the sign-off run named in its first row (a row of
[runs/runs.csv](runs/runs.csv)), unless a cell names another run. Figures that
rest on the SRAM's typical-only Liberty view (SRAM paths, power, IR drop) are
estimates. `_compact` is `swe_radon_compact`, the derivative with spares, and
`_compact-eco1` its metal-only revision.

| Target | Limit | `swe_radon` | `-eco1` | `-eco2` | `_100` | `_compact` | `_compact-eco1` |
| --- | --- | --- | --- | --- | --- | --- | --- |
| Run, commit | | signoff-16-base, 66c7592 | signoff-16-eco1, 66c7592 | signoff-16-eco2, 66c7592 | signoff-16-100, 66c7592 | signoff-16-compact, 66c7592 | signoff-16-compact-eco1, 66c7592 |
| Sign-off with `--release` | SIGNOFF PASS | PASS | PASS | PASS | PASS | PASS | PASS |
| Setup slack, func / shift, ss (ns) | 12.0 ns (100 MHz: 10.0), 0.36 ns uncertainty, 5% OCV; shift 40.0 ns | +1.329 / +4.905 | +1.329 / +4.882 | +1.329 / +4.814 | +0.883 / +2.558 | +1.041 / +5.566 | +1.041 / +5.566 |
| Hold slack, ss / tt / ff (ns) | 0.05 ns uncertainty | 0.178 / 0.134 / 0.099 | 0.178 / 0.134 / 0.099 | 0.178 / 0.134 / 0.099 | 0.176 / 0.134 / 0.055 | 0.110 / 0.089 / 0.024 | 0.110 / 0.089 / 0.024 |
| Port budgets, port register skew at ss (ns) | in 4.8, out 6.0 ns (100 MHz: 4.0, 5.0) | met, 0.171 | met, 0.174 | met, 0.171 | met, 0.153 | met, 0.158 | met, 0.158 |
| Cycles per region | at most 16,640 | 16,419 | 16,419 | 16,419 | 16,419 | 16,419 | 16,419 |
| Die area (um2) | 6,149,000 (derivative 4,202,500) | 6,148,822 | 6,148,822 | 6,148,822 | 6,148,822 | 4,193,132 | 4,193,132 |
| Starting utilization | 45% (derivative 64 +- 2%) | 44.1% (place-3, 3f3de10) | as base | as base | 44.14% (placement log) | 64.30%, spares counted (placement log) | as `_compact` |
| Static IR drop, VPWR / VGND | 3% per rail, 6 mW per SRAM (100 MHz: 7.2) | 0.602 / 0.595% at 122.6 mW | 0.603 / 0.596% | 0.603 / 0.596% | 0.725 / 0.716% at 148.9 mW | 0.684 / 0.686% at 123.8 mW | 0.684 / 0.686% |
| Flop skew, ss / tt / ff (ns) | 3% of the period | 0.326 / 0.173 / 0.128 | 0.328 / 0.174 / 0.128 | 0.325 / 0.172 / 0.128 | 0.286 / 0.179 / 0.123 | 0.304 / 0.188 / 0.126 | 0.304 / 0.188 / 0.126 |
| Routing on met1 to met4, DRC, LVS, antennas | clean | pass, 0 DRC | pass | pass | pass | pass, 0 DRC | pass |
| Scan, clock gating | 8 chains | shift passes, 107 gates (signoff-all-base, f10832c) | shift passes | shift passes | shift passes | shift passes, 58 spare flops on the chains | shift passes |
| Placed cells, cell area (um2) | about 38,000 cells | 25,483, 354,385 | 25,490, 354,446 | 25,499, 354,576 | 27,196, 364,124 | 29,257, 384,095 | 29,257, 384,095 |
| Spare cells | for a metal-only change | none | none | none | none | 928 in 58 clusters + 58 ties: 3.4% of cells, 2.6% of area | 1 `or2_2` taken, 927 left; eco2 would take 12 |
| Late change, cells | at most 1% | own layout | 87 added, 80 removed (0.34%) | 96 added, 81 removed (0.38%) | own layout | own layout | 0 added, removed, moved or resized; 1 spare used, 1 cut (0.007%) |
| Late change, wiring | | own layout | 283 nets rerouted | 345 nets rerouted | own layout | own layout | 4 nets rerouted; 7 masks remade (li1 to met3), met4 to met5 held |
| Tree root / loop slack (ns), `make root-slack` on the run's build | 9.0 ns bound at 83.3 MHz | +1.52 / +1.57 | +0.77 / +1.57 | +0.83 / +1.57 | +1.81 / +1.51 at 10.0 ns, no bound | +1.22 / +1.29 | +1.06 / +1.29; at 12.0 ns +4.06 / +4.29 |

Congestion, clock insertion, the spares by region and the revision's changed
layers are in [runs/figures.md](runs/figures.md), and the worst paths in
[runs/paths.rst](runs/paths.rst). The derivative's spares and its metal-only
revision are recorded in [runs/compact-spares.rst](runs/compact-spares.rst).

## Status

All six configurations are signed off and `signoff/pending` is empty. The RTL
and the outline are frozen at commit 4417d8f, since the first whole sign-off run
asked for no RTL change. A later RTL change names its reason (a report, a
review or a failing test) in its commit.

Open items and weak points:

- The rounding of eco1 waits for the algorithm group's approval of the bias
  measurements from phantom data, and the flag of eco2 for host firmware's.
  Until then the base and the derivative without its revision are the
  layouts to integrate.
- eco2 on the derivative was counted onto the spares from the netlists (12
  spares within 300 um), not laid out or signed off. The revision's two other
  mappings (a `mux2`, a `nor2` with an inverter) were laid out with met4 held
  but not signed off. The capture test patterns were not generated again.
- The derivative's hold slack is +0.024 ns at ff (+0.039 ns in release 1.2).
  Its flow's last global route ends with one gcell edge over, and the figures'
  own congestion pass counts 4 tracks over on 4 gcells; detailed routing ends
  with no violation.
- The 100 MHz grade's flop skew at ss is 0.286 ns against 0.30 ns, a margin of
  0.014 ns (design review F15, [runs/grade-100.rst](runs/grade-100.rst)); its
  hold slack is +0.055 ns.
- The released 83.3 and 100 MHz layouts keep the router's extraction in the
  flow, so that they rebuild byte for byte; the derivative's flow extracts as
  sign-off does, and its flow and sign-off slacks are equal (design review
  F19). `make rc-compare` still compares the router's extraction only.
- The SRAM address and mask pins reach 0.058 to 0.070 ns transition at ss
  (the derivative's flow reads up to 0.08 ns) against the kit's 0.04 ns, which
  no sky130hd cell meets (listed with a reason, design review R8).
- At 16 lanes the block has fewer cells than the planned 38,000, and nothing is
  added to reach that count ([doc/plan.rst](doc/plan.rst)).

## Building and testing

`make ci` is the landing test that CI runs: the reference model, the testbench
with coverage and mutants, synthesis to global placement, equivalence, the
early sign-off run, our floorplan, scan and four-state checks, the benches of
both late changes, the 100 MHz grade's bench, placement and early run, and the
compact derivative's placement, floorplan and spare checks and early run.

`make signoff` builds every configuration to GDS, signs each off with
`signoff run` and our checks, and fails unless all six give SIGNOFF PASS (add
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

Release 1.3 is commit 66c7592 (no tag): the five configurations of release 1.2,
the derivative now with its spare cells, and its metal-only revision
`swe_radon_compact-eco1`. `make signoff THREADS=6 SIGNOFF_FLAGS=--release`
from a clean checkout took 68 min 30 s (runs `signoff-16-*`,
[runs/signoff-16.rst](runs/signoff-16.rst)) and rebuilt all six layouts byte
for byte (DEFs f09e0a25, db3a032f, 798bd4d9, af666289, 83f07f70, e62efe7f):

    swe_radon: SIGNOFF PASS and own checks pass
    swe_radon-eco1: SIGNOFF PASS and own checks pass
    swe_radon-eco2: SIGNOFF PASS and own checks pass
    swe_radon_100: SIGNOFF PASS and own checks pass
    swe_radon_compact: SIGNOFF PASS and own checks pass
    swe_radon_compact-eco1: SIGNOFF PASS and own checks pass

The derivative carries 58 clusters, each of one spare of 16 kinds (`inv_2`,
`inv_4`, `buf_2`, `buf_6`, `nand2_2`, `nor2_2`, `and2_2`, `or2_2`, `a21oi_2`,
`o21ai_2`, `xor2_2`, `xnor2_2`, `mux2_2`, `maj3_2`, `dlygate4sd3_1`,
`sdfrtp_1`) and a tie cell: 36 in the strips, 12 in the bank channels, 6 in
the central channel and 4 in the end regions. Its pins are release 1.2's. The
revision lands the rounding change by taking `spare_30_or2_2` into use and
cutting `_18589_` out of use, with no cell added, removed, moved or resized;
it reroutes 4 nets (`_03294_`, `spare_30_lo`, `u_line_sum.root_fraction[5]`,
`u_line_sum.tag_flags[2][3]`) and changes li1, mcon, met1, via, met2, via2
and met3, since every cell pin is on li1; met4, via3, met5 and via4 are held
(sign-off's frozen set, run `signoff-16-compact-eco1`). Hand-off views of all
six are checked by `make handoff` in the same checkout.

Release 1.2 is commit e136c3d: five configurations, signed off from a clean
checkout (runs `signoff-14-*`, [runs/signoff-14.rst](runs/signoff-14.rst)).
Release 1.1 is commit cdd0126: the four configurations before the derivative
(runs `signoff-12-*`, [runs/signoff-12.rst](runs/signoff-12.rst)); candidate
9447b5c before it is superseded ([runs/signoff-11.rst](runs/signoff-11.rst)).
Release 1.0 is commit d122aa2: the three 83.3 MHz revisions, signed off by
`signoff run --release` ([runs/release-1.0.rst](runs/release-1.0.rst)).
