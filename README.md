# swe_radon

`swe_radon` is the shear-wave speed estimator of a liver elastography
ultrasound SoC. It takes tracked axial displacement for one region of interest
(32 lateral positions by 128 time samples, 16-bit signed) on a 32-bit
valid/ready packet stream, sums it along straight trajectories for 64 trial
speeds and every configured start time, keeps the largest line sum of each
speed, and sends the best speed, refined by a parabola, with the whole profile
as a result packet. It is one flat hard block in sky130hd at 83.3 MHz with
sixteen interpolation lanes and eight `sky130_sram_2kbyte_1rw1r_32x512_8`
macros, full scan in 8 chains and clock gating.

![Placed layout](runs/place.png)

The placed block, 4,920 x 1,229 um core, the eight SRAMs rotated in one row
(run `place-3` of [runs/runs.csv](runs/runs.csv), commit 3f3de10).

**Status: not signed off.** The base revision is placed; the clock tree,
routing and the whole sign-off run are under way, and neither late change has
been made. Open items stand in `signoff/pending` and the table below.

## RTL freeze and outline

The RTL is frozen at commit 4417d8f: the first whole sign-off run asked for no
RTL change, and later RTL changes need a reason from a report, a review or a
failing test, named in their commit. The outline is frozen with it: core
4,920.16 x 1,229.44 um (10,696 sites by 452 rows), die 4,935.80 x 1,245.76 um,
which gives the measured starting utilization of 44.1% against the 45% target
after scan replacement and placement repair.

## Targets and results

| Target | Specification | Measured | Run (commit) | State |
| --- | --- | --- | --- | --- |
| Clock at ss_100C_1v60, OCV 5% | 12.0 ns | WNS +0.283 ns, TNS 0, placed, ideal clocks | place-3 (3f3de10) | open until routed sign-off |
| Setup / hold uncertainty | 0.36 / 0.05 ns | in every SDC; early sign-off `sdc` passes | ci (e4c876c) | met in constraints |
| Hold at ff_n40C_1v95 | no violation | not measured yet | | open |
| Modes | func 12.0 ns, shift 40.0 ns | both SDCs pass early sign-off | ci (e4c876c) | met in constraints |
| Port budgets | in 4.8 ns, out 6.0 ns outside | `at_mean_arrival`, early `sdc` passes | ci (e4c876c) | open until routed |
| Throughput | process_cycles <= 16,640 | 16,419 (128 N + 35) | bench `test=workload` (e4c876c) | met |
| Starting utilization | 45% (cells, taps, macros over core) | 44.08% | place-3 (3f3de10) | met (within 2%) |
| Outline | about 4:1 | 4,920.16 x 1,229.44 um, 4.00 | place-3 (3f3de10) | met, frozen at RTL freeze |
| Routing layers | signals met1 to met4, met5 power | floorplan check passes | ci (e4c876c) | met at placement |
| Static IR drop | 3% per rail, 6 mW per SRAM | 0.74% estimate from the router's own analysis | place stage (cc302e3) | open until sign-off `ir` |
| Size | about 38,000 placed cells | 24,385 placed cells | place-3 (3f3de10) | under plan at LANES = 16, see doc/plan.rst |
| Full scan | 8 chains | 8 chains of 938 or 939, all shift | scan-check (e4c876c) | met |
| Rounding ECO reserve | 3.0 ns on root and loop | 5.8 / 5.4 ns | place-3 (3f3de10) | met at placement |
| Late changes (rounding, edge-peak flag) | routed ECOs, signed off | not started | | open |

Figures that rest on the SRAM's typical-only Liberty carry a 10% derate and
are estimates. The block is flat, so sign-off's timing is the flat timing.

## Building and testing

The landing test, which CI runs from a clean checkout:

    make ci

It runs the reference model's self-test and checks the generated cases, the
sign-off command on the bench with coverage and mutants, synthesis, the
floorplan, scan insertion and global placement, the equivalence proof of the
placed netlist against the RTL, the early sign-off run on the placed design, and
the project's own floorplan, scan-shift and four-state checks. It takes about
five minutes on 4 threads.

Other targets: `make synth`, `make place`, `make picture`, `make eqcheck`,
`make lint`, `make scan-check`, `make xcheck`. Build output goes to `build/`,
which may be a link to a cache folder.

## Tools

- `signoff`, the machine's sign-off command, configured in
  `signoff/swe_radon.toml` with the specification's limits in
  `signoff/swe_radon.limits.toml`. Only SIGNOFF PASS is signed off.
- Synthesis, place and route, simulation and equivalence tools: see
  [tools/README.rst](tools/README.rst) for which tool runs each step and their
  versions.
- OpenROAD (pictures, timing queries), KLayout (GDS), Verilator (the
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
| `constraints/` | flow SDC and one SDC per sign-off mode |
| `flow/` | floorplan, power grid, pins, scan, placement, clock, route scripts |
| `checks/` | own checks: floorplan and scan targets, scan shift, X check |
| `scripts/` | SRAM run-time views, netlist report |
| `signoff/` | sign-off configuration, locked limits, pending items |
| `doc/` | plan, interface specification, integration notes, design review |
| `runs/` | run table, run records, pictures and report excerpts |
| `tools/` | tool-specific make include, synthesis script, versions |
