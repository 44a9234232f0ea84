# FLOW SETTINGS OF THE 83.3 MHZ GRADE
# The settings that differ between speed grades. Each grade's file sets the same
# names; flow/settings.tcl and flow/settings_post_place.tcl hold the rest.

# CLOCK TREE
set clock_estimate_rules ""
set tap_balance_step 0.0
set tap_balance_share 0.5
set branch_balance_rounds 0
set branch_balance_step 0.0
set branch_skew_aim 0.0
set branch_buffer_limit 0
set routed_balance_rounds 0
set routed_balance_step 0.0
set routed_skew_aim 0.0
set routed_buffer_limit 0

# PINS
set pin_positions ""                  ;# signal pins placed by the pin placer and the scan stitcher
