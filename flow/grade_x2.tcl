# FLOW SETTINGS OF THE DOUBLE-RATE DERIVATIVE
# The settings that differ between layouts. Each layout's file sets the same names;
# flow/settings.tcl and flow/settings_post_place.tcl hold the rest.

# MACROS
# Under R90 the 1 KB macro's met4 supply ring becomes four bars at these heights above
# its south edge.
set sram_master sky130_sram_1kbyte_1rw1r_32x256_8
set ring_bar_centres {2.23 5.63 474.15 477.55}
set ring_bar_nets {VGND VPWR VPWR VGND}

# FLOORPLAN
# The 5,640 x 1,410 um slot: core 5,623.96 x 1,392.64 um, die 5,639.60 x 1,408.96 um.
# Sixteen banks stand in two rows of eight, column for column.
set core_sites 12226
set core_rows 512
set utilization_target 45.0
set channel_width 230.0
set central_channel_width 600.0
set macro_rows 2
set macro_row_ys {137.51 807.99}        ;# south strip 129.35 um, central strip 190.70 um, north strip 113.03 um
set macro_row_shift 0.0
set mouth_depth 40.0                    ;# soft blockage into each end of a channel
set pin_strip_depth 40.0                ;# regions of the pin registers above and below a macro

# PLACEMENT
set place_density 0.45
set central_density 70.0                ;# partial blockage over each row's central channel, percent

# SPARE CELLS
# The compact derivative's set and pattern, along all three strips and in each row.
set spare_cells {inv_2 inv_4 buf_2 buf_6 nand2_2 nor2_2 and2_2 or2_2 a21oi_2 o21ai_2 xor2_2 xnor2_2 mux2_2 maj3_2
  dlygate4sd3_1 sdfrtp_1}
set spare_strip_pitch 300.0
set spare_dense_pitch 150.0
set spare_dense_span 750.0
set spare_mouth_clearance 40.0         ;# strip clusters stand this far beside a channel's mouth
set spare_channel_rows 2                ;# clusters at a quarter and three quarters of a channel
set spare_central_grid {2 3}

# PARASITICS
set wire_rc_file kit_rc.tcl             ;# the kit's layer and via resistances (flow folder)
set routed_extractor openroad

# CLOCK TREE
# The end regions' taps would clock only the spare flops there, three or four each, and
# end 1.9 to 2.4 ns before the latest tap, so those flops join the next channel's tap.
set tap_min_sinks 8

# Sink clusters of at most 180 um across. With the tree builder's own clusters a leaf of
# two bits of one register on both sides of bank 2 took 698 um of wire and 145.8 ps at
# tt, against sign-off's 150 ps.
set cts_cluster_options {-sink_clustering_size 36 -sink_clustering_max_diameter 180}

# The compact derivative's balance, which brings the later north taps behind the spine
# together with the south taps.
set clock_estimate_rules max            ;# extraction rules behind the tree's estimates
set tap_balance_step 0.0                ;# taken from the first round's own change
set tap_balance_share 0.5
set branch_balance_rounds 6
set branch_balance_step 0.24
set branch_skew_aim 0.26
set branch_buffer_limit 400
set routed_balance_rounds 3
set routed_balance_step 0.24
set routed_skew_aim 0.28
set routed_buffer_limit 200

# PINS
set pin_span 300.0                      ;# the stream pin groups, over the central channel
set pin_positions ""                    ;# signal pins placed by the pin placer and the scan stitcher

# REPORTS
set congestion_mouths 1
