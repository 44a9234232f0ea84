# CLOCK
create_clock -name clk -period 12.0 [get_ports clk]
set_clock_uncertainty -setup 0.36 [get_clocks clk]
set_clock_uncertainty -hold 0.05 [get_clocks clk]

# DERATES
set_timing_derate -early -cell_delay 0.95
set_timing_derate -late -cell_delay 1.05
set_timing_derate -early -net_delay 0.95
set_timing_derate -late -net_delay 1.05
# The SRAM has a typical view only, so its own delays carry twice the derate.
set_timing_derate -early -cell_delay 0.90 [get_lib_cells */sky130_sram_1kbyte_1rw1r_32x256_8]
set_timing_derate -late -cell_delay 1.10 [get_lib_cells */sky130_sram_1kbyte_1rw1r_32x256_8]

# PORT DRIVERS AND LOADS
set_driving_cell -lib_cell sky130_fd_sc_hd__buf_4 -pin X [all_inputs]
set_load 0.010 [all_outputs]

# SLEW LIMIT
# The cells' own limit, stated for the whole design because sign-off holds the
# SRAM address and mask pins to it in place of the 0.04 ns of the kit's view.
# The run-time SRAM view carries the tighter limit that the router repairs to.
set_max_transition 1.5 [current_design]

source /opt/signoff/sdc.tcl
set outside [at_mean_arrival clk]

# DISPLACEMENT STREAM
set in_inputs [get_ports {in_valid in_last in_data[*]}]
set_input_delay {*}$outside -max 4.8 $in_inputs
set_input_delay {*}$outside -min 0.2 $in_inputs
set_output_delay {*}$outside -max 4.8 [get_ports in_ready]
set_output_delay {*}$outside -min 0.0 [get_ports in_ready]

# RESULT STREAM
set out_outputs [get_ports {out_valid out_last out_data[*]}]
set_output_delay {*}$outside -max 6.0 $out_outputs
set_output_delay {*}$outside -min 0.0 $out_outputs
set_input_delay {*}$outside -max 6.0 [get_ports out_ready]
set_input_delay {*}$outside -min 0.2 [get_ports out_ready]

# TEST PORTS
# scan_en stays free here, so that placement and repair see the shift paths at
# the functional period and repair their hold. Scan ports get half the period
# outside the block, as in shift mode.
set scan_inputs [get_ports {scan_en scan_in[*]}]
set_input_delay {*}$outside -max 6.0 $scan_inputs
set_input_delay {*}$outside -min 0.2 $scan_inputs
set_output_delay {*}$outside -max 6.0 [get_ports {scan_out[*]}]
set_output_delay {*}$outside -min 0.0 [get_ports {scan_out[*]}]
# test_mode is static in each mode. With it at 1 only the source of the reset
# changes, and rst_n is held inactive while the chains shift, so the flow times
# the functional value alone.
set_case_analysis 0 [get_ports test_mode]

# RESET
# The input delay only gives rst_n a clock for the checks of the timer.
set_input_delay 0.0 -clock clk [get_ports rst_n]
# rst_n is asynchronous to clk. Its delay into the synchronizer is bounded to
# one period in place of a budget, and it has no hold check.
set_max_delay 12.0 -ignore_clock_latency -from [get_ports rst_n]
set_false_path -hold -from [get_ports rst_n]

# ROOT AND LOOP MARGIN
# The two row roots and the running-maximum loop keep 3.0 ns of the period free, as in
# the base revision, so that the rounding change would fit.
set_max_delay 9.0 -to [get_pins {u_line_sum.partial[*/D g_north_tree.u_line_sum.partial[*/D}]
set_max_delay 9.0 -to [get_pins {u_run_max.maximum[*/D u_run_max.maximum_time[*/D}]
