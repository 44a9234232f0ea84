set report $::env(RESULTS)/place

# TIMING
estimate_parasitics -placement
report_checks -path_delay max -group_path_count 20 -format end > $report-paths.rpt
report_checks -path_delay max -group_path_count 5 -fields {capacitance slew fanout} -digits 3 >> $report-paths.rpt
report_checks -path_delay min -group_path_count 5 -format end >> $report-paths.rpt
report_worst_slack -max -digits 3
report_tns -digits 3
report_check_types -max_slew -max_capacitance -max_fanout -violators

# UTILIZATION
# Standard cells, taps and macros over the core area.
set areas [dict create cells 0.0 taps 0.0 macros 0.0]
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {[ord::dbu_to_microns [$master getWidth]] * [ord::dbu_to_microns [$master getHeight]]}]
  if {[$master isBlock]} {
    set kind macros
  } elseif {[$master getType] eq "CORE_WELLTAP"} {
    set kind taps
  } else {
    set kind cells
  }
  dict set areas $kind [expr {[dict get $areas $kind] + $area}]
}
set core [$block getCoreArea]
set core_area [expr {[ord::dbu_to_microns [$core dx]] * [ord::dbu_to_microns [$core dy]]}]
puts [format "utilization: %.2f %% (cells %.0f um2, taps %.0f um2, macros %.0f um2, core %.0f um2)" \
  [expr {100 * ([dict get $areas cells] + [dict get $areas taps] + [dict get $areas macros]) / $core_area}] \
  [dict get $areas cells] [dict get $areas taps] [dict get $areas macros] $core_area]

# CONGESTION
# A global route of the placed cells, for its overflow only. It is not saved.
global_route -allow_congestion -verbose -congestion_report_file $report-congestion.rpt
