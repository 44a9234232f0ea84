run,date,commit,stage reached,WNS ns,TNS ns,hold WNS ns,overflow,DRC count,cell area um2,note
synth-lanes16,2026-12-22,7250f71,synthesis,,,,,,258059,"20,439 cells, LANES = 16 chosen (runs/synth-lanes.rst)"
place-1,2026-12-22,978d620,global placement,-1.20,-51.8,,0,,327971,scan_en and test_mode paths against whole-cell bounds (runs/place-derate.rst)
place-2,2026-12-22,65dca74,global placement,-1.086,-3.02,,0,,328212,ripple adders in lanes and address stages
place-3,2026-12-22,3f3de10,global placement,0.283,0,,0,,329510,synthesis derate 0.20; loop and root keep 5.4 ns
route-1,2026-12-22,96a07e9,GDS,0.986,0,0.098,44,0,354551,"trunk with taps, taps unbalanced, skew 1.66 ns at ss; flow's extraction (runs/clock-tree.rst)"
route-2,2026-12-22,50db5b4,sign-off,0.747,0,0.086,39,9,355590,"taps balanced, skew 0.31 ns; SIGNOFF FAIL on rtl, drc, clocks, electrical, record (runs/signoff-1.rst)"
route-3,2026-12-22,c09718a,partial sign-off,1.239,0,0.103,0,0,358550,"SRAM clock leaf buffers, buf_12 at SRAM pins, npc.2 padding, 0.10 route adjustment; electrical only failed (runs/signoff-2.rst)"
route-4,2026-12-23,9d8935c,sign-off,0.689,0,0.100,0,0,356869,"repair margins 20%; SIGNOFF FAIL on electrical only: SRAM pin slew at ss and one SRAM output load (runs/signoff-3.rst)"
route-5,2026-12-23,c69e2d1,sign-off,1.329,0,0.099,0,0,354385,"diodes before repair, 30% load margin, SRAM pin nets held; SIGNOFF FAIL on electrical only: 176 SRAM pins at 0.058 to 0.070 ns at ss (runs/signoff-4.rst)"
signoff-5,2026-12-23,18e19c2,sign-off,1.329,0,0.099,0,0,354385,"SRAM address and mask pins listed as macro pins; SIGNOFF PASS (runs/signoff-5.rst)"
signoff-clean,2026-12-23,591d5c3,sign-off,1.329,0,0.099,0,0,354385,"make signoff from a clean checkout, 20.5 min; SIGNOFF PASS and own checks pass (runs/signoff-clean.rst)"
eco1-layout-1,2026-12-23,91391d3,layout change,1.071,0,0.089,,0,354469,"222 cells added (0.87%), 0 moved, 210 removed; equivalent to the eco1 RTL; scan shift pass; sign-off run not ended (runs/eco1.rst)"
eco2-layout-1,2026-12-23,91391d3,layout change,1.071,0,0.089,,0,354485,"254 cells added (0.99%), 0 moved, 205 removed; equivalent to the eco2 RTL; scan shift pass with the flag in chain 3; sign-off not run (runs/eco2.rst)"
eco2-layout-2,2026-12-23,6972ec5,layout change,0.802,0,0.089,,0,354410,"nets matched by value as well as structure: 97 cells added (0.38%), 0 moved, 81 removed; equivalent to the eco2 RTL; scan shift pass; sign-off not run (runs/eco2.rst)"
eco1-signoff-1,2026-12-23,6972ec5,sign-off,1.329,0,0.099,0,0,354650,"layout of eco1-layout-1; 29 checks pass, SIGNOFF FAIL on record only (no row for swe_radon-eco1 in runs/signoff.csv); 222 added, 0 moved, eco_changed_pct 0.87 (runs/eco1.rst)"
eco1-signoff,2026-12-23,f2c6787,sign-off,1.329,0,0.099,0,0,354650,"eco1 layout change, 222 cells added (0.87%); SIGNOFF PASS (runs/eco1.rst)"
eco2-signoff,2026-12-23,f2c6787,sign-off,1.329,0,0.099,0,0,,"eco2 layout change, 96 cells added; SIGNOFF FAIL on clock slew at tt, 157.9 ps on the new flop's leaf (runs/eco2.rst)"
eco1-layout-2,2026-12-23,6eec787,sign-off,1.329,0,0.099,,0,354446,"eco1 made again by the committed script: 87 cells added (0.34%), 0 moved, 80 removed; root 0.77 ns against the 9.0 ns flow bound; equivalent, scan shift pass; sign-off fails on the missing record row only (runs/eco1.rst)"
eco2-layout-3,2026-12-23,6eec787,sign-off,1.329,0,0.099,,0,354576,"clock leaf chosen by rule: leaf 38, 112.4 ps projected 120.6; 96 added, 0 moved, 81 removed; worst clock slew 121.5 ps; sign-off fails only on the two stale pending rows and the missing record row (runs/eco2.rst)"
signoff-all-base,2026-12-23,f10832c,sign-off,1.329,0,0.099,0,0,354385,"make signoff from a clean checkout, 4 threads, 31 min for all three: SIGNOFF PASS and own checks pass (runs/signoff-all.rst)"
signoff-all-eco1,2026-12-23,f10832c,sign-off,1.329,0,0.099,,0,354446,"same run, eco1 on the base snapshot of that run: 87 added, 0 moved, 80 removed (0.34%); SIGNOFF PASS and own checks pass (runs/signoff-all.rst)"
signoff-all-eco2,2026-12-23,f10832c,sign-off,1.329,0,0.099,,0,354576,"same run, eco2 on the same snapshot: 96 added, 0 moved, 81 removed (0.38%), clock slew 121.5 ps at tt; SIGNOFF PASS and own checks pass (runs/signoff-all.rst)"
figures-1,2026-12-23,9496c91,figures,1.071,0,0.089,0,,,"make figures on the clean run's databases: congestion, worst paths, skew and insertion of all three revisions (runs/figures.rst, runs/paths.rst)"
handoff-1,2026-12-23,d122aa2,hand-off views,,,,,,,"make handoff in the clean sign-off clone, 54 s: views of base, eco1 and eco2, the check passes on each (runs/signoff-all.rst)"
release-base,2026-12-23,d122aa2,release,1.329,0,0.099,0,0,354385,"signoff run --release: SIGNOFF PASS, 30 passed, lock and record pass (runs/release-1.0.rst)"
release-eco1,2026-12-23,d122aa2,release,1.329,0,0.099,,0,354446,"signoff run --release on swe_radon-eco1: SIGNOFF PASS, 30 passed, record pass (runs/release-1.0.rst)"
release-eco2,2026-12-23,d122aa2,release,1.329,0,0.099,,0,354576,"signoff run --release on swe_radon-eco2: SIGNOFF PASS, 30 passed, record pass (runs/release-1.0.rst)"
g100-place,2026-12-23,5c7c104,placement,-0.610,,,,,,"100 MHz grade, working tree on 5c7c104: 20 worst endpoints are scan-enable pins (scan_en budget 5.0 ns); 0.12 ns with scan_en held; budget set to 4.0 ns, then -0.031 ns (runs/grade-100.rst)"
g100-run1,2026-12-23,5c7c104,sign-off,0.307,0,0.059,0,0,,"100 MHz grade routed, flow figures; sign-off fails port_buffers only (rst_n buffer taken out by setup repair) (runs/grade-100.rst)"
g100-run2,2026-12-23,cee460c,sign-off,0.550,0,0.089,0,0,360810,"port nets held during setup repair; sign-off passes every check but the record; clock tree check fails, skew 0.583 ns at ss against 0.30 (runs/grade-100.rst)"
g100-skew,2026-12-23,c111a6a,GDS,0.834,0,0.072,0,0,359245,"rule-based clock estimates, branch balance and post-route balance: skew 0.258 / 0.191 / 0.140 ns at ss / tt / ff; flow figures (runs/grade-100.rst)"
g100-pins,2026-12-23,7071d28,GDS,0.816,0,0.095,0,0,361134,"working tree on 7071d28: release 1.0's pin shapes drawn as recorded; clock tree check fails, skew 0.439 ns at ss, the branch balance stopped at its 150-buffer limit with 71 branches early (runs/grade-100.rst)"
g100-pins-a,2026-12-23,052686c,sign-off,0.699,0,0.011,0,0,363954,"balance limits 400 and 200: skew 0.286 / 0.179 / 0.123 ns at ss / tt / ff; flow figures; make signoff-100 SIGNOFF_FLAGS=--record: SIGNOFF PASS, 29 passed, setup +0.883 ns, hold +0.055 ns (runs/grade-100.rst)"
signoff-11-base,2026-12-23,c111a6a,sign-off,1.329,0,0.099,0,0,354385,"make signoff from a clean checkout: SIGNOFF PASS and own checks pass (runs/signoff-11.rst)"
signoff-11-eco1,2026-12-23,c111a6a,sign-off,1.329,0,0.099,,0,354446,"make signoff from a clean checkout: SIGNOFF PASS and own checks pass (runs/signoff-11.rst)"
signoff-11-eco2,2026-12-23,c111a6a,sign-off,1.329,0,0.099,,0,354576,"make signoff from a clean checkout: SIGNOFF PASS and own checks pass (runs/signoff-11.rst)"
signoff-11-100,2026-12-23,c111a6a,sign-off,1.086,0,0.087,0,0,359655,"in make signoff the routing check was killed out of memory (NOT SIGNED OFF); run alone in the same checkout: SIGNOFF PASS, 28 passed, own checks pass (runs/signoff-11.rst)"
signoff-12-base,2026-12-23,cdd0126,sign-off,1.329,0,0.099,0,0,354385,"make signoff THREADS=4 SIGNOFF_FLAGS=--release from a clean checkout: SIGNOFF PASS (30 passed) and own checks pass (runs/signoff-12.rst)"
signoff-12-eco1,2026-12-23,cdd0126,sign-off,1.329,0,0.099,,0,354446,"make signoff THREADS=4 SIGNOFF_FLAGS=--release from a clean checkout: SIGNOFF PASS (30 passed) and own checks pass (runs/signoff-12.rst)"
signoff-12-eco2,2026-12-23,cdd0126,sign-off,1.329,0,0.099,,0,354576,"make signoff THREADS=4 SIGNOFF_FLAGS=--release from a clean checkout: SIGNOFF PASS (30 passed) and own checks pass (runs/signoff-12.rst)"
signoff-12-100,2026-12-23,cdd0126,sign-off,0.883,0,0.055,0,0,364124,"make signoff THREADS=4 SIGNOFF_FLAGS=--release from a clean checkout: SIGNOFF PASS (30 passed) and own checks pass (runs/signoff-12.rst); release 1.0's pins"
compact-1,2026-12-23,b6be919,GDS,0.913,0,0.095,4,0,358121,"compact derivative, working tree on b6be919: row centred, density 0.60, no clock balance; clock tree check fails, skew 0.450 ns at ss against 0.36 (runs/compact.rst)"
compact-2,2026-12-23,b6be919,GDS,0.705,0,0.054,30,0,,"branch and routed clock balance: skew 0.264 ns at ss; 30 horizontal edges over in the north strip over bank 3, running maximum at 50 to 70% density (runs/compact.rst)"
compact-3,2026-12-23,b6be919,global route,,,,54851,,,"running maximum held in the central channel: 2,709 nets across the region edge against 1,146 tracks, global route fails; region removed (runs/compact.rst)"
compact-4,2026-12-23,b6be919,GDS,,,,,0,,"nine placements side by side, row shift 0 to -30 um and density 0.60 to 0.45: overflow 1 to 103 edges (runs/compact.rst)"
compact-5,2026-12-23,a21fae4,sign-off,1.063,0,0.029,1,0,,"row 20 um south, density 0.45: one edge over at the south mouth of channel 4-5, skew 0.328 ns at ss; signoff-13-compact-a passes all but the record (runs/compact.rst)"
signoff-13-compact-a,2026-12-23,a21fae4,sign-off,1.265,0,0.028,,0,,"signoff run on compact-5 without --record: 29 passed, record failed (no row yet) (runs/compact.rst)"
compact-6,2026-12-23,2ccb46c,sign-off,0.966,0,0.028,1,0,368726,"balance step 0.24 ns, routed aim 0.28 ns, three routed rounds: skew 0.289 / 0.167 / 0.128 ns at ss / tt / ff; final.def 7b887ebc (runs/compact.rst)"
signoff-13-compact-b,2026-12-23,2ccb46c,sign-off,1.093,0,0.039,1,0,369107,"signoff run --record on compact-6: SIGNOFF PASS, 29 passed, IR 0.691% at 124.7 mW, die 4,193,131 um2; make rc-compare against it (runs/compact.rst)"
signoff-14-base,2026-12-23,e136c3d,sign-off,1.329,0,0.099,0,0,354385,"make signoff THREADS=6 SIGNOFF_FLAGS=--release from a clean checkout: SIGNOFF PASS (30 passed) and own checks pass, final.def f09e0a25 (runs/signoff-14.rst)"
signoff-14-eco1,2026-12-23,e136c3d,sign-off,1.329,0,0.099,,0,354446,"make signoff THREADS=6 SIGNOFF_FLAGS=--release from a clean checkout: SIGNOFF PASS (30 passed) and own checks pass, final.def db3a032f (runs/signoff-14.rst)"
signoff-14-eco2,2026-12-23,e136c3d,sign-off,1.329,0,0.099,,0,354576,"make signoff THREADS=6 SIGNOFF_FLAGS=--release from a clean checkout: SIGNOFF PASS (30 passed) and own checks pass, final.def 798bd4d9 (runs/signoff-14.rst)"
signoff-14-100,2026-12-23,e136c3d,sign-off,0.883,0,0.055,0,0,364124,"make signoff THREADS=6 SIGNOFF_FLAGS=--release from a clean checkout: SIGNOFF PASS (30 passed) and own checks pass, final.def af666289 (runs/signoff-14.rst)"
signoff-14-compact,2026-12-23,e136c3d,sign-off,1.093,0,0.039,1,0,369107,"make signoff THREADS=6 SIGNOFF_FLAGS=--release from a clean checkout: SIGNOFF PASS (30 passed) and own checks pass, final.def 7b887ebc (runs/signoff-14.rst)"
compact-7,2026-12-23,64ea61b+,sign-off (partial),1.380,0,0.066,1,0,,"trial: 54 spare clusters, pins placed anew; signoff --only slack,parasitics,structure,equiv,rtl,clocks,electrical all pass; ran while the plan review was under way (runs/compact-spares.rst)"
compact-8,2026-12-23,d5243a2,sign-off,0.855,0,0.042,1,0,383990,"58 clusters, end regions, clear of the mouths, release 1.2's pins; whole sign-off 29 passed, record failed on cell area and wire length against release 1.2's row (runs/compact-spares.rst)"
compact-9,2026-12-23,6bacb79,sign-off,1.041,0,0.024,1,0,384100,"routed clock balance and final reports on sign-off's extraction (F19); signoff --record: SIGNOFF PASS (29 passed), final.def 83f07f70; flow's report equals sign-off's (runs/compact-spares.rst)"
compact-eco1-1,2026-12-23,af28ce4+,metal-only route,,,,,,,"or2 map on the compact-8 snapshot, incremental route: neighbour _03326_ rerouted and met4 changed; own DEF count fails"
compact-eco1-2,2026-12-23,af28ce4+,metal-only route,,,,,,,"other nets held as special wires, detailed route up to met4: only the 4 touched nets change, met4 still takes 1 shape"
compact-eco1-3,2026-12-23,af28ce4,metal-only route,,,,,0,,"touched nets routed on met1 to met3: met4 and via3 held, layers li1 mcon met1 via met2 via2 met3"
compact-eco1-4,2026-12-23,af28ce4,sign-off,1.041,0,0.024,,0,384100,"or2 map on the compact-9 snapshot (83f07f70): 1 spare taken, 1 cell cut, 4 nets rerouted, met4 via3 held; signoff --record: SIGNOFF PASS (29 passed), final.def e62efe7f"
compact-eco1-mux2,2026-12-23,11c3416,metal-only route,,,,,0,,"second mapping: mux2 of channel cluster 49 with A1 on HI; 5 nets rerouted, met4 held; not signed off"
compact-eco1-nor2-inv,2026-12-23,11c3416,metal-only route,,,,,0,,"third mapping: nor2 and inv_2 of cluster 31; 5 nets rerouted, met4 held; not signed off"
signoff-16-base,2026-12-24,66c7592,sign-off,1.329,0,0.099,0,0,354385,"make signoff THREADS=6 SIGNOFF_FLAGS=--release from a clean checkout: SIGNOFF PASS (30 passed) and own checks pass, final.def f09e0a25 (runs/signoff-16.rst)"
signoff-16-eco1,2026-12-24,66c7592,sign-off,1.329,0,0.099,,0,354446,"make signoff THREADS=6 SIGNOFF_FLAGS=--release from a clean checkout: SIGNOFF PASS (30 passed) and own checks pass, final.def db3a032f (runs/signoff-16.rst)"
signoff-16-eco2,2026-12-24,66c7592,sign-off,1.329,0,0.099,,0,354576,"make signoff THREADS=6 SIGNOFF_FLAGS=--release from a clean checkout: SIGNOFF PASS (30 passed) and own checks pass, final.def 798bd4d9 (runs/signoff-16.rst)"
signoff-16-100,2026-12-24,66c7592,sign-off,0.883,0,0.055,0,0,364124,"make signoff THREADS=6 SIGNOFF_FLAGS=--release from a clean checkout: SIGNOFF PASS (30 passed) and own checks pass, final.def af666289 (runs/signoff-16.rst)"
signoff-16-compact,2026-12-24,66c7592,sign-off,1.041,0,0.024,1,0,384095,"make signoff THREADS=6 SIGNOFF_FLAGS=--release from a clean checkout: SIGNOFF PASS (30 passed) and own checks pass, final.def 83f07f70, 928 spares in 58 clusters (runs/signoff-16.rst)"
signoff-16-compact-eco1,2026-12-24,66c7592,sign-off,1.041,0,0.024,,0,384095,"make signoff THREADS=6 SIGNOFF_FLAGS=--release from a clean checkout: SIGNOFF PASS (30 passed) and own checks pass, final.def e62efe7f, 0 cells added/removed/moved/resized, 4 nets rerouted (runs/signoff-16.rst)"
power-breakdown-base,2026-12-24,669e1b5,analysis,,,,,,,"release 1.3's base sign-off (signoff-16-base) by unit: 37.43 mW of standard cells beside 85.16 mW of SRAM, 1,056 free-running registers reload their value (runs/power-breakdown.rst)"
lp-1,2026-12-24,969fc14,route + early sign-off,0.480,0,0.104,0,,,"register gates, clusters of 40 within 200 um, power recovery: 118.28 mW; clocks fail, 22 flops over 150 ps at tt (151.6 ps); recovery resized no cell (runs/lp-power.rst)"
lp-2,2026-12-24,611e5d3,route + early sign-off,1.069,0,0.094,0,,,"clusters of 36 within 180 um, repair of failing paths only: 117.95 mW; electrical fail, one net at 1.5 ns at ss; logic +0.35 mW (runs/lp-power.rst)"
lp-3,2026-12-24,dfecccb,route + early sign-off,1.252,0,0.090,0,,,"read capture gates: 118.51 mW; electrical fail (1.55 ns at ss), a port register 0.549 ns from the mean arrival; gates taken out (runs/lp-power.rst)"
lp-a1,2026-12-24,b0e818e,route + early sign-off,1.019,0,0.093,0,,,"attempt 1, register gates alone: 118.64 mW, power, slack, clocks and electrical pass (runs/lp-power.rst)"
lp-a2,2026-12-24,b0e818e,route + early sign-off,1.144,0,0.089,0,,,"attempt 2, with clusters of 36 within 180 um and a 35% slew margin: 117.56 mW, the four checks pass; full run failed only rtl (array read as a memory) and record (runs/lp-power.rst)"
lp-a3,2026-12-24,5b69c9f,route + full sign-off,1.251,0,0.095,0,0,,"attempt 3, clock buffers only in the tree: 117.16 mW; full run failed rtl (array read as a memory), record, clock tree limit not set; goal open (runs/lp-power.rst)"
lp-a4,2026-12-24,e9485aa,route + early sign-off,0.703,0,0.093,0,,,"kept layout: lp-a3's settings, each held slope copy its own register: 117.18 mW, the four checks pass, rtl check passes on its netlist (runs/lp-power.rst)"
lp-a5,2026-12-24,4c3eab1,sign-off,1.461,0,0.050,0,0,362840,"kept layout, lp-a4 with the 100 MHz grade's clock balance: 117.79 mW, SIGNOFF OPEN (power goal only), own checks pass, flop skew 0.316 ns at ss (runs/lp-power.rst)"
signoff-17-base,2026-12-24,7fb6b2e,sign-off,1.329,0,0.099,,0,354385,"make signoff THREADS=6 SIGNOFF_FLAGS=--release from a clean checkout: SIGNOFF PASS (30 passed) and own checks pass, final.def f09e0a25 (runs/signoff-17.rst)"
signoff-17-eco1,2026-12-24,7fb6b2e,sign-off,1.329,0,0.099,,0,354446,"make signoff THREADS=6 SIGNOFF_FLAGS=--release from a clean checkout: SIGNOFF PASS (30 passed) and own checks pass, final.def db3a032f (runs/signoff-17.rst)"
signoff-17-eco2,2026-12-24,7fb6b2e,sign-off,1.329,0,0.099,,0,354576,"make signoff THREADS=6 SIGNOFF_FLAGS=--release from a clean checkout: SIGNOFF PASS (30 passed) and own checks pass, final.def 798bd4d9 (runs/signoff-17.rst)"
signoff-17-100,2026-12-24,7fb6b2e,sign-off,0.883,0,0.055,,0,364124,"make signoff THREADS=6 SIGNOFF_FLAGS=--release from a clean checkout: SIGNOFF PASS (30 passed) and own checks pass, final.def af666289 (runs/signoff-17.rst)"
signoff-17-compact,2026-12-24,7fb6b2e,sign-off,1.041,0,0.024,,0,384095,"make signoff THREADS=6 SIGNOFF_FLAGS=--release from a clean checkout: SIGNOFF PASS (30 passed) and own checks pass, final.def 83f07f70 (runs/signoff-17.rst)"
signoff-17-compact-eco1,2026-12-24,7fb6b2e,sign-off,1.041,0,0.024,,0,384095,"make signoff THREADS=6 SIGNOFF_FLAGS=--release from a clean checkout: SIGNOFF PASS (30 passed) and own checks pass, final.def e62efe7f (runs/signoff-17.rst)"
signoff-17-lp,2026-12-24,7fb6b2e,sign-off,1.461,0,0.050,,0,362844,"make signoff THREADS=6 SIGNOFF_FLAGS=--release from a clean checkout: SIGNOFF FAIL: 29 passed, the power goal failed (117.79 mW against 110.0, pending); own checks pass, final.def 2f0b1508 (runs/signoff-17.rst)"
sram-activity-lp,2026-12-24,bd69c50,RTL workload run,,,,,,,"SRAM ports selected on 69.7 to 87.0% of 37,340 edges, idle edges worth 7.95 mW of clock-pin charge (runs/sram-port-activity.rst)"
f26-3,2026-12-24,39e4f22,global route,0.611,0,0.101,0,,,"sizing-only power recovery after global-route setup repair on lp-a5's databases: -0.23 mW, root +0.90 / loop +1.50 ns (runs/f26-power-recovery.rst)"
held-check-lp-workload,2026-12-24,d254d11,RTL workload run,,,,,,,"SRAM gates with closing edges: 478,628 of 597,568 port edges clocked, 7.33 mW of idle edges (runs/sram-port-activity.rst)"
lp-b1,2026-12-24,345ccdf,sign-off,1.407,0,0.101,0,0,358117,"kept layout, SRAM clock gates: 110.37 mW against 110.0, every other check passes, flop skew 0.289 ns at ss, root +1.81 / loop +1.80 ns (runs/lp-sram-gates.rst)"
lp-b2,2026-12-24,d87f2ba,sign-off,0.610,0,0.094,0,,361497,"lp-b1 with lane operand gates and power recovery: 111.40 mW, gate-level runs fail from random power-up values, operand gates taken out (runs/lp-sram-gates.rst)"
signoff-18-base,2026-12-24,4ca086d,sign-off,1.329,0,0.099,,0,354385,"make signoff THREADS=6 SIGNOFF_FLAGS=--release from a clean checkout: SIGNOFF PASS, 122.59 mW (runs/signoff-18.rst)"
signoff-18-eco1,2026-12-24,4ca086d,sign-off,1.329,0,0.099,,0,354446,"make signoff THREADS=6 SIGNOFF_FLAGS=--release from a clean checkout: SIGNOFF PASS, 122.64 mW (runs/signoff-18.rst)"
signoff-18-eco2,2026-12-24,4ca086d,sign-off,1.329,0,0.099,,0,354576,"make signoff THREADS=6 SIGNOFF_FLAGS=--release from a clean checkout: SIGNOFF PASS, 122.65 mW (runs/signoff-18.rst)"
signoff-18-100,2026-12-24,4ca086d,sign-off,0.883,0,0.055,,0,364124,"make signoff THREADS=6 SIGNOFF_FLAGS=--release from a clean checkout: SIGNOFF PASS, 148.85 mW (runs/signoff-18.rst)"
signoff-18-compact,2026-12-24,4ca086d,sign-off,1.041,0,0.024,,0,384095,"make signoff THREADS=6 SIGNOFF_FLAGS=--release from a clean checkout: SIGNOFF PASS, 123.82 mW (runs/signoff-18.rst)"
signoff-18-compact-eco1,2026-12-24,4ca086d,sign-off,1.041,0,0.024,,0,384095,"make signoff THREADS=6 SIGNOFF_FLAGS=--release from a clean checkout: SIGNOFF PASS, 123.83 mW (runs/signoff-18.rst)"
signoff-18-lp,2026-12-24,4ca086d,sign-off,1.407,0,0.101,,0,358117,"make signoff THREADS=6 SIGNOFF_FLAGS=--release from a clean checkout: SIGNOFF FAIL: power goal only (110.37 mW against 110.0), own checks pass, 110.37 mW (runs/signoff-18.rst)"
powerup-rtl-released,2026-12-24,2c23905,RTL simulation,,,,,,,"make powerup-check THREADS=4: 24 runs (base and SWE_LOW_POWER, random draws 1 and 2 and all ones, random seed 1, edges, reset_min seed 1, malformed seed 1) pass in 14 s (runs/powerup-rtl.rst)"
powerup-rtl-e6eb290,2026-12-24,e6eb290,RTL simulation,,,,,,,"make powerup-check on lp-b2's RTL: 2 of 24 fail, revision random seed 1 from both random draws (BENCH FAIL, 10 and 6 errors), 17 s (runs/powerup-rtl.rst)"
levers-sram-ports,2026-12-24,f15502e,RTL workload run,,,,,,,"SRAM port levers priced from lp-b1 data: closing edges 0.63 mW today, one write per sample +0.51 mW, address registers held by a gate per port +0.36 mW (runs/lp-levers-ports.rst)"
levers-lanes,2026-12-24,f15502e,RTL workload run,,,,,,,"lane operand isolation outside the record: word and difference already still (0 toggles), best form -0.02 mW, no lever (runs/lp-levers-lanes.rst)"
levers-clock,2026-12-24,f15502e,analysis,,,,,,,"lp-b1's clock network 8.75 mW split: leaf clkbuf_16 to clkbuf_8 about 0.8 mW, padding needed for skew, hold buffers 0.007 mW, rebuffer cells 4.76 mW mostly load (runs/lp-levers-clock.rst)"
c0-rec,2026-12-24,bae3a16,global route,0.643,0,0.085,,,,"lp-b1's global route with the sizing-only recovery of F26: 1,529 cells resized, then taken back by the tool, 32.871 mW against 32.870 (runs/lp-levers.rst)"
hop-base-activity,2026-12-24,bae3a16,RTL workload run,,,,,,,"hop_base differs from centre_base on 32,768 of 37,340 edges, so a word gate on the base copies saves almost nothing (runs/lp-levers.rst)"
c1-leaf-groute,2026-12-24,3ea3e45,global route,0.930,0,0.095,,,,"lp-b1's RTL with clkbuf_16 leaves resized to clkbuf_8 before the balance: 640 resized, 32.107 mW of standard cells against 32.870 (runs/lp-levers.rst)"
c1-leaf-option,2026-12-24,bae3a16,global route,,,,,,,"lp-b1's RTL with -sink_clustering_buffer clkbuf_8: still 719 clkbuf_16 leaves, 32.886 mW of standard cells (runs/lp-levers.rst)"
c1-leaf-list,2026-12-24,bae3a16,global route,,,,,,,"lp-b1's RTL with a buffer list without clkbuf_16 for the gated nets: 742 clkbuf_16 leaves, 33.594 mW (runs/lp-levers.rst)"
lp-c1,2026-12-24,e6a1bbd,sign-off,1.295,0,0.091,,0,372875,"third valid attempt, leaf clkbuf_8 within 60 fF and one write per sample: SIGNOFF OPEN on the power goal only, 110.16 mW, own checks pass, kept layout (runs/lp-c1.rst)"
signoff-19-base,2026-12-24,fa2da09,sign-off,1.329,0,0.099,,0,354385,"make signoff THREADS=6 SIGNOFF_FLAGS=--release from a clean checkout: SIGNOFF PASS, 122.59 mW (runs/signoff-19.rst)"
signoff-19-eco1,2026-12-24,fa2da09,sign-off,1.329,0,0.099,,0,354446,"make signoff THREADS=6 SIGNOFF_FLAGS=--release from a clean checkout: SIGNOFF PASS, 122.64 mW (runs/signoff-19.rst)"
signoff-19-eco2,2026-12-24,fa2da09,sign-off,1.329,0,0.099,,0,354576,"make signoff THREADS=6 SIGNOFF_FLAGS=--release from a clean checkout: SIGNOFF PASS, 122.65 mW (runs/signoff-19.rst)"
signoff-19-100,2026-12-24,fa2da09,sign-off,0.883,0,0.055,,0,364124,"make signoff THREADS=6 SIGNOFF_FLAGS=--release from a clean checkout: SIGNOFF PASS, 148.85 mW (runs/signoff-19.rst)"
signoff-19-compact,2026-12-24,fa2da09,sign-off,1.041,0,0.024,,0,384095,"make signoff THREADS=6 SIGNOFF_FLAGS=--release from a clean checkout: SIGNOFF PASS, 123.82 mW (runs/signoff-19.rst)"
signoff-19-compact-eco1,2026-12-24,fa2da09,sign-off,1.041,0,0.024,,0,384095,"make signoff THREADS=6 SIGNOFF_FLAGS=--release from a clean checkout: SIGNOFF PASS, 123.83 mW (runs/signoff-19.rst)"
signoff-19-lp,2026-12-24,fa2da09,sign-off,1.295,0,0.091,,0,372875,"make signoff THREADS=6 SIGNOFF_FLAGS=--release from a clean checkout: SIGNOFF FAIL: power goal only (110.16 mW against 110.0), own checks pass, 110.16 mW (runs/signoff-19.rst)"
ci-16,2026-12-24,fa2da09,CI,,,,,,,".ci/run on a clean clone with an empty HOME, beside the release run: make ci passes in 1,014 s"
ci-17,2026-12-24,694c348,CI,,,,,,,".ci/run on a clean clone with an empty HOME: make ci passes in 744 s, with the power-up runs, the base netlist check and the held-value check with 23 mutants"
compact-eco2-1,2026-12-24,2f12d2c+,metal-only route,,,,,,,"eco2 map on compact-eco1 (e62efe7f), every touched net keeps its wiring, gained pins routed from the nearest old pin: 19 pins without access, router stops (runs/compact-spares.rst)"
compact-eco2-2,2026-12-24,2f12d2c+,metal-only route,,,,,,,"only the 5 nets that reach met4 keep their wiring, the rest routed whole: 1 pin without access (the tap's anchor _16415_/A)"
compact-eco2-3,2026-12-24,2f12d2c+,sign-off,0.861,0,0.024,,2,384090,"kept shapes up to met1 cleared over the anchor: DEF a2163981; signoff: 27 passed, routing and drc fail on overlapping cuts of the tap of _01070_"
compact-eco2-4,2026-12-24,918d39f+,metal-only route,,,,,8,,"taps routed onto a kept met2 segment as block pin: 8 router marks at segment ends, 2 diodes from the router's antenna cure in the scratch session; stopped"
compact-eco2-5,2026-12-24,3c523aa,sign-off,0.860,0,0.024,,0,384090,"antennas by metal alone, own-segment marks accepted: DEF 7709cccc, 13 spares and 1 cut cell, 36 nets rerouted against the derivative, met4 via3 held; signoff --record: SIGNOFF PASS (29 passed)"
ci-18,2026-12-24,7d78626,CI,,,,,,,".ci/run on a clean clone with an empty HOME: make ci passes in 896 s, with the four-state check's optional probe"
signoff-20-base,2026-12-25,b9141e9,sign-off,1.329,0,0.099,,0,354385,"make signoff THREADS=6 SIGNOFF_FLAGS=--release from a clean checkout: SIGNOFF PASS, 122.59 mW (runs/signoff-20.rst)"
signoff-20-eco1,2026-12-25,b9141e9,sign-off,1.329,0,0.099,,0,354446,"make signoff THREADS=6 SIGNOFF_FLAGS=--release from a clean checkout: SIGNOFF PASS, 122.64 mW (runs/signoff-20.rst)"
signoff-20-eco2,2026-12-25,b9141e9,sign-off,1.329,0,0.099,,0,354576,"make signoff THREADS=6 SIGNOFF_FLAGS=--release from a clean checkout: SIGNOFF PASS, 122.65 mW (runs/signoff-20.rst)"
signoff-20-100,2026-12-25,b9141e9,sign-off,0.883,0,0.055,,0,364124,"make signoff THREADS=6 SIGNOFF_FLAGS=--release from a clean checkout: SIGNOFF PASS, 148.85 mW (runs/signoff-20.rst)"
signoff-20-compact,2026-12-25,b9141e9,sign-off,1.041,0,0.024,,0,384095,"make signoff THREADS=6 SIGNOFF_FLAGS=--release from a clean checkout: SIGNOFF PASS, 123.82 mW (runs/signoff-20.rst)"
signoff-20-compact-eco1,2026-12-25,b9141e9,sign-off,1.041,0,0.024,,0,384095,"make signoff THREADS=6 SIGNOFF_FLAGS=--release from a clean checkout: SIGNOFF PASS, 123.83 mW (runs/signoff-20.rst)"
signoff-20-compact-eco2,2026-12-25,b9141e9,sign-off,0.860,0,0.024,,0,384095,"make signoff THREADS=6 SIGNOFF_FLAGS=--release from a clean checkout: SIGNOFF PASS, 123.83 mW, DEF 7709cccc, 36 nets rerouted against the derivative (runs/signoff-20.rst)"
signoff-20-lp,2026-12-25,b9141e9,sign-off,1.295,0,0.091,,0,372875,"make signoff THREADS=6 SIGNOFF_FLAGS=--release from a clean checkout: SIGNOFF FAIL: power goal only (110.16 mW against 110.0), own checks pass, 110.16 mW (runs/signoff-20.rst)"
ci-19,2026-12-25,1a2ac3a,CI,,,,,,,".ci/run on a clean clone with an empty HOME, on the release 1.7 README: make ci passes in 890 s"
x2-0,2026-12-25,0c13aee,synthesis,,,,,,260798,"make unit-cells LANES=8 and 16 on the base RTL: cells by unit, scaled to about 34,800 synthesized cells at 32 lanes (runs/x2.rst)"
compact-eco2-mutant-1,2026-12-25,0d0360f,equivalence,,,,,,,"make compact-eco2-equiv-mutant THREADS=4: layout netlist of compact-eco2 against the eco2 RTL with the flag set on speed 62 in place of 63, word-level reference: NOT-EQUIVALENT (exit 1) at u_peak.edge_peak, check passes in 12 s; against the RTL reference no answer (exit 2); with a comment-only patch the proof is equivalent and the check fails (runs/compact-spares.rst)"
x2-v1,2026-12-25,3369b68,RTL simulation,,,,,,,"make x2-bench: 13 of 14 runs pass, workload 8,227 cycles, reset_out a listed miss of its own timing; make x2-mutants: 10 of 10 killed in 126 s; make x2-equiv-mutant: the proof against gather-word fails with a decided difference (runs/x2.rst)"
ci-20,2026-12-25,87044f7,CI,,,,,,,"make ci in the working build (base views and the derivative's synthesis already there, no .ci/run): passes in 1009 s with ci-x2, which took 154 s alone (locked bench 12 of 12 failing on the rate as listed, x2-bench, x2-mutants 10 of 10)"
x2-1,2026-12-25,265f59a,final reports,0.933,0,0.078,0,0,563821,"double-rate derivative, first layout: 46.68% at placement, no global-route overflow, routed clean; end-region taps with spare flops alone took 15 balance buffers in 16 rounds, skew 0.314 ns at ss (runs/x2.rst)"
x2-2,2026-12-25,d9daf62,final reports,1.101,0,0.052,0,0,564314,"end taps under 8 sinks join the next tap: 13 balance rounds, skew 0.273 / 0.182 / 0.127 ns; signoff --only slack,electrical,clocks passes: +1.128 / +0.052 ns, skew 0.260 ns, clock slew 145.6 ps (runs/x2.rst)"
x2-3,2026-12-25,95410ce,final reports,0.571,0,0.045,0,0,562344,"sink clusters of 36 within 180 um: worst clock pin slew 132.2 ps at sign-off's tt (145.6 before), setup +0.588 ns (+1.128 before), skew 0.270 ns; signoff --only slack,electrical,clocks passes (runs/x2.rst)"
ci-21,2026-12-25,19d726b,CI,,,,,,,".ci/run on a clean clone with an empty HOME, with the double-rate derivative in make ci: passes in 1,251 s beside the release 1.8 run, over the 20-minute aim by 51 s"
x2-p1,2026-12-25,a897abe,power and IR estimate,,,,,,,"own estimate standing in for sign-off's power and IR checks, which cannot run on the derivative (make x2-power-estimate): 208.04 mW at tt (macros 147.66, clock 20.65, other 39.73), 20.54 uJ a region; static drop VPWR 13.97 mV 0.776%, VGND 13.67 mV 0.759% against 3%; fails as it must at 60 mW a macro (4.470%), passes fed from the west alone (2.232%) (runs/x2.rst)"
signoff-21-base,2026-12-25,19d726b,sign-off,1.329,0,0.099,,0,354385,"make signoff THREADS=6 SIGNOFF_FLAGS=--release from a clean checkout: SIGNOFF PASS, 122.59 mW (runs/signoff-21.rst)"
signoff-21-eco1,2026-12-25,19d726b,sign-off,1.329,0,0.099,,0,354446,"make signoff THREADS=6 SIGNOFF_FLAGS=--release from a clean checkout: SIGNOFF PASS, 122.64 mW (runs/signoff-21.rst)"
signoff-21-eco2,2026-12-25,19d726b,sign-off,1.329,0,0.099,,0,354576,"make signoff THREADS=6 SIGNOFF_FLAGS=--release from a clean checkout: SIGNOFF PASS, 122.65 mW (runs/signoff-21.rst)"
signoff-21-100,2026-12-25,19d726b,sign-off,0.883,0,0.055,,0,364124,"make signoff THREADS=6 SIGNOFF_FLAGS=--release from a clean checkout: SIGNOFF PASS, 148.85 mW (runs/signoff-21.rst)"
signoff-21-compact,2026-12-25,19d726b,sign-off,1.041,0,0.024,,0,384095,"make signoff THREADS=6 SIGNOFF_FLAGS=--release from a clean checkout: SIGNOFF PASS, 123.82 mW (runs/signoff-21.rst)"
signoff-21-compact-eco1,2026-12-25,19d726b,sign-off,1.041,0,0.024,,0,384095,"make signoff THREADS=6 SIGNOFF_FLAGS=--release from a clean checkout: SIGNOFF PASS, 123.83 mW (runs/signoff-21.rst)"
signoff-21-compact-eco2,2026-12-25,19d726b,sign-off,0.860,0,0.024,,0,384095,"make signoff THREADS=6 SIGNOFF_FLAGS=--release from a clean checkout: SIGNOFF PASS, 123.83 mW (runs/signoff-21.rst)"
signoff-21-lp,2026-12-25,19d726b,sign-off,1.295,0,0.091,,0,372875,"make signoff THREADS=6 SIGNOFF_FLAGS=--release from a clean checkout: SIGNOFF FAIL: power goal only (110.16 mW against 110.0), own checks pass, 110.16 mW (runs/signoff-21.rst)"
signoff-21-x2,2026-12-25,19d726b,sign-off,0.588,0,0.045,0,0,562344,"make signoff THREADS=6 SIGNOFF_FLAGS=--release from a clean checkout: SIGNOFF FAIL on the locked bench's rate alone (bench, coverage, mutants, gatesim, power, ir, goals, all in signoff/pending), own checks pass, DEF 937c38bc (runs/signoff-21.rst)"
ci-22,2026-12-25,75a70f3,CI,,,,,,,".ci/run on a clean clone with an empty HOME, after the release records and the own power and IR estimate: make ci passes in 1,093 s"
