# Port budgets count from the mean clock arrival, which the constraints read from the
# tree once this is set.
set ::clock_tree_built 1
source [file join [file dirname [info script]] setup.tcl]
source $flow_dir/settings_post_place.tcl
set_routing_layers -signal $signal_layers
set_placement_padding -masters $npc_masters -left 1 -right 1
require_constrained

# SRAM PIN BUFFERS
foreach macro [block_instances] {
  set box [$macro getBBox]
  set gap [ord::microns_to_dbu $sram_pin_gap]
  foreach iterm [$macro getITerms] {
    set pin [[$iterm getMTerm] getName]
    if {![regexp $sram_slew_pins $pin] || [$iterm getNet] eq "NULL"} {
      continue
    }
    lassign [$iterm getAvgXY] found x y
    set edges [list [expr {$x - [$box xMin]}] west [expr {[$box xMax] - $x}] east \
                    [expr {$y - [$box yMin]}] south [expr {[$box yMax] - $y}] north]
    switch [lindex [lsort -stride 2 -index 0 -integer $edges] 1] {
      west {set x [expr {[$box xMin] - $gap}]}
      east {set x [expr {[$box xMax] + $gap}]}
      south {set y [expr {[$box yMin] - $gap}]}
      north {set y [expr {[$box yMax] + $gap}]}
    }
    set buffer [insert_buffer -buffer_cell $sram_pin_buffer \
      -load_pins [get_pins [string map {\\ {}} [$macro getName]]/$pin] \
      -location [list [ord::dbu_to_microns $x] [ord::dbu_to_microns $y]] \
      -buffer_name sram_pin -net_name sram_pin_net]
    set_dont_touch $buffer
    set_dont_touch [get_nets -of_objects [get_pins [string map {\\ {}} [$macro getName]]/$pin]]

    # A buffer that lands in a pin register region joins its group, or the legalizer
    # would push it out of the region, up to 50 um from the pin.
    set inst [sta::sta_to_db_inst $buffer]
    foreach region [$block getRegions] {
      foreach area [$region getBoundaries] {
        if {[$area xMin] <= $x && $x <= [$area xMax] && [$area yMin] <= $y && $y <= [$area yMax]} {
          [lindex [$region getGroups] 0] addInst $inst
        }
      }
    }
  }
}
detailed_placement

# REPAIR
estimate_parasitics -placement
report_worst_slack -max -digits 3
report_worst_slack -min -digits 3
repair_design -slew_margin [expr {$repair_slew_margin ne "" ? $repair_slew_margin : $slew_margin}] \
  -cap_margin $cap_margin -spare_tight_limits
# Setup repair takes out buffers that it finds needless, the one behind an input port
# too, and every port that switches must keep a buffer. The nets at the ports are held
# while it runs, and freed again for antenna repair.
set port_nets [get_nets -of_objects [concat [all_inputs -no_clocks] [all_outputs]]]
set_dont_touch $port_nets
# The low-power revision repairs only the paths that fail, a few cells at a time, because
# the whole-design sizing upsizes thousands of cells on paths that already meet.
set repair_margin [expr {$setup_repair_margin ne "" ? $setup_repair_margin : $setup_margin}]
repair_timing -setup -setup_margin $repair_margin {*}$setup_repair_options
unset_dont_touch $port_nets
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
