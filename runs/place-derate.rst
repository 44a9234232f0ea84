First placements and the synthesis derate
=========================================

Runs: ``make place`` on the full netlist (LANES = 16), floorplan of
commit 978d620, slow corner ss_100C_1v60, ideal clocks, 5% OCV, 0.36 ns setup
uncertainty, scan flops stitched into 8 chains.

The first placement (netlist of 8d4ce3f) reported a WNS of -1.20 ns, all of it
on paths from ``scan_en`` and ``test_mode``. The flow constraints left both
ports free, and the 9.0 ns bound that keeps the tree root and the running
maximum free for the rounding change was written on whole cells, so it also
caught the ``scan_en`` tree into their SCE pins::

  u_line_sum.root_fraction[5]$_DFF_P_/SCE   8.22   9.56   -1.34 (VIOLATED)
  test_mode -> reset bypass -> g_bank[0].u_bank.select1_n/SET_B   -0.581

We bound only the D and DE pins and gave ``test_mode`` its functional value by
case analysis in the flow, since it is static and rst_n is inactive while the
chains shift (commit 65dca74). The functional paths then came out at -1.09 ns:
17-bit subtracts in the lanes and the address adders had been mapped as ripple
chains of ``fa_2`` cells at 0.75 ns a stage, because synthesis counted the
paths met with its 5% derate::

  g_bank[7].u_bank.read0_data[0] -> ... 11 x fa_2 COUT ... -> u_lane.base_difference[14]/D   -1.086
  u_addr_gen.hop_slope[1][3] -> ... 3 x fa COUT ... -> g_bank[1].u_bank.select1_n/D          -1.042

The channels put up to 0.5 mm of wire on these paths, which synthesis's
estimate does not see. Raising the synthesis derate on register paths moved
it to faster adder structures at almost no cost in area:

============ ========== ========= ============= =========== ================
Derate       WNS (ns)   TNS (ns)  Cell area     Utilization Loop / root
                                  (um2)                     slack at 12 ns
============ ========== ========= ============= =========== ================
0.05         -1.086     -3.02     328,212       44.06%      not read
0.12         +0.166     0         328,684       44.07%      not read
0.20         +0.283     0         329,510       44.08%      5.38 / 5.79
============ ========== ========= ============= =========== ================

We keep 0.20 (commit 3f3de10). The running-maximum loop (``u_run_max.held``
to ``maximum/DE``) arrives at 5.35 ns and the tree root at 5.37 ns, so both
keep more than the 3.0 ns reserved for the rounding change.

Placement with 0.20: 24,385 placed cells (taps, fill and decap aside), 7,507
scan flops in 8 chains of 938 or 939, global route of the placed cells with no
overflow left (met1 to met4 at 5.8%, 8.0%, 9.1% and 4.6% of their tracks).

Not checked here: clock tree, hold, routing, sign-off timing. Placement
figures rest on the SRAM's typical-only view with a 10% derate, so they are
estimates.
