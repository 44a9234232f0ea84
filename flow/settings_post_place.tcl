# CLOCK TREE
set clock_port clk
set trunk_master sky130_fd_sc_hd__clkbuf_16
set clock_tap_master sky130_fd_sc_hd__clkbuf_16
set clock_tap_depth 24.0                ;# tap buffers this far below the macro row
set tap_min_sinks 1                     ;# a tap with fewer sinks hands them to its neighbour in the row
set trunk_offset 12.0                   ;# trunk drivers this far east and west of the clock pin
set cts_buffers {sky130_fd_sc_hd__clkbuf_4 sky130_fd_sc_hd__clkbuf_8 sky130_fd_sc_hd__clkbuf_16}
set cts_max_skew 0.15
set balance_master sky130_fd_sc_hd__clkbuf_2
set balance_tolerance 0.05
set balance_rounds 16

# LEGALIZATION
# These cells abutting some others (o21ai, and3_1, clkbuf_1) break the n-well spacing
# rule npc.2, so each keeps a site free on either side.
set npc_masters {sky130_fd_sc_hd__conb_1 sky130_fd_sc_hd__and2_0}

# TIMING REPAIR
set setup_margin 0.05
set hold_margin 0.10
# Extraction at sign-off read broadcast nets 5% slower than the flow's, just over the
# 1.5 ns limit, and an SRAM output's load 16% over the flow's, so repair keeps a fifth
# of each slew limit and almost a third of each load limit in hand.
set slew_margin 20
set cap_margin 30
# The SRAM address and mask pins get a strong buffer beside them, the only cell that meets
# their 0.05 ns transition at ss, because the registers that drive them sit up to 450 um
# away along the macro's edge.
set sram_slew_pins {^(addr0|addr1|wmask0)\[}
set sram_pin_buffer sky130_fd_sc_hd__buf_12
set sram_pin_gap 8.0                    ;# buffer centre this far outside the macro edge

# ROUTING
# A light, even adjustment routes the central channel without overflow. Heavier ones on
# met1 and met2 left up to 44 gcell edges over.
set route_adjustments {met1 0.10 met2 0.10 met3 0.10 met4 0.10}
set antenna_margin 30
set diode_master sky130_fd_sc_hd__diode_2

# FILL
set fill_masters {sky130_fd_sc_hd__fill_8 sky130_fd_sc_hd__fill_4 sky130_fd_sc_hd__fill_2 sky130_fd_sc_hd__fill_1}

# LAYOUT
# The settings that differ between layouts take precedence over the above.
source $::env(GRADE_SETTINGS)
