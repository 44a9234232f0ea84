# FLOW SETTINGS OF THE COMPACT DERIVATIVE
# The settings that differ between layouts. Each layout's file sets the same names;
# flow/settings.tcl and flow/settings_post_place.tcl hold the rest.

# FLOORPLAN
# The 4,100 x 1,025 um slot: core 4,084.34 x 1,006.40 um, die 4,099.98 x 1,022.72 um.
# Channel and strip widths are derived in the plan's section on the compact derivative.
set core_sites 8879
set core_rows 370
set utilization_target 64.0
set channel_width 80.0
set central_channel_width 190.0
set macro_row_shift -20.0               ;# offset of the row from the core's centre line: positive north, negative south
set mouth_depth 40.0                    ;# soft blockage into each end of a channel
set pin_strip_depth 40.0                ;# regions of the pin registers above and below a macro

# PLACEMENT
set place_density 0.45
set central_density 70.0                ;# partial blockage over the central channel, percent

# SPARE CELLS
# Clusters of these cells and a tie cell, every 300 um along each strip and every 150 um
# within 750 um of the central channel's centre, two in each bank channel and end region,
# and a grid of two by three in the central channel. The plan derives the set and the pattern.
set spare_cells {inv_2 inv_4 buf_2 buf_6 nand2_2 nor2_2 and2_2 or2_2 a21oi_2 o21ai_2 xor2_2 xnor2_2 mux2_2 maj3_2
  dlygate4sd3_1 sdfrtp_1}
set spare_strip_pitch 300.0
set spare_dense_pitch 150.0
set spare_dense_span 750.0
set spare_mouth_clearance 40.0         ;# strip clusters stand this far beside a channel's mouth
set spare_channel_rows 2                ;# clusters at a quarter and three quarters of a channel
set spare_central_grid {2 3}

# LATE CHANGES IN METAL ONLY
# The changed nets are routed globally on met1 to met3, so that met4 and via3 stay as
# they are with the grid above them. The detailed router may still use met4.
set eco_top_layer met3

# PARASITICS
set wire_rc_file kit_rc.tcl             ;# the kit's layer and via resistances (flow folder)
# The routed design is extracted by sign-off's extractor. The router's own extraction of
# the same wires with the same rules reads data nets up to a third heavier and the clock
# trunks a sixth lighter, which put the flow's setup slack 90 to 300 ps under sign-off's.
set routed_extractor openroad

# CLOCK TREE
# The balance step is the balance buffer's delay at ss for the slowest tenth of branch
# input slews, so that a lifted branch rarely ends after the latest register. The aims
# keep the estimates' error and a margin under the 0.36 ns bound, and a third routed
# round measures the second's buffers, which speed up their siblings. The plan derives
# these values.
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
set pin_span 180.0                      ;# the stream pin groups, over the central channel
set pin_positions pins_release_1.2_compact.tsv ;# signal pins of release 1.2, kept so the derivative drops into the same SoC (flow folder)
