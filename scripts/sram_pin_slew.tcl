set kit $::env(PDK_ROOT)/sky130A/libs.ref/sky130_fd_sc_hd/lib/sky130_fd_sc_hd__ss_100C_1v60.lib
read_liberty $kit

# One driver on a port that stands for the SRAM address pin (6.89 fF) and a short wire.
set work [file join [pwd] build synth pin_slew]
file mkdir $work
puts [format "%-30s %8s %8s %10s" driver "in ns" "load fF" "slew ns"]
foreach cell {buf_2 buf_4 buf_6 buf_8 buf_12 buf_16 clkbuf_8 clkbuf_16} {
  set netlist [open $work/$cell.v w]
  puts $netlist "module pin_$cell (input a, output y);\n  sky130_fd_sc_hd__$cell driver (.A(a), .X(y));\nendmodule"
  close $netlist
  read_verilog $work/$cell.v
  link_design pin_$cell
  create_clock -name clk -period 12.0
  set_input_delay 0 -clock clk [get_ports a]
  set_output_delay 0 -clock clk [get_ports y]
  foreach input {0.05 0.15 0.30} {
    foreach load {0.0069 0.0080 0.0095} {
      set_input_transition $input [get_ports a]
      set_load $load [get_ports y]
      puts [format "%-30s %8.2f %8.1f %10.4f" sky130_fd_sc_hd__$cell $input [expr {$load * 1000}] [get_property [get_pins driver/X] slew_max]]
    }
  }
}
