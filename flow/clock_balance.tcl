set ::clock_tree_built 1
source [file join [file dirname [info script]] setup.tcl]
source $flow_dir/settings_post_place.tcl
set_routing_layers -signal $signal_layers -clock $signal_layers
set_placement_padding -masters $npc_masters -left 1 -right 1
foreach {layer adjustment} $route_adjustments {
  set_global_routing_layer_adjustment $layer $adjustment
}

# CLOCK BRANCHES
proc branch_input {inst} {
  foreach pin {CLK A} {
    if {[$inst findITerm $pin] ne "NULL"} {
      return [$inst findITerm $pin]
    }
  }
}

proc branch_output {inst} {
  foreach pin {GCLK X} {
    set iterm [$inst findITerm $pin]
    if {$iterm ne "NULL" && [$iterm getNet] ne "NULL"} {
      return $iterm
    }
  }
  return "NULL"
}

proc branch_children {net} {
  set children {}
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    if {![$iterm isOutputSignal] && [[$iterm getMTerm] getName] in {A CLK} && [branch_output $inst] ne "NULL"} {
      lappend children $inst
    }
  }
  return $children
}

proc branch_sinks {net} {
  set sinks {}
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    if {[$iterm isOutputSignal]} {
      continue
    }
    if {[[$iterm getMTerm] getName] in {A CLK} && [branch_output $inst] ne "NULL"} {
      lappend sinks {*}[branch_sinks [[branch_output $inst] getNet]]
    } elseif {[[$inst getMaster] getType] ne "CORE_ANTENNACELL"} {
      lappend sinks [get_pins [string map {\\ {}} [$inst getName]/[[$iterm getMTerm] getName]]]
    }
  }
  return $sinks
}

proc visit_branch {inst} {
  global arrival high low routed_balance_step lifted
  set net [[branch_output $inst] getNet]
  set times [lmap pin [branch_sinks $net] {dict get $arrival [get_full_name $pin]}]
  if {[llength $times] == 0 || [tcl::mathfunc::min {*}$times] >= $low} {
    return
  }
  if {[tcl::mathfunc::max {*}$times] + $routed_balance_step <= $high} {
    lappend lifted $inst
    return
  }
  foreach child [branch_children $net] {
    visit_branch $child
  }
}

# BALANCE
# Clock buffers go in front of the branches that end more than the skew aim before the
# latest register, judged on the extracted wires of the slow corner, because estimates
# before routing miss single branches by up to 0.1 ns. Each round routes the new buffers
# and extracts again. A second round is needed because a buffer's small input lightens
# its parent, so the leaves beside a lifted one end earlier than before.
set rules $::env(PDK_ROOT)/sky130A/libs.tech/openlane/rules.openrcx.sky130A.max.calibre
set clock_net [[$block findBTerm $clock_port] getNet]
set added 0
for {set round 0} {$round < $routed_balance_rounds} {incr round} {
  extract_routed $rules $::env(RESULTS)/clock_balance.spef
  read_spef -corner slow $::env(RESULTS)/clock_balance.spef

  set arrival [dict create]
  foreach pin [branch_sinks $clock_net] {
    dict set arrival [get_full_name $pin] [get_property $pin arrival_max_rise]
  }
  set times [dict values $arrival]
  if {$round == 0} {
    set high [tcl::mathfunc::max {*}$times]
    set low [expr {$high - $routed_skew_aim}]
  }
  set lifted {}
  foreach inst [branch_children $clock_net] {
    visit_branch $inst
  }
  puts [format "clock: routed round %d, registers %.3f to %.3f ns, %d branches below %.3f ns" $round \
    [tcl::mathfunc::min {*}$times] [tcl::mathfunc::max {*}$times] [llength $lifted] $low]
  if {[llength $lifted] == 0 || $added + [llength $lifted] > $routed_buffer_limit} {
    break
  }

  global_route -start_incremental
  set held {}
  foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] eq "PLACED"} {
      lappend held $inst
    }
  }
  set buffers {}
  foreach inst $lifted {
    set box [$inst getBBox]
    set input [branch_input $inst]
    lappend buffers [sta::sta_to_db_inst [insert_buffer -buffer_cell $balance_master \
      -load_pins [get_pins [string map {\\ {}} [$inst getName]]/[[$input getMTerm] getName]] \
      -location [list [ord::dbu_to_microns [$box xMin]] [ord::dbu_to_microns [expr {[$box yMin] - [$box dy]}]]] \
      -buffer_name clock_routed_balance -net_name clock_routed_balance]]
  }
  incr added [llength $lifted]

  # Only the new buffers move. The padding of the n-well rule holds while they are
  # placed and is cleared for the check, as the routed cells were placed before it.
  set_placement_padding -instances [lmap inst $buffers {$inst getName}] -left 1 -right 1
  foreach inst $held {
    $inst setPlacementStatus LOCKED
  }
  detailed_placement
  foreach inst $held {
    $inst setPlacementStatus PLACED
  }
  set_placement_padding -masters $npc_masters -left 0 -right 0
  set_placement_padding -instances [lmap inst $buffers {$inst getName}] -left 0 -right 0
  check_placement
  set_placement_padding -masters $npc_masters -left 1 -right 1
  global_connect
  global_route -end_incremental -congestion_report_file $::env(RESULTS)/clock-balance-congestion.rpt
  detailed_route -output_drc $::env(RESULTS)/clock-balance-drc.rpt -bottom_routing_layer met1 -top_routing_layer met4 -verbose 1
}
puts "clock: $added buffers after routing"

# ANTENNAS
for {set round 0} {$round < 3 && $added > 0} {incr round} {
  if {[check_antennas] == 0} {
    break
  }
  repair_antennas $diode_master -ratio_margin $antenna_margin
  foreach inst $held {
    $inst setPlacementStatus LOCKED
  }
  detailed_placement
  foreach inst $held {
    $inst setPlacementStatus PLACED
  }
  detailed_route -output_drc $::env(RESULTS)/clock-balance-drc.rpt -bottom_routing_layer met1 -top_routing_layer met4 -verbose 1
}
check_antennas
check_routed_wiring

# SAVE
write_db $::env(RESULTS)/clock_balance.odb
write_def $::env(RESULTS)/clock_balance.def
