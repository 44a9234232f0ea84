# SETUP
set design swe_radon
set sram_master sky130_sram_2kbyte_1rw1r_32x512_8
set dont_use {sky130_fd_sc_hd__probe* sky130_fd_sc_hd__lpflow_*}
set tie_master sky130_fd_sc_hd__conb_1
set signal_layers met1-met4
set power_layer met5

# FLOORPLAN
# The die margin is a whole number of sites and rows, so rows and tracks stay in step.
set site unithd
set margin_sites 17
set margin_rows 3
set utilization_tolerance 2.0
set central_channel_after_bank 3
set row_banks 8                         ;# banks in each macro row
set macro_rows 1
set macro_row_ys {}                     ;# south edges of the rows, die y in um; empty for one row centred on the core
set macro_orientation R90
set macro_halo 6.0
# The rotated macro's east and west pins sit 0.19 um above a multiple of 0.68 um, so a
# south edge at 0.15 um past the grid puts them on met3 tracks.
set macro_y_grid {0.68 0.15}
set tap_master sky130_fd_sc_hd__tapvpwrvgnd_1
set tap_distance 14
set row_min_width 14.0

# PINS
set pin_layer_vertical met2
set pin_layer_horizontal met3
set pin_spacing_tracks 4
set south_pins {clk rst_n in_valid in_last in_data* in_ready scan_en test_mode}
set north_pins {out_valid out_last out_data* out_ready}

# POWER
set power_net VPWR
set ground_net VGND
set rail_width 0.48
set strap4_width 1.6
set strap4_pitch 54.28
set strap5_width 8.0
set strap5_pitch 40.0                   ;# one VPWR and one VGND strap in each pitch
set ring_strap_width 1.6
set ring_bar_centres {2.23 5.63 677.47 680.87}
set ring_bar_nets {VGND VPWR VPWR VGND}

# SCAN
set scan_chains 8
set reset_port rst_n
set scan_en_port scan_en
set scan_in_port scan_in
set scan_out_port scan_out
set scan_buffer sky130_fd_sc_hd__buf_4
set scan_fanout 16

# PLACEMENT
set place_seed 1

# REPORTS
set congestion_mouths 0                 ;# the congestion table also lists each channel's two mouths

# POWER
# The released layouts leave these off. The low-power revision sets them in its own
# settings file, which is read after this one.
set cts_cluster_options {}              ;# sink clustering options of the tree builder
set cts_dont_use {}                     ;# cells that the tree builder may not pick, besides the flow's
set cts_leaf_buffer ""                  ;# cell for the clock buffers that drive registers alone; empty for the tree builder's
set cts_leaf_load_limit 0.0              ;# largest estimated load of a resized leaf, fF
set setup_repair_options {}             ;# further options of setup repair
set setup_repair_margin ""              ;# setup slack that setup repair aims for, ns; empty for the flow's margin
set repair_slew_margin ""               ;# slew margin of design repair, percent; empty for the flow's margin
