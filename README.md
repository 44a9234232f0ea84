# swe_radon

`swe_radon` is the shear-wave speed estimator of a liver elastography
ultrasound SoC. It takes tracked axial displacement for one region of interest
(32 lateral positions by 128 time samples, 16-bit signed) on a 32-bit
valid/ready packet stream, sums it along straight trajectories for 64 trial
speeds and every configured start time, keeps the largest line sum of each
speed, and sends the best speed, refined by a parabola, with the whole profile
as a result packet. It is one flat hard block in sky130hd with sixteen
interpolation lanes and eight `sky130_sram_2kbyte_1rw1r_32x512_8` macros, full
scan in 8 chains and clock gating. It comes in two speed grades in one
outline: 83.3 MHz, in three revisions, and 100 MHz
(doc/integration.rst, section Speed grades).

![Routed layout](runs/route.png)

The routed base, core 4,920 x 1,229 um, the eight SRAMs rotated in one row
(run `route-5` of [runs/runs.csv](runs/runs.csv), commit c69e2d1). The clean
run of release 1.0 rebuilt this layout byte for byte, and the late changes
alter fewer than 100 cells of it.

## Release 1.1

Release 1.1 is commit cdd0126 on branch main (no tag); later commits change
notes and records, and one line of `scripts/figures.py` that finds a grade's
own build folder in its sign-off report (no layout or check changes). One `make signoff THREADS=4 SIGNOFF_FLAGS=--release`
from a clean checkout of it, with `build/` and `HOME` empty, gave in 70 minutes
([runs/signoff-12.rst](runs/signoff-12.rst), runs `signoff-12-*`):

    swe_radon: SIGNOFF PASS and own checks pass
    swe_radon-eco1: SIGNOFF PASS and own checks pass
    swe_radon-eco2: SIGNOFF PASS and own checks pass
    swe_radon_100: SIGNOFF PASS and own checks pass

All four configurations are signed off. The 100 MHz grade has release 1.0's
die, supply feeds and pin shapes (every signal pin drawn from
`flow/pins_release_1.0.tsv`, recorded from release 1.0's routed base), so it
drops into the same SoC floorplan; `make handoff` in the same checkout wrote
and checked the views of all four, the grade's pin table included.

| Figure | 83.3 MHz base (release 1.0) | 100 MHz grade |
| --- | --- | --- |
| Setup slack at ss, func | +1.329 ns | +0.883 ns |
| Hold slack | +0.099 ns | +0.055 ns |
| Flop skew ss / tt / ff | 0.326 / 0.173 / 0.128 ns | 0.286 / 0.179 / 0.123 ns |
| Power behind the IR drop | 122.6 mW | 148.9 mW |
| Cell area | 354,385 um2 | 364,124 um2 |
| Tree root / running maximum slack | 4.52 / 4.57 ns at 12.0 ns | 1.81 / 1.51 ns at 10.0 ns |

Runs `signoff-12-base` and `signoff-12-100` (commit cdd0126); the root and loop
slack from `make root-slack GRADE=100` on the layout that cdd0126 rebuilds
(DEF af666289, runs/grade-100.rst). The
grade's routed layout is [runs/route_100.png](runs/route_100.png) (run
`g100-pins-a`, commit 052686c, the same DEF af666289). An earlier candidate,
commit 9447b5c ([runs/signoff-11.rst](runs/signoff-11.rst)), also signed off,
but its 100 MHz pins were placed from the grade's own placement and failed
release 1.0's pin table; it is superseded.

Weak points of the grade, listed rather than hidden:
- Its flop skew at ss is 0.286 ns against the 0.30 ns bound. The clock balance
  steps were set on the grade's first placement; on the placement with release
  1.0's pins they needed larger buffer limits (runs/grade-100.rst), and no third
  placement was tried.
- Its hold slack in sign-off is +0.055 ns, against +0.087 ns before the pin
  change; the flow's own final report reads +0.011 ns at the `out_data` ports.
- The flow's own extraction takes the platform's via resistances; the hand-off
  views take the sign-off run's parasitics for that reason.

To rebuild from a clean checkout: `make signoff SIGNOFF_FLAGS=--release`, then
`make handoff` and `make figures`.

## Release 1.0

Release 1.0 is commit d122aa2 on branch main; it has no tag. Later commits up to 5c7c104 change only notes and records. All three revisions are signed off:

| Revision | Function | Meant for | Sign-off |
| --- | --- | --- | --- |
| `swe_radon` | line sum truncated, status bit 31 reads 0 | neither change approved | SIGNOFF PASS, own checks pass |
| `swe_radon-eco1` | line sum rounded to nearest | rounding approved, flag not | SIGNOFF PASS, own checks pass |
| `swe_radon-eco2` | rounding and the edge-peak flag in status bit 31 | both approved | SIGNOFF PASS, own checks pass |

One `make signoff` from a clean checkout of commit f10832c, with `build/`
empty and 4 threads, rebuilt the base to GDS, applied both late changes to a
snapshot of that base, and gave SIGNOFF PASS on all three configurations with
every own check passing, in 31 minutes ([runs/signoff-all.rst](runs/signoff-all.rst),
runs `signoff-all-base`, `signoff-all-eco1` and `signoff-all-eco2`).
`signoff run --release` then passed on each configuration at commit
d122aa2 ([runs/release-1.0.rst](runs/release-1.0.rst)), and
`signoff/pending` is empty. The late changes are scripted changes of the routed
base: eco1 adds 87 cells and removes 80, eco2 adds 96 and removes 81, and
neither moves a cell (0.34% and 0.38% against the 1% bound).

Two approvals are still outstanding outside the block: the rounding needs the
algorithm group's approval of the bias measurements from phantom data, and the
flag format needs host firmware's. Until then the base is the revision to
integrate (doc/integration.rst).

To rebuild the release from a clean checkout:

    make signoff SIGNOFF_FLAGS=--record   # base, eco1 and eco2 to GDS, sign-off and own checks
    make handoff                          # views of each revision in build/handoff/<revision>
    make figures                          # runs/figures.rst, runs/figures.md and runs/paths.rst

## Figures of each revision

From [runs/figures.md](runs/figures.md), written by `make figures` on the
routed databases of the clean sign-off run. Sign-off figures come from each
revision's sign-off report; congestion and the flow's own timing from
`flow/congestion.tcl` and `flow/paths.tcl`; skew and insertion per corner from
the clock tree check. The SRAM has only a typical Liberty view, so every figure
that rests on it (SRAM paths, power, IR drop) is an estimate.

| Revision | Sign-off run | Run table row | Commit | Verdict | Figures run | Commit | Layout measured |
| --- | --- | --- | --- | --- | --- | --- | --- |
| base | build/signoff/full | signoff-12-base | cdd0126 | PASS | build/figures/base | cdd0126 | DEF f09e0a25, as signed off |
| eco1 | build/signoff/eco1 | signoff-12-eco1 | cdd0126 | PASS | build/figures/eco1 | cdd0126 | DEF db3a032f, as signed off |
| eco2 | build/signoff/eco2 | signoff-12-eco2 | cdd0126 | PASS | build/figures/eco2 | cdd0126 | DEF 798bd4d9, as signed off |
| swe_radon_100 | build/signoff/full_100 | signoff-12-100 | cdd0126 | PASS | build/figures/swe_radon_100 | cdd0126 | DEF af666289, as signed off |

| Figure | Source | base | eco1 | eco2 | swe_radon_100 |
| --- | --- | --- | --- | --- | --- |
| Sign-off verdict | sign-off | PASS | PASS | PASS | PASS |
| Placed cells | sign-off | 25,483 | 25,490 | 25,499 | 27,196 |
| Cells added / resized / moved / removed | layout log | none (own layout) | 87 / 0 / 0 / 80 | 96 / 0 / 0 / 81 | none (own layout) |
| Changed cells, eco_changed_pct (%) | sign-off | none (own layout) | 0.34 | 0.38 | none (own layout) |
| Setup slack, func, ss / tt / ff (ns) | sign-off | 1.329 / 4.066 / 4.690 | 1.329 / 4.065 / 4.689 | 1.329 / 3.782 / 4.502 | 0.883 / 2.835 / 3.525 |
| Hold slack, func, ss / tt / ff (ns) | sign-off | 0.178 / 0.134 / 0.099 | 0.178 / 0.134 / 0.099 | 0.178 / 0.134 / 0.099 | 0.176 / 0.134 / 0.055 |
| Setup slack, shift, ss / tt / ff (ns) | sign-off | 4.905 / 8.138 / 9.491 | 4.882 / 8.128 / 9.485 | 4.814 / 8.087 / 9.456 | 2.558 / 6.009 / 7.419 |
| Hold slack, shift, ss / tt / ff (ns) | sign-off | 0.178 / 0.134 / 0.099 | 0.178 / 0.134 / 0.099 | 0.178 / 0.134 / 0.099 | 0.176 / 0.134 / 0.055 |
| Clock insertion, ss / tt / ff (ns) | sign-off | 3.592 / 1.983 / 1.294 | 3.593 / 1.983 / 1.294 | 3.590 / 1.982 / 1.293 | 3.730 / 2.053 / 1.344 |
| Clock skew (ns) | sign-off | 0.364 | 0.367 | 0.364 | 0.373 |
| Flop clock skew, ss / tt / ff (ns) | clock tree check | 0.326 / 0.173 / 0.128 | 0.328 / 0.174 / 0.128 | 0.325 / 0.172 / 0.128 | 0.286 / 0.179 / 0.123 |
| Flop insertion, mean, ss / tt / ff (ns) | clock tree check | 3.681 / 2.006 / 1.313 | 3.681 / 2.006 / 1.313 | 3.679 / 2.004 / 1.312 | 3.814 / 2.072 / 1.359 |
| Port register skew, ss / tt / ff (ns) | sign-off | 0.171 / 0.106 / 0.072 | 0.174 / 0.107 / 0.073 | 0.171 / 0.106 / 0.072 | 0.153 / 0.097 / 0.067 |
| Worst clock leaf slew at tt (ps) | sign-off | 121.5 | 121.5 | 121.5 | 112.8 |
| IR drop on VPWR, % / mV | sign-off | 0.602 / 10.8 | 0.603 / 10.9 | 0.603 / 10.9 | 0.725 / 13.0 |
| IR drop on VGND, % / mV | sign-off | 0.595 / 10.7 | 0.596 / 10.7 | 0.596 / 10.7 | 0.716 / 12.9 |
| Power behind the IR drop (mW) | sign-off | 122.6 | 122.6 | 122.6 | 148.9 |
| Global route overflow | figures | 0 | 1 track on 1 gcell, worst at (3663.9, 276.0) in the south strip (bank 5) | 0 | 0 |
| met1 usage, block / central / worst bank channel (%) | figures | 6.7 / 4.9 / 8.7 (channel 6-7) | 6.7 / 5.0 / 8.7 (channel 6-7) | 6.7 / 5.1 / 8.7 (channel 6-7) | 6.6 / 14.5 / 8.0 (channel 6-7) |
| met2 usage, block / central / worst bank channel (%) | figures | 6.4 / 7.7 / 23.6 (channel 6-7) | 6.4 / 7.7 / 23.6 (channel 6-7) | 6.4 / 7.7 / 23.6 (channel 6-7) | 6.9 / 22.6 / 23.0 (channel 1-2) |
| met3 usage, block / central / worst bank channel (%) | figures | 7.8 / 6.0 / 6.3 (channel 1-2) | 7.8 / 6.0 / 6.3 (channel 1-2) | 7.8 / 6.2 / 6.3 (channel 1-2) | 7.9 / 14.7 / 6.1 (channel 1-2) |
| met4 usage, block / central / worst bank channel (%) | figures | 6.9 / 12.9 / 32.8 (channel 1-2) | 6.9 / 12.9 / 32.8 (channel 1-2) | 6.9 / 13.2 / 32.8 (channel 1-2) | 7.0 / 20.9 / 33.6 (channel 1-2) |
| Hottest tile | figures | 62% (met3 76%) at (1766, 248) to (1794, 276), south strip (channel 2-3) | 62% (met3 75%) at (1766, 248) to (1794, 276), south strip (channel 2-3) | 62% (met3 75%) at (1766, 248) to (1794, 276), south strip (channel 2-3) | 61% (met3 84%) at (2208, 248) to (2236, 276), south strip (central channel) |
| Setup WNS / TNS at ss, func (ns) | figures | 1.071 / 0.000 | 1.071 / 0.000 | 1.071 / 0.000 | 0.699 / 0.000 |
| Setup WNS / TNS at ss, shift (ns) | figures | 4.799 / 0.000 | 4.779 / 0.000 | 4.702 / 0.000 | 2.446 / 0.000 |
| Hold WNS at ff, func (ns) | figures | 0.089 | 0.089 | 0.089 | 0.063 |
| Hold WNS at ff, shift (ns) | figures | 0.089 | 0.089 | 0.089 | 0.063 |

The worst setup path of every 83.3 MHz revision is the port 1 select of bank 6
(`u_addr_gen.hop_slope[6][0]` to `g_bank[6].u_bank.select1_n`, +1.071 ns at ss
with the flow's extraction, +1.329 ns in sign-off): 19 levels of lane address
arithmetic from channel 5-6 to the north strip above bank 6, so logic depth
limits it, not the wire or the clock. The worst hold path is a scan link in
bank 6's south strip (+0.089 ns at ff), where the capturing clock arrives
0.19 ns after the launching one. The three worst of each kind, mode and
revision, with their places on the floorplan, are in
[runs/paths.rst](runs/paths.rst). The one overflowing gcell of eco1 comes from a
fresh global route of its routed design, which the figures run makes to read
usage; eco1's detailed routing is clean (0 DRC markers in sign-off).

At 100 MHz the worst setup path is a lane interpolation of bank 6 (port 0,
base_fraction to value, 14 levels in channel 6-7, +0.699 ns with the flow's
extraction, +0.883 ns in sign-off), and the worst hold paths are short links
from the ingress staging rows into the active table in the south strip
(+0.063 ns at ff with the flow's extraction, +0.055 ns in sign-off).

## RTL freeze and outline

The RTL is frozen at commit 4417d8f: the first whole sign-off run asked for no
RTL change, and later RTL changes need a reason from a report, a review or a
failing test, named in their commit. The outline is frozen with it: core
4,920.16 x 1,229.44 um (10,696 sites by 452 rows), die 4,935.80 x 1,245.76 um
(the die area goal of the limits, at most 6,149,000 um2), which gives the
measured starting utilization of 44.1% against the 45% target after scan
replacement and placement repair.

## Targets and results

Against the specification, for the release. Runs are rows of
[runs/runs.csv](runs/runs.csv); `signoff-all` is the clean run of commit f10832c.

| Target | Specification | Measured | Run (commit) | State |
| --- | --- | --- | --- | --- |
| Setup at ss_100C_1v60, 5% OCV | 12.0 ns, 0.36 ns uncertainty | slack +1.329 ns (func), +4.814 to +4.905 ns (shift), TNS 0, every revision | signoff-all (f10832c) | met |
| Hold at ss, tt, ff | 0.05 ns uncertainty | slack +0.178, +0.134, +0.099 ns, every revision | signoff-all (f10832c) | met |
| Modes | func 12.0 ns, shift 40.0 ns | both timed at ss, tt, ff | signoff-all (f10832c) | met |
| Port budgets | in 4.8 ns, out 6.0 ns outside | `sdc` and `slack` pass; port skew 0.171 to 0.174 ns at ss | signoff-all (f10832c) | met |
| Throughput | process_cycles <= 16,640 | 16,419 (128 N + 35) | bench `test=workload` in signoff-all (f10832c) | met |
| Starting utilization | 45% (cells, taps, macros over core) | 44.1% placed | place-3 (3f3de10) | met (within 2%) |
| Outline | about 4:1, die area at most 6,149,000 um2 | 4,920.16 x 1,229.44 um core, 4.00; die 6,148,820 um2 | signoff-all (f10832c) | met, frozen |
| Routing layers | signals met1 to met4, met5 power | `routing` passes, 0 nets above met4 | signoff-all (f10832c) | met |
| Static IR drop | 3% per rail, 6 mW per SRAM added | 0.60% (10.8 to 10.9 mV) from the strap ends, at 122.6 mW, every revision | signoff-all (f10832c) | met |
| Clock tree | trunk with taps, skew and insertion reported | flop skew 0.33 / 0.17 / 0.13 ns, mean insertion 3.68 / 2.01 / 1.31 ns at ss / tt / ff; worst leaf slew 121.5 ps at tt | signoff-all (f10832c), runs/clock-skew-and-leaves.rst | met |
| DRC, LVS, antennas | clean | 0 markers, LVS passes, 0 antenna faults, every revision | signoff-all (f10832c) | met |
| Size | about 38,000 placed cells | 25,483 placed cells (base) | signoff-all (f10832c) | under plan at LANES = 16, see doc/plan.rst |
| Full scan, clock gating | 8 chains, gated clocks | 8 chains shift through in every revision; 107 clock gates | signoff-all (f10832c) | met |
| SRAM address and mask pins | kit limit 0.04 ns, met by no cell | 0.058 to 0.070 ns at ss, listed as macro pins | signoff-all (f10832c) | listed (R8) |
| Rounding ECO reserve | 3.0 ns on root and loop | slack against the 9.0 ns bound that keeps it: root +1.52 ns, loop +1.57 ns in the base; root +0.77 ns after eco1 (extracted, ss, `make eco1-root`) | eco1-layout-2 (6eec787), runs/eco1.rst | met |
| eco1, rounding | routed ECO, at most 1% cells added or moved, signed off | 87 added, 0 moved, 80 removed (0.34%); SIGNOFF PASS | signoff-all-eco1 (f10832c) | met |
| eco2, edge-peak flag | routed ECO, at most 1% cells added or moved, signed off | 96 added, 0 moved, 81 removed (0.38%); SIGNOFF PASS | signoff-all-eco2 (f10832c) | met |
| 100 MHz grade, setup at ss | 10.0 ns, 0.36 ns uncertainty | slack +0.883 ns, TNS 0; SIGNOFF PASS with --release | signoff-12-100 (cdd0126), runs/signoff-12.rst | met |
| 100 MHz grade, hold | 0.05 ns uncertainty | slack +0.055 ns | signoff-12-100 (cdd0126) | met |
| 100 MHz grade, port budgets | in 4.0 ns, out 5.0 ns outside | `sdc` and `slack` pass | signoff-12-100 (cdd0126) | met |
| 100 MHz grade, IR drop | 3% per rail, 7.2 mW per SRAM | `ir` passes at 148.9 mW | signoff-12-100 (cdd0126) | met |
| 100 MHz grade, clock tree | flop skew within 3% of 10.0 ns | 0.286 / 0.179 / 0.123 ns at ss / tt / ff | signoff-12-100 (cdd0126), runs/clock-skew-and-leaves_100.rst | met |
| 100 MHz grade, footprint | same die, pin positions and supply feeds as release 1.0 | die and supply feeds equal; all 90 signal pins drawn from release 1.0's shapes (`flow/pins_release_1.0.tsv`), the routed floorplan check and the hand-off pin table pass | signoff-12-100 (cdd0126), runs/signoff-12.rst | met |
| 100 MHz grade, root and loop reserve | slack stated | root +1.81 ns, loop +1.51 ns at 10.0 ns | `make root-slack GRADE=100` (cdd0126) | stated |

## Building and testing

The landing test, which CI runs from a clean checkout:

    make ci

It runs the reference model's self-test and checks the generated cases, the
sign-off command on the bench with coverage and mutants, synthesis, the
floorplan, scan insertion and global placement, the register-by-register
equivalence proof of the placed netlist against the RTL, the early sign-off
run on the placed design, the project's own floorplan, scan-shift and
four-state checks, the benches of both late changes, and for the 100 MHz grade
the bench at 10.0 ns, placement, the floorplan check and the early run.

The whole sign-off of every revision and grade:

    make signoff

It builds the base to GDS (each stage reruns when the content of its inputs
changes), takes a snapshot of it with `make eco-base`, applies both late
changes to that snapshot, builds the 100 MHz grade to GDS, and runs `signoff
run` on `signoff/swe_radon.toml`, `signoff/swe_radon-eco1.toml`,
`signoff/swe_radon-eco2.toml` and `signoff/swe_radon_100.toml`, each with its
own output folder, together with the equivalence, scan shift, four-state,
floorplan and clock tree checks of each. It prints one verdict line per
configuration and fails unless all four give SIGNOFF PASS and every own check
passes. `GRADE=100` selects the 100 MHz grade for any flow target (`make
finish GRADE=100`, `make check-clock-tree GRADE=100`, `make root-slack
GRADE=100`).

Other targets: `make synth`, `make place`, `make cts`, `make route`,
`make finish`, `make gds`, `make equiv`, `make lint`, `make scan-check`,
`make xcheck`, `make check-clock-tree`, `make record-clock-tree`, `make root-slack`,
`make handoff`, `make check-handoff-sdc`, `make figures`, and for
each late change `make eco1-bench`, `make eco1-layout`, `make eco1-signoff` and
the like (eco/README.rst). Build output goes to `build/`, which may be a link
to a cache folder.

## Tools

- `signoff`, the machine's sign-off command, configured in
  `signoff/swe_radon.toml` (and the late changes' `-eco1`, `-eco2`) with the
  specification's limits in `signoff/swe_radon.limits.toml`, and for the
  100 MHz grade in `signoff/swe_radon_100.toml` with
  `signoff/swe_radon_100.limits.toml`. Only SIGNOFF PASS is signed off.
- Synthesis, place and route, simulation and equivalence tools: see
  [tools/README.rst](tools/README.rst) for which tool runs each step and their
  versions.
- OpenSTA (`sta`, the stand-alone check of the hand-off SDCs), OpenROAD
  (pictures, timing queries), KLayout (GDS), Verilator (the
  testbench), Python 3 with NumPy (model and scripts), GNU make.
- The sky130A PDK with sky130_fd_sc_hd and sky130_sram_macros under
  `$PDK_ROOT`, and the sky130hd platform files under `$FLOW_HOME`.

## Layout of the repository

| Folder | Contents |
| --- | --- |
| `rtl/` | SystemVerilog, one module per file |
| `tb/` | top-level testbench, run script, SRAM simulation model |
| `model/` | bit-exact reference model, case generator, self-test |
| `tests/cases/` | generated test cases (by `model/gen_cases.py`) |
| `constraints/` | flow SDC and one SDC per sign-off mode, for each grade |
| `flow/` | floorplan, power grid, pins, scan, placement, clock, route, layout change, hand-off and figure scripts |
| `checks/` | own checks: floorplan and scan targets, scan shift, X check, clock tree and leaves |
| `scripts/` | SRAM run-time views, netlist report, figure tables, record merge |
| `signoff/` | sign-off configuration, locked limits, pending items |
| `doc/` | plan, interface specification, integration notes, design review |
| `runs/` | run table, run records, pictures and report excerpts |
| `tools/` | tool-specific make include, synthesis script, router hooks, versions |
