# CLOCK
create_clock -name clk -period 40.0 [get_ports clk]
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

# TEST PORTS
# Shift mode: every register takes its scan input and every clock gate is open.
set_case_analysis 1 [get_ports scan_en]
# Shift mode: the reset synchronizer is bypassed so that the tester drives the reset.
set_case_analysis 1 [get_ports test_mode]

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

# SCAN PORTS
set_input_delay {*}$outside -max 20.0 [get_ports {scan_in[*]}]
set_input_delay {*}$outside -min 0.2 [get_ports {scan_in[*]}]
set_output_delay {*}$outside -max 20.0 [get_ports {scan_out[*]}]
set_output_delay {*}$outside -min 0.0 [get_ports {scan_out[*]}]

# DISPLACEMENT STREAM
# The stream ports keep their functional budgets while shifting.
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

# RESET
# The input delay only gives rst_n a clock for the checks of the timer.
set_input_delay 0.0 -clock clk [get_ports rst_n]
# rst_n is asynchronous to clk. With the synchronizer bypassed it reaches every
# reset directly. Its delay is bounded to the functional period in place of a
# budget, and it has no hold check.
set_max_delay 12.0 -ignore_clock_latency -from [get_ports rst_n]
set_false_path -hold -from [get_ports rst_n]
