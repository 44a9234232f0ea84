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
the base's slot, and the double-rate derivative `swe_radon_x2` (sixteen 256x32
SRAMs in two rows, 32 lanes, one line a cycle) fills the 5,640 x 1,410 um slot
of the SoC with the two-dimensional shear-wave map, with half the base's
processing time and 1.80 times its region rate in sustained use
([doc/integration.rst](doc/integration.rst)).

![Routed layout](runs/route.png)

The picture is the routed base (run `route-5`, commit c69e2d1, core 4,920 x
1,229 um), which every release rebuilt byte for byte. Others in runs/: the
100 MHz grade (`route_100.png`, run `g100-pins-a`), the derivative with its 58
spare clusters (`route_compact_spares.png`, run `compact-9`), its metal-only
revisions (`route_compact-eco1.png`, run `compact-eco1-4`, and
`route_compact-eco2.png`, run `compact-eco2-5`, each with `_zoom.png` and the
rerouted nets marked), the
low-power revision's kept layout (`route_lp.png`, run `lp-c1`), the double-rate
derivative (`place_x2.png`, `route_x2.png`, `clock_tree_x2.png`, run `x2-3`),
and the clock nets of the base (`clock_tree.png`) and of `lp-c1`
(`clock_tree_lp.png`). Each PNG names the DEF and commit that made it.

## Targets and results

Each column is measured in the sign-off run of its first row (a row of
[runs/runs.csv](runs/runs.csv)) unless a cell names another run. Figures that
rest on the SRAM's typical-only Liberty (SRAM paths, power, IR) are estimates.
`_compact` is the compact derivative, `_c-eco1` and `_c-eco2` its metal-only
revisions, `_lp` the low-power revision and `_x2` the double-rate derivative.
The region period is not measured by a run: it follows from the processing
cycles by the interface specification's rule (section "Throughput"), since the
next region's 2,048 payload beats load only after processing.

| Target | Limit | `swe_radon` | `-eco1` | `-eco2` | `_100` | `_compact` | `_c-eco1` | `_c-eco2` | `_lp` | `_x2` |
| --- | --- | --- | --- | --- | --- | --- | --- | --- | --- | --- |
| Run (commit 19d726b) | | signoff-21-base | -eco1 | -eco2 | -100 | -compact | -compact-eco1 | -compact-eco2 | -lp | -x2 |
| `--release` | SIGNOFF PASS | PASS | PASS | PASS | PASS | PASS | PASS | PASS | FAIL: power goal | FAIL: locked bench's rate, see Status |
| Setup, func / shift, ss (ns) | 12.0 ns (`_100`: 10.0), 0.36 ns unc., 5% OCV; shift 40.0 | +1.329 / +4.905 | +1.329 / +4.882 | +1.329 / +4.814 | +0.883 / +2.558 | +1.041 / +5.566 | +1.041 / +5.566 | +0.860 / +5.490 | +1.295 / +4.275 | +0.588 / +1.855 |
| Hold, ss / tt / ff (ns) | 0.05 ns unc. | 0.178 / 0.134 / 0.099 | as base | as base | 0.176 / 0.134 / 0.055 | 0.110 / 0.089 / 0.024 | as `_compact` | 0.110 / 0.090 / 0.024 | 0.217 / 0.167 / 0.091 | 0.330 / 0.129 / 0.045 |
| Port budgets, port skew at ss (ns) | in 4.8, out 6.0 (`_100`: 4.0, 5.0) | met, 0.171 | met, 0.174 | met, 0.171 | met, 0.153 | met, 0.158 | met, 0.158 | met, 0.158 | met, 0.112 | met, 0.112 |
| Processing cycles, full region (`process_cycles`) | 16,640 (`_x2`: 8,448) | 16,419 | 16,419 | 16,419 | 16,419 | 16,419 | 16,419 | 16,419 | 16,419 | 8,227 (`make x2-bench`, `x2-v1`, 3369b68) |
| Region period in sustained use (cycles) | none; 2,048 + processing | 18,467 | 18,467 | 18,467 | 18,467 | 18,467 | 18,467 | 18,467 | 18,467 | 10,275 |
| Die area (um2) | 6,149,000 (`_compact` 4,202,500, `_x2` 7,952,400) | 6,148,822 | as base | as base | as base | 4,193,132 | as `_compact` | as `_compact` | as base | 7,945,971 |
| Starting utilization | 45% (`_compact` 64 +- 2%, `_x2` 45 +- 2%) | 44.1% | as base | as base | 44.14% | 64.30% | as `_compact` | as `_compact` | 44.40% | 46.68% (`x2-1`, 265f59a) |
| Static IR, VPWR / VGND | 3% a rail, 6 mW a SRAM (`_100`: 7.2) | 0.602 / 0.595% at 122.6 mW | 0.603 / 0.596% | 0.603 / 0.596% | 0.725 / 0.716% at 148.9 mW | 0.684 / 0.686% at 123.8 mW | as `_compact` | as `_compact` | 0.543 / 0.536% at 110.2 mW | not signed off; own estimate 0.776 / 0.759% at 208.0 mW (`x2-p1`, a897abe) |
| Power, workload at tt (mW) | `_lp` at most 110.0 | 122.6 | 122.6 | 122.6 | 148.9 | 123.8 | 123.8 | 123.8 | 110.2, missed | own estimate 208.0 (`x2-p1`, a897abe) |
| Flop skew, ss / tt / ff (ns) | 3% of the period | 0.326 / 0.173 / 0.128 | 0.328 / 0.174 / 0.128 | 0.325 / 0.172 / 0.128 | 0.286 / 0.179 / 0.123 | 0.304 / 0.188 / 0.126 | as `_compact` | 0.303 / 0.188 / 0.125 | 0.304 / 0.192 / 0.129 | 0.284 / 0.196 / 0.146 |
| met1 to met4, DRC, LVS, antennas | clean | pass | pass | pass | pass | pass | pass | pass | pass | pass |
| Scan, clock gating | 8 chains | shift passes, 107 gates | passes | passes | passes | passes, 58 spare flops | passes | passes, flag on a spare flop | passes, 169 gates | passes, chains of 1,339 and 1,340 |
| Placed cells, cell area (um2) | `_x2` at most 80,000 cells | 25,483, 354,385 | 25,490, 354,446 | 25,499, 354,576 | 27,196, 364,124 | 29,257, 384,095 | as `_compact` | as `_compact` | 27,359, 372,875 | 43,760, 562,344 |
| Spare cells | for metal-only changes | none | none | none | none | 928 in 58 clusters | 1 taken | 13 taken, 915 left | none | 1,856 in 116 clusters |
| Late change, cells / wiring | at most 1% | own layout | 87 added, 80 removed; 283 nets | 96 added, 81 removed; 345 nets | own layout | own layout | 1 spare, 1 cut; 4 nets, li1 to met3 | 13 spares; 32 nets, li1 to met3 | own layout | own layout |
| Root / loop slack, `make root-slack` (ns) | 9.0 ns bound | +1.52 / +1.57 | +0.77 / +1.57 | +0.83 / +1.57 | +1.81 / +1.51 at 10.0 | +1.22 / +1.29 | +1.06 / +1.29 | +1.06 / +1.29 | +1.41 / +1.19 | +1.11 / +2.07, both rows' roots |

Congestion, clock insertion, the power of each by group and unit, the spares by
region and the revisions' changed layers are in [runs/figures.md](runs/figures.md),
and the worst paths in
[runs/paths.rst](runs/paths.rst). The derivative's spares and its metal-only
revisions are recorded in [runs/compact-spares.rst](runs/compact-spares.rst).

## Status

Release 1.8 adds `swe_radon_x2`, the base's function on sixteen
`sky130_sram_1kbyte_1rw1r_32x256_8` with 32 lanes: one line a cycle, 8,227
cycles of processing a full region against 16,419, and in sustained use a region
every 10,275 cycles against 18,467 (1.80 times the base's region rate), in a
5,639.6 x 1,409.0 um die (plan section "Double-rate derivative", review X1 to
X13, runs [runs/x2.rst](runs/x2.rst)). It is the same RTL with `SWE_DOUBLE_RATE`
defined; the base's netlist keeps its sum and every released layout rebuilt
byte for byte. Its layout routes clean and passes timing, DRC, LVS, antennas,
equivalence and our checks, but it is **not signed off**: the locked bench
holds the base's rate (in_ready low for 128 edges a start time, the 16-lane
cycle counts), so every run fails on the derivative, and sign-off's bench,
coverage, mutants, gate simulation, power, IR and cycle goal fail with it
(`signoff/pending`). A copy of the bench with the derivative's three rate
figures and its own cases (`make x2-bench`) passes 13 of 14 runs, and 10 of 10
mutants of its changed RTL are killed; our own power and IR estimate
(`make x2-power-estimate`) gives 208.0 mW and 0.78% drop, and that power over
a full region's processing time is 20.5 uJ against the base's 24.2 uJ.

`swe_radon_lp` stays not signed off at 110.16 mW against 110.0 mW after three
valid attempts ([runs/lp-c1.rst](runs/lp-c1.rst)).

Open items and weak points:

- x2: its SoC asks for twice the base's region rate. The derivative halves the
  processing time, but loading is not shortened, so in sustained use it gives
  1.80 times the base's region rate (10,275 cycles a region against 18,467).
- x2: power and IR are our estimate, not sign-off's, and there is no coverage
  figure; `reset_out` of the rate bench fails on its own timing (its third
  reset lands after the derivative's result), and `reset_out_x2` covers its
  intent; utilization is 46.68% against a ceiling of 47%; the channel-index
  mutants cannot be killed.
- The proof of `_x2`'s layout netlist decides a difference on a gather mutant,
  but its tree and loop mutants end undecided. `_c-eco2`'s flag mutant is
  decided only against a reference whose registers pair by name.
- eco1 and eco2 wait for the algorithm group's and host firmware's approval.
  Capture patterns were not generated again after them (E3).
- `_compact`'s hold at ff is +0.024 ns (F21); `_100`'s skew margin 0.014 ns
  (F15); SRAM pins reach 0.058 to 0.070 ns against the kit's 0.04 ns (R8);
  `_lp`'s SRAM gate figures rest on typical-only Liberty (H8).
- RTL runs from random power-up values drop the block's own assertions.
- The released layouts keep the router's extraction (`make rc-compare`).

## Building and testing

`make ci` is the landing test that CI runs: the reference model, the testbench
with coverage and mutants, synthesis to global placement, the base netlist's
frozen sum, equivalence, the early sign-off run, our floorplan, scan and
four-state checks, the testbench from random and all-one power-up values on the
base's and the revision's RTL, the benches of
both late changes, the 100 MHz grade's bench, placement and early run, and the
compact derivative's placement, floorplan and spare checks and early run, and the
low-power revision's bench and held-value check, and the double-rate
derivative's locked-bench misses, rate bench, mutants, placement and early run.

`make signoff` builds every configuration to GDS, signs each off with
`signoff run` and our checks, and fails unless all nine give SIGNOFF PASS (add
`SIGNOFF_FLAGS=--release` for a release). `make handoff` then writes and checks
the views of each in `build/handoff/`, and `make figures` writes
runs/figures.md, runs/figures.rst and runs/paths.rst. `GRADE=100` selects the
100 MHz grade, `GRADE=compact` the derivative, `GRADE=lp` the low-power
revision and `GRADE=x2` the double-rate derivative, and the late changes have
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

Release 1.8 is commit 19d726b (no tag). `make signoff THREADS=6
SIGNOFF_FLAGS=--release` from a clean checkout took 120 min 2 s (runs
`signoff-21-*`, [runs/signoff-21.rst](runs/signoff-21.rst)) and rebuilt every
released layout byte for byte (DEFs f09e0a25, db3a032f, 798bd4d9, af666289,
83f07f70, e62efe7f, 7709cccc, 311b95d6) and `_x2` as 937c38bc:

    swe_radon: SIGNOFF PASS and own checks pass
    swe_radon-eco1: SIGNOFF PASS and own checks pass
    swe_radon-eco2: SIGNOFF PASS and own checks pass
    swe_radon_100: SIGNOFF PASS and own checks pass
    swe_radon_compact: SIGNOFF PASS and own checks pass
    swe_radon_compact-eco1: SIGNOFF PASS and own checks pass
    swe_radon_compact-eco2: SIGNOFF PASS and own checks pass
    swe_radon_lp: NOT SIGNED OFF (power goal, 110.16 mW against 110.0; own checks pass)
    swe_radon_x2: NOT SIGNED OFF (the locked bench's rate: bench, coverage, mutants,
      gatesim, power, ir, goals; 23 checks and own checks pass)

Earlier releases: 1.7 is b9141e9 (`signoff-20-*`), 1.6 fa2da09, 1.5 4ca086d,
1.4 7fb6b2e, 1.3 66c7592, 1.2 e136c3d, 1.1 cdd0126 and 1.0 d122aa2
([runs/release-1.0.rst](runs/release-1.0.rst)).
