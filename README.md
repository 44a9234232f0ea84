# swe_radon

`swe_radon` is the shear-wave speed estimator of a liver elastography
ultrasound SoC. It sums tracked displacement of one region of interest (32
lateral positions by 128 samples) along straight trajectories for 64 trial
speeds and sends the best speed, refined by a parabola, with the whole profile.
It is one flat hard block in sky130hd with sixteen interpolation lanes, eight
512x32 SRAM macros, full scan and clock gating. One outline holds two speed
grades: 83.3 MHz in three revisions (the base and two late functional changes)
and 100 MHz. A compact derivative of the base at 83.3 MHz fits the next SoC's
4,100 x 1,025 um slot and carries spare cells, and both late changes land on
it in metal only, the flag on top of the rounding. A low-power revision of the base, `swe_radon_lp`, drops into
the base's slot ([doc/integration.rst](doc/integration.rst)).

![Routed layout](runs/route.png)

The picture is the routed base (run `route-5`, commit c69e2d1, core 4,920 x
1,229 um), which every release rebuilt byte for byte. Others in runs/: the
100 MHz grade (`route_100.png`, run `g100-pins-a`), the derivative with its 58
spare clusters (`route_compact_spares.png`, run `compact-9`), its metal-only
revisions (`route_compact-eco1.png`, run `compact-eco1-4`, and
`route_compact-eco2.png`, run `compact-eco2-5`, each with `_zoom.png` and the
rerouted nets marked), the
low-power revision's kept layout (`route_lp.png`, run `lp-c1`), and the clock
nets of the base (`clock_tree.png`) and of `lp-c1` (`clock_tree_lp.png`). Each
PNG names the DEF and commit that made it.

## Targets and results

Each column is measured in the sign-off run named in its first row (a row of
[runs/runs.csv](runs/runs.csv)), unless a cell names another run. Figures that
rest on the SRAM's typical-only Liberty view (SRAM paths, power, IR drop) are
estimates. `_compact` is `swe_radon_compact`, the derivative with spares,
`_c-eco1` and `_c-eco2` its metal-only revisions and `_lp` the low-power
revision.

| Target | Limit | `swe_radon` | `-eco1` | `-eco2` | `_100` | `_compact` | `_c-eco1` | `_c-eco2` | `_lp` |
| --- | --- | --- | --- | --- | --- | --- | --- | --- | --- |
| Run (commit b9141e9) | | signoff-20-base | signoff-20-eco1 | signoff-20-eco2 | signoff-20-100 | signoff-20-compact | signoff-20-compact-eco1 | signoff-20-compact-eco2 | signoff-20-lp |
| Sign-off with `--release` | SIGNOFF PASS | PASS | PASS | PASS | PASS | PASS | PASS | PASS | FAIL: power goal open |
| Setup slack, func / shift, ss (ns) | 12.0 ns (100 MHz: 10.0), 0.36 ns uncertainty, 5% OCV; shift 40.0 ns | +1.329 / +4.905 | +1.329 / +4.882 | +1.329 / +4.814 | +0.883 / +2.558 | +1.041 / +5.566 | +1.041 / +5.566 | +0.860 / +5.490 | +1.295 / +4.275 |
| Hold slack, ss / tt / ff (ns) | 0.05 ns uncertainty | 0.178 / 0.134 / 0.099 | 0.178 / 0.134 / 0.099 | 0.178 / 0.134 / 0.099 | 0.176 / 0.134 / 0.055 | 0.110 / 0.089 / 0.024 | 0.110 / 0.089 / 0.024 | 0.110 / 0.090 / 0.024 | 0.217 / 0.167 / 0.091 |
| Port budgets, port register skew at ss (ns) | in 4.8, out 6.0 ns (100 MHz: 4.0, 5.0) | met, 0.171 | met, 0.174 | met, 0.171 | met, 0.153 | met, 0.158 | met, 0.158 | met, 0.158 | met, 0.112 |
| Cycles per region | at most 16,640 | 16,419 | 16,419 | 16,419 | 16,419 | 16,419 | 16,419 | 16,419 | 16,419 |
| Die area (um2) | 6,149,000 (derivative 4,202,500) | 6,148,822 | 6,148,822 | 6,148,822 | 6,148,822 | 4,193,132 | 4,193,132 | 4,193,132 | 6,148,822 |
| Starting utilization | 45% (derivative 64 +- 2%) | 44.1% (place-3, 3f3de10) | as base | as base | 44.14% (placement log) | 64.30%, spares counted (placement log) | as `_compact` | as `_compact` | 44.40% (placement log) |
| Static IR drop, VPWR / VGND | 3% per rail, 6 mW per SRAM (100 MHz: 7.2) | 0.602 / 0.595% at 122.6 mW | 0.603 / 0.596% | 0.603 / 0.596% | 0.725 / 0.716% at 148.9 mW | 0.684 / 0.686% at 123.8 mW | 0.684 / 0.686% | 0.684 / 0.686% | 0.543 / 0.536% at 110.2 mW |
| Power on the workload at tt (mW) | `_lp` at most 110.0 | 122.6 | 122.6 | 122.6 | 148.9 | 123.8 | 123.8 | 123.8 | 110.2, missed |
| Flop skew, ss / tt / ff (ns) | 3% of the period | 0.326 / 0.173 / 0.128 | 0.328 / 0.174 / 0.128 | 0.325 / 0.172 / 0.128 | 0.286 / 0.179 / 0.123 | 0.304 / 0.188 / 0.126 | 0.304 / 0.188 / 0.126 | 0.303 / 0.188 / 0.125 | 0.304 / 0.192 / 0.129 |
| Routing on met1 to met4, DRC, LVS, antennas | clean | pass, 0 DRC | pass | pass | pass | pass, 0 DRC | pass | pass | pass, 0 DRC |
| Scan, clock gating | 8 chains | shift passes, 107 gates (signoff-all-base, f10832c) | shift passes | shift passes | shift passes | shift passes, 58 spare flops on the chains | shift passes | shift passes, flag on a spare flop | shift passes, 169 gates |
| Placed cells, cell area (um2) | about 38,000 cells | 25,483, 354,385 | 25,490, 354,446 | 25,499, 354,576 | 27,196, 364,124 | 29,257, 384,095 | 29,257, 384,095 | 29,257, 384,095 | 27,359, 372,875 |
| Spare cells | for a metal-only change | none | none | none | none | 928 in 58 clusters + 58 ties: 3.4% of cells, 2.6% of area | 1 `or2_2` taken, 927 left | 12 more taken, 915 left | none |
| Late change, cells | at most 1% | own layout | 87 added, 80 removed (0.34%) | 96 added, 81 removed (0.38%) | own layout | own layout | 0 added, removed, moved or resized; 1 spare used, 1 cut (0.007%) | 0 added, removed, moved or resized; 13 spares used with eco1's, 1 cut (0.05%) | own layout |
| Late change, wiring | | own layout | 283 nets rerouted | 345 nets rerouted | own layout | own layout | 4 nets rerouted; 7 masks remade (li1 to met3), met4 to met5 held | 32 nets rerouted on eco1 (36 against `_compact`); li1 to met3 remade again, met4 to met5 held | own layout |
| Tree root / loop slack (ns), `make root-slack` on the run's build | 9.0 ns bound at 83.3 MHz | +1.52 / +1.57 | +0.77 / +1.57 | +0.83 / +1.57 | +1.81 / +1.51 at 10.0 ns, no bound | +1.22 / +1.29 | +1.06 / +1.29; at 12.0 ns +4.06 / +4.29 | +1.06 / +1.29; at 12.0 ns +4.06 / +4.29 | +1.41 / +1.19 |

Congestion, clock insertion, the power of each by group and unit, the spares by
region and the revisions' changed layers are in [runs/figures.md](runs/figures.md),
and the worst paths in
[runs/paths.rst](runs/paths.rst). The derivative's spares and its metal-only
revisions are recorded in [runs/compact-spares.rst](runs/compact-spares.rst).

## Status

Release 1.7 signs off eight configurations from one `make signoff` but
`swe_radon_lp`. It adds `swe_radon_compact-eco2`, the edge-peak flag on
compact-eco1's routed layout in metal only, for a flag approved after eco1's
metal masks: 12 spares of clusters 25, 26, 27, 44 and 47 (4 `nor2_2`, 2
`nand2_2`, 2 `a21oi_2`, `or2_2`, `inv_4`, `and2_2` and the flag on
`sdfrtp_1` `spare_47_sdfrtp_1`, on an ungated leaf and its chain), 32 nets
rerouted, no cell added, moved, removed or resized, met4, via3, met5 and via4
held, and li1 to met3 made a second time (layout `compact-eco2-5`, signed off
as `signoff-20-compact-eco2`). Five touched nets reach met4, so they keep their
wiring and only their changed pins are routed
([runs/compact-spares.rst](runs/compact-spares.rst)). Setup falls to +0.860 ns
at ss, through `beat[2]`'s new load. The first mapping passed, so the two
fallbacks were counted but not laid out.

`swe_radon_lp` misses its power target after three valid attempts in release
1.6: `lp-c1` draws 110.16 mW on the workload against 110.0 mW, a miss that
stands in `signoff/pending`, and every other check passes
([runs/lp-c1.rst](runs/lp-c1.rst)). It is not signed off.

Open items and weak points:

- The rounding of eco1 waits for the algorithm group's approval of the bias
  measurements from phantom data, and the flag of eco2 for host firmware's.
- The capture test patterns were not generated again after either change, so
  the flag's and `out_data[31]`'s capture responses are stale (E3); the shift
  patterns stay valid. eco1's other two mappings were laid out, not signed
  off.
- The derivative's hold slack is +0.024 ns at ff, traced to gate branches on
  different taps (design review F21), and its revisions keep it.
- The SRAM gates' bound of 18 ns on a selected macro's low phase and the
  saving rest on the macro's netlist and typical-only Liberty, not on a
  simulation with a stopped clock; `_lp`'s port 0 SRAM clock pins see 226 to
  243 ps at tt, beyond those tables, so their hold figures are estimates (H8).
- The RTL runs from random and all-one power-up values drop the block's own
  assertions, which compare with past values before the first reset.
- The 100 MHz grade's flop skew margin is 0.014 ns (F15).
- The released layouts keep the router's extraction so that they rebuild byte
  for byte; `make rc-compare` compares only that extraction.
- The SRAM address and mask pins reach 0.058 to 0.070 ns at ss against the
  kit's 0.04 ns, which no sky130hd cell meets (R8).
- At 16 lanes the block has fewer cells than the planned 38,000.

## Building and testing

`make ci` is the landing test that CI runs: the reference model, the testbench
with coverage and mutants, synthesis to global placement, the base netlist's
frozen sum, equivalence, the early sign-off run, our floorplan, scan and
four-state checks, the testbench from random and all-one power-up values on the
base's and the revision's RTL, the benches of
both late changes, the 100 MHz grade's bench, placement and early run, and the
compact derivative's placement, floorplan and spare checks and early run, and the
low-power revision's bench and held-value check.

`make signoff` builds every configuration to GDS, signs each off with
`signoff run` and our checks, and fails unless all eight give SIGNOFF PASS (add
`SIGNOFF_FLAGS=--release` for a release). `make handoff` then writes and checks
the views of each in `build/handoff/`, and `make figures` writes
runs/figures.md, runs/figures.rst and runs/paths.rst. `GRADE=100` selects the
100 MHz grade, `GRADE=compact` the derivative and `GRADE=lp` the low-power
revision, and the late changes have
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

Release 1.7 is commit b9141e9 (no tag): the seven configurations of release
1.6 and `swe_radon_compact-eco2`. `make signoff THREADS=6
SIGNOFF_FLAGS=--release` from a clean checkout took 100 min 35 s (runs
`signoff-20-*`, [runs/signoff-20.rst](runs/signoff-20.rst)) and rebuilt every
layout byte for byte (DEFs f09e0a25, db3a032f, 798bd4d9, af666289, 83f07f70,
e62efe7f, 7709cccc for `_c-eco2` and 311b95d6 for `_lp`):

    swe_radon: SIGNOFF PASS and own checks pass
    swe_radon-eco1: SIGNOFF PASS and own checks pass
    swe_radon-eco2: SIGNOFF PASS and own checks pass
    swe_radon_100: SIGNOFF PASS and own checks pass
    swe_radon_compact: SIGNOFF PASS and own checks pass
    swe_radon_compact-eco1: SIGNOFF PASS and own checks pass
    swe_radon_compact-eco2: SIGNOFF PASS and own checks pass
    swe_radon_lp: NOT SIGNED OFF (power goal, 110.16 mW against 110.0; own checks pass)

`make handoff-compact-eco2` and its SDC check passed in the release checkout,
against release 1.2's pin table of the derivative; the other configurations
keep their hand-off, with the same DEFs.

Earlier releases: 1.6 is fa2da09 (`signoff-19-*`, `swe_radon_lp` as `lp-c1`),
1.5 is 4ca086d (`signoff-18-*`), 1.4 is 7fb6b2e (`signoff-17-*`), 1.3 is
66c7592 (`signoff-16-*`), 1.2 is e136c3d (`signoff-14-*`), 1.1 is cdd0126
(`signoff-12-*`) and 1.0 is d122aa2
([runs/release-1.0.rst](runs/release-1.0.rst)).
