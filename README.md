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

![Routed layout](runs/route.png)

The routed block, core 4,920 x 1,229 um, the eight SRAMs rotated in one row
(run `route-5` of [runs/runs.csv](runs/runs.csv), commit c69e2d1).

**Status.** The base revision `swe_radon` gives SIGNOFF PASS (run
`signoff-5`, configuration of commit 18e19c2 on the layout of commit c69e2d1;
[runs/signoff-5.rst](runs/signoff-5.rst)). `make signoff` from a clean checkout of
commit 591d5c3 rebuilt the same layout, gave SIGNOFF PASS with the same figures
and passed every own check in 20.5 minutes
([runs/signoff-clean.rst](runs/signoff-clean.rst)). The first late change, `swe_radon-eco1` (round to nearest), is a
scripted change of the routed base and gives SIGNOFF PASS
([runs/eco1.rst](runs/eco1.rst)). The second, `swe_radon-eco2` (edge-peak
flag), is built, proved equivalent and passes its bench and scan shift, but its
sign-off fails on the clock slew of the leaf its new flop joined (157.9 ps
against 150 ps at tt, `signoff/pending`), so eco2 is **not signed off**.

## RTL freeze and outline

The RTL is frozen at commit 4417d8f: the first whole sign-off run asked for no
RTL change, and later RTL changes need a reason from a report, a review or a
failing test, named in their commit. The outline is frozen with it: core
4,920.16 x 1,229.44 um (10,696 sites by 452 rows), die 4,935.80 x 1,245.76 um,
which gives the measured starting utilization of 44.1% against the 45% target
after scan replacement and placement repair.

## Targets and results

Figures of the base revision. Those that rest on the SRAM's typical-only
Liberty carry a 10% derate and are estimates. The block is flat, so the
sign-off timing is the flat timing.

| Target | Specification | Measured | Run (commit) | State |
| --- | --- | --- | --- | --- |
| Setup at ss_100C_1v60, 5% OCV | 12.0 ns, 0.36 ns uncertainty | slack +1.329 ns (func), +4.905 ns (shift), TNS 0 | signoff-5 (c69e2d1) | met |
| Hold at ss, tt, ff | 0.05 ns uncertainty | slack +0.178, +0.134, +0.099 ns | signoff-5 (c69e2d1) | met |
| Modes | func 12.0 ns, shift 40.0 ns | both timed at ss, tt, ff | signoff-5 (c69e2d1) | met |
| Port budgets | in 4.8 ns, out 6.0 ns outside | `sdc` and `slack` pass; port skew 0.171 ns | signoff-5 (c69e2d1) | met |
| Throughput | process_cycles <= 16,640 | 16,419 (128 N + 35) | bench `test=workload` (signoff-5) | met |
| Starting utilization | 45% (cells, taps, macros over core) | 44.1% placed, 44.5% routed | place-3 (3f3de10), signoff-5 | met (within 2%) |
| Outline | about 4:1 | 4,920.16 x 1,229.44 um core, 4.00 | signoff-5 (c69e2d1) | met, frozen |
| Routing layers | signals met1 to met4, met5 power | `routing` passes, 0 nets above met4 | signoff-5 (c69e2d1) | met |
| Static IR drop | 3% per rail, 6 mW per SRAM added | 0.60% (10.8 mV) from the strap ends, at 122.6 mW | signoff-5 (c69e2d1) | met |
| Clock tree | trunk with taps, skew and insertion reported | skew 0.33 / 0.17 / 0.13 ns, insertion 3.68 / 2.01 / 1.31 ns at ss / tt / ff | route-5 (c69e2d1), runs/clock_tree.rst | met |
| DRC, LVS, antennas | clean | 0 markers, LVS passes, 0 antenna faults | signoff-5 (c69e2d1) | met |
| Size | about 38,000 placed cells | 25,483 placed cells | signoff-5 (c69e2d1) | under plan at LANES = 16, see doc/plan.rst |
| Full scan, clock gating | 8 chains, gated clocks | 8 chains of 938 or 939 shift through; 107 clock gates | scan-check (c69e2d1) | met |
| SRAM address and mask pins | kit limit 0.04 ns, met by no cell | 0.058 to 0.070 ns at ss, listed as macro pins | signoff-5 (18e19c2) | listed (R8) |
| Rounding ECO reserve | 3.0 ns on root and loop | 3.8 / 4.2 ns routed | route-5 (c69e2d1), eco/README.rst | met |
| eco1, rounding | routed ECO, at most 1% cells added or moved, signed off | 222 cells added (0.87%), 0 moved; setup +1.329 ns, hold +0.099 ns; SIGNOFF PASS | eco1-signoff (f2c6787) | met |
| eco2, edge-peak flag | routed ECO, at most 1% cells added or moved, signed off | 96 cells added (0.38%), 0 moved; clock slew 157.9 ps at tt on one leaf | eco2-signoff (f2c6787) | open |

## Building and testing

The landing test, which CI runs from a clean checkout:

    make ci

It runs the reference model's self-test and checks the generated cases, the
sign-off command on the bench with coverage and mutants, synthesis, the
floorplan, scan insertion and global placement, the register-by-register
equivalence proof of the placed netlist against the RTL, the early sign-off
run on the placed design, and the project's own floorplan, scan-shift and
four-state checks. It takes about eight minutes on 4 threads.

The whole flow to GDS and the sign-off, with the own checks on the routed
netlist:

    make signoff

It runs the flow's stages as needed (each stage reruns when the content of its
inputs changes) and `signoff run signoff/swe_radon.toml`, then the floorplan,
clock tree, scan shift and four-state checks. Only SIGNOFF PASS with all of
these passing is signed off.

Other targets: `make synth`, `make place`, `make cts`, `make route`,
`make finish`, `make gds`, `make equiv`, `make lint`, `make scan-check`,
`make xcheck`, `make check-clock-tree`, and the late changes' `make eco1-bench`
and `make eco2-bench`. Build output goes to `build/`,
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
