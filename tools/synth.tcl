set settings $argv
proc setting {name} { dict get $::settings $name }

set out [setting out]
file mkdir $out

# LIBRARIES
set_thread_count [setting threads]
foreach lib [setting libs] { read_liberty $lib }
foreach lef [setting lef] { read_lef $lef }
set_dont_use [setting dont_use]

# DESIGN RULES
# Registers keep their names and are never merged or inverted, because the
# sign-off RTL check pairs them by name and cannot follow a merged register.
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity

# RTL
set defines {}
foreach name [setting defines] { lappend defines -define $name }
read_rtl -top [setting top] -parameter LANES=[setting lanes] {*}$defines [setting rtl]
link_design [setting top]

# An always-enabled clock gate would otherwise be swept.
set gates [get_cells -quiet -hierarchical -filter "ref_name =~ sky130_fd_sc_hd__*dlclkp_*"]
if {[llength $gates]} { set_dont_touch $gates }
set count [open $out/clock_gates.txt w]
puts $count [llength $gates]
close $count

read_sdc -read_dir /opt/signoff [setting sdc]

# SYNTHESIS
# Buffer trees on nets with four or more register pins are built here rather than
# left to layout, so that the timing report of the netlist is a fair one. The
# derate leaves room for the long channel wires that placement adds.
set_layout_estimate -figures [setting estimate]
if {[setting words] eq ""} {
  synthesize -stages $out/stages
} else {
  synthesize -stages $out/stages -words [setting words]
}
write_netlist $out/[setting top].v
write_register_record $out/registers.tsv

# REPORTS
report_results > $out/results.rpt
report_cell_usage -flat > $out/cell_usage.rpt
report_design_area > $out/area.rpt
report_estimate -path_count 4 > $out/estimate.rpt
report_checks -path_count 200 -format end > $out/timing_ends.rpt
report_checks -path_count 10 > $out/timing_paths.rpt
report_check_types -violators > $out/electrical.rpt
report_self_check > $out/self_check.rpt
