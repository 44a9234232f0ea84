# Port budgets count from the mean clock arrival, which the constraints read from the
# tree once this is set.
set ::clock_tree_built 1
source [file join [file dirname [info script]] setup.tcl]
set_routing_layers -signal $signal_layers
set_placement_padding -masters $tie_master -left 1 -right 1
require_constrained

# REPAIR
estimate_parasitics -placement
report_worst_slack -max -digits 3
report_worst_slack -min -digits 3
repair_design
repair_timing -setup -setup_margin $setup_margin
repair_timing -hold -hold_margin $hold_margin

# LEGALIZE
detailed_placement
check_placement
global_connect
require_supplies [list $power_net $ground_net]

# REPORT
estimate_parasitics -placement
report_worst_slack -max -digits 3
report_worst_slack -min -digits 3
report_tns -max -digits 3
report_tns -min -digits 3
foreach corner {slow fast} {
  report_checks -corner $corner -path_delay min_max -format end -group_path_count 1
}
report_checks -path_delay max -group_path_count 10 -format end > $::env(RESULTS)/repair-paths.rpt
report_checks -path_delay min -group_path_count 10 -format end >> $::env(RESULTS)/repair-paths.rpt
report_checks -path_delay max -fields {capacitance slew fanout} -digits 3 >> $::env(RESULTS)/repair-paths.rpt
report_clock_skew
report_check_types -max_slew -max_capacitance -max_fanout -violators

# SAVE
write_db $::env(RESULTS)/repair.odb
write_def $::env(RESULTS)/repair.def
