set ::clock_tree_built 1
source [file join [file dirname [info script]] setup.tcl]
source $flow_dir/settings_post_place.tcl
set_routing_layers -signal $signal_layers -clock $signal_layers
set_placement_padding -masters $npc_masters -left 1 -right 1

# LAYER ADJUSTMENTS
# These stay out of placement, which reads them as well and would spread the cells.
foreach {layer adjustment} $route_adjustments {
  set_global_routing_layer_adjustment $layer $adjustment
}

# GLOBAL ROUTE
global_route -congestion_report_file $::env(RESULTS)/groute-congestion.rpt -verbose

# ANTENNAS
# The run-time SRAM view gives each input pin a gate area, so nets into the macros are
# judged as well. The margin keeps the ratios clear of what detailed routing adds. Diodes
# go in ahead of repair, which then sees their load.
repair_antennas $diode_master -ratio_margin $antenna_margin
detailed_placement
global_route -congestion_report_file $::env(RESULTS)/groute-congestion.rpt -verbose

# REPAIR
estimate_parasitics -global_routing
report_worst_slack -max -digits 3
report_worst_slack -min -digits 3
repair_design -slew_margin [expr {$repair_slew_margin ne "" ? $repair_slew_margin : $slew_margin}] \
  -cap_margin $cap_margin -spare_tight_limits
repair_timing -setup -setup_margin $setup_margin
repair_timing -hold -hold_margin $hold_margin
detailed_placement
check_placement
global_connect
require_supplies [list $power_net $ground_net]
global_route -congestion_report_file $::env(RESULTS)/groute-congestion.rpt -verbose
check_antennas

# REPORT
estimate_parasitics -global_routing
report_worst_slack -max -digits 3
report_worst_slack -min -digits 3
report_tns -max -digits 3
report_tns -min -digits 3
foreach corner {slow fast} {
  report_checks -corner $corner -path_delay min_max -format end -group_path_count 1
}
report_check_types -max_slew -max_capacitance -max_fanout -violators

# SAVE
write_db $::env(RESULTS)/groute.odb
write_def $::env(RESULTS)/groute.def
