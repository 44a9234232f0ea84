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
set macro_row_shift -20.0               ;# row north of the core's centre line
set mouth_depth 40.0                    ;# soft blockage into each end of a channel
set pin_strip_depth 40.0                ;# regions of the pin registers above and below a macro

# PLACEMENT
set place_density 0.45
set central_density 70.0                ;# partial blockage over the central channel, percent

# PARASITICS
set wire_rc_file kit_rc.tcl             ;# the kit's layer and via resistances (flow folder)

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
set pin_positions ""                  ;# signal pins placed by the pin placer and the scan stitcher
