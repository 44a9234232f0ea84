# FLOW SETTINGS OF THE LOW-POWER REVISION
# The settings that differ between layouts. Each layout's file sets the same names;
# flow/settings.tcl and flow/settings_post_place.tcl hold the rest.

# FLOORPLAN
# Release 1.0's outline, frozen with the RTL: core 4,920.16 x 1,229.44 um at 45%
# starting utilization.
set core_sites 10696
set core_rows 452
set utilization_target 45.0
set channel_width 120.0
set central_channel_width 500.0
set macro_row_shift 0.0                 ;# offset of the row from the core's centre line: positive north, negative south
set mouth_depth 40.0                    ;# soft blockage into each end of a channel
set pin_strip_depth 40.0                ;# regions of the pin registers above and below a macro

# PLACEMENT
set place_density 0.60
set central_density 70.0                ;# partial blockage over the central channel, percent

# PARASITICS
set wire_rc_file ""                     ;# the platform's layer and via values
set routed_extractor ""                 ;# the router extracts the routed design

# CLOCK TREE
# The revision's gated branches left 0.56 ns between the east end's pin registers and
# the north strip above bank 0 at ss, against 0.36 ns allowed, so the tree is balanced
# as in the 100 MHz grade, with aims inside that limit.
set clock_estimate_rules max            ;# extraction rules behind the tree's estimates
set tap_balance_step 0.18               ;# first guess of a balance buffer's delay
set tap_balance_share 1.0               ;# share of that delay that a tap may lag
set branch_balance_rounds 6
set branch_balance_step 0.26
set branch_skew_aim 0.28
set branch_buffer_limit 400
set routed_balance_rounds 2
set routed_balance_step 0.26
set routed_skew_aim 0.30
set routed_buffer_limit 200

# PINS
set pin_span 300.0                      ;# width of the stream pin groups, centred on the core
set pin_positions pins_release_1.0.tsv ;# signal pins of release 1.0, the same floorplan (flow folder)

# SPARE CELLS
set spare_cells {}

# POWER
# Sink clusters of up to 36 registers within 180 um, in place of the tree builder's
# defaults: 40 within 200 um left 22 flops over sign-off's 150 ps at tt. The tree takes
# clock buffers only, because it picked buf_16 for most leaves of 6 to 10 sinks. The
# long broadcast nets are repaired with a 35% slew margin, since at 20% two of them
# ended at 1.55 ns at ss. Setup repair is the base's (doc/plan.rst). The tree builder
# drove 640 leaves of about 10 registers with clkbuf_16, so leaves that drive registers
# alone are made clkbuf_8 before the balance, 0.76 mW less at global route when all are.
# Leaves over 60 fF keep clkbuf_16: clkbuf_8 reaches 139 ps at 74.5 fF at tt, against
# sign-off's 150 ps at the register pins.
set cts_cluster_options {-sink_clustering_size 36 -sink_clustering_max_diameter 180}
set cts_dont_use {sky130_fd_sc_hd__buf_4 sky130_fd_sc_hd__buf_6 sky130_fd_sc_hd__buf_8 sky130_fd_sc_hd__buf_12 sky130_fd_sc_hd__buf_16}
set cts_leaf_buffer sky130_fd_sc_hd__clkbuf_8
set cts_leaf_load_limit 60.0
set setup_repair_options {}
set setup_repair_margin ""
set repair_slew_margin 35
