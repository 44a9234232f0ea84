set ::clock_tree_built 1
set ::constraints_after_parasitics 1
source [file join [file dirname [info script]] setup.tcl]
source $flow_dir/settings_post_place.tcl
set report $::env(RESULTS)/final

# PARASITICS
# Each corner takes the kit's rules derived from its calibrated extraction: maximum for
# slow, minimum for fast and nominal for typical.
set rules_dir $::env(PDK_ROOT)/sky130A/libs.tech/openlane
foreach {corner rules} {slow max fast min typical nom} {
  extract_routed $rules_dir/rules.openrcx.sky130A.$rules.calibre $::env(RESULTS)/final_$corner.spef
}
read_spef -corner slow $::env(RESULTS)/final_slow.spef
read_spef -corner fast $::env(RESULTS)/final_fast.spef
read_constraints $::env(SDC_FILES)

# TIMING
report_worst_slack -max -digits 3
report_worst_slack -min -digits 3
report_tns -max -digits 3
report_tns -min -digits 3
foreach corner {slow fast} {
  puts "corner $corner"
  report_checks -corner $corner -path_delay min_max -format end -group_path_count 1
}
report_checks -path_delay max -group_path_count 20 -format end > $report-paths.rpt
report_checks -path_delay min -group_path_count 20 -format end >> $report-paths.rpt
report_checks -path_delay max -group_path_count 3 -fields {capacitance slew fanout} -digits 3 >> $report-paths.rpt
report_checks -path_delay min -group_path_count 3 -fields {capacitance slew fanout} -digits 3 >> $report-paths.rpt
report_clock_skew
report_clock_skew -hold
report_check_types -max_slew -max_capacitance -max_fanout -violators

# AREA
set cell_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] || [$master getType] in {CORE_WELLTAP CORE_SPACER CORE_ANTENNACELL}} {
    continue
  }
  set cell_area [expr {$cell_area + [ord::dbu_to_microns [$master getWidth]] * [ord::dbu_to_microns [$master getHeight]]}]
}
puts [format "cell area: %.0f um2" $cell_area]
