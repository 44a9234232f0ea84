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
# The synthesis script's rules, with every unit kept apart so that its cells are counted
# on their own.
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity
set_keep_hierarchy -all

# RTL
set defines {}
foreach name [setting defines] { lappend defines -define $name }
read_rtl -top [setting top] -parameter LANES=[setting lanes] {*}$defines [setting rtl]
link_design [setting top]

set gates [get_cells -quiet -hierarchical -filter "ref_name =~ sky130_fd_sc_hd__*dlclkp_*"]
if {[llength $gates]} { set_dont_touch $gates }
read_sdc -read_dir /opt/signoff [setting sdc]

# SYNTHESIS AND COUNT
set_layout_estimate -figures [setting estimate]
synthesize
report_cell_usage > $out/unit_cells.rpt
report_design_area > $out/area.rpt
