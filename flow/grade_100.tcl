# FLOW SETTINGS OF THE 100 MHZ GRADE
# The settings that differ between speed grades. Each grade's file sets the same
# names; flow/settings.tcl and flow/settings_post_place.tcl hold the rest.

# CLOCK TREE
set clock_estimate_rules max            ;# extraction rules behind the tree's estimates
set tap_balance_step 0.18               ;# first guess of a balance buffer's delay
set tap_balance_share 1.0               ;# share of that delay that a tap may lag
set branch_balance_rounds 6
set branch_balance_step 0.26
set branch_skew_aim 0.22
set branch_buffer_limit 150
set routed_balance_rounds 2
set routed_balance_step 0.26
set routed_skew_aim 0.25
set routed_buffer_limit 60
