set ::clock_tree_built 1
source [file join [file dirname [info script]] setup.tcl]
source $flow_dir/settings_post_place.tcl
source $::env(ECO_PATCH)
set db [ord::get_db]
set_routing_layers -signal $signal_layers -clock $signal_layers
set_placement_padding -masters $npc_masters -left 1 -right 1
foreach {layer adjustment} $route_adjustments {
  set_global_routing_layer_adjustment $layer $adjustment
}

# INCREMENTAL SESSION
remove_fillers
foreach inst [$block getInsts] {
  set base_state([$inst getName]) [list [[$inst getMaster] getName] {*}[$inst getLocation]]
}
global_route -start_incremental

source $flow_dir/eco_lookup.tcl

# A source names an existing output pin, an added cell's output, a port or a tie.
proc source_net {source} {
  global added_nets
  set block [ord::get_db_block]
  switch [lindex $source 0] {
    pin {
      set net [[find_pin [find_inst [lindex $source 1]] [lindex $source 2]] getNet]
    }
    new {
      set net $added_nets([lindex $source 1]/[lindex $source 2])
    }
    port {
      set net [[$block findBTerm [lindex $source 1]] getNet]
    }
    tie {
      set net "NULL"
      foreach inst [$block getInsts] {
        if {[[$inst getMaster] getName] eq $::tie_master} {
          set net [[$inst findITerm [lindex $source 1]] getNet]
          if {$net ne "NULL"} {
            break
          }
        }
      }
    }
  }
  if {$net eq "NULL"} {
    error "eco: no net for $source"
  }
  return $net
}

# ADDED CELLS
set added {}
foreach gate $eco_gates {
  lassign $gate name master_name
  lappend added [odb::dbInst_create $block [$db findMaster $master_name] $name]
}
set registers {}
foreach register $eco_registers {
  lassign $register name master_name peers
  set inst [odb::dbInst_create $block [$db findMaster $master_name] $name]
  lappend added $inst
  lappend registers $inst $peers
}
foreach connection $eco_connections {
  lassign $connection name pin kind
  if {$kind eq "output"} {
    set net [odb::dbNet_create $block [regsub {\$.*$} $name ""]_$pin]
    [find_pin [find_inst $name] $pin] connect $net
    set added_nets($name/$pin) $net
  }
}
foreach connection $eco_connections {
  set source [lassign $connection name pin]
  if {[lindex $source 0] ne "output"} {
    [find_pin [find_inst $name] $pin] connect [source_net $source]
  }
}

# CHANGED ENDPOINTS
set touched {}
set released {}
foreach endpoint $eco_endpoints {
  set source [lassign $endpoint kind name pin]
  set net [source_net $source]
  if {$kind eq "port"} {
    set bterm [$block findBTerm $name]
    lappend released [$bterm getNet]
    $bterm disconnect
    $bterm connect $net
  } else {
    set iterm [find_pin [find_inst $name] $pin]
    lappend released [$iterm getNet]
    $iterm disconnect
    $iterm connect $net
  }
  lappend touched $net
}

# DEAD LOGIC
# Gates of the base whose outputs no longer reach a load are removed, back to the
# registers, macros and ports.
set removed 0
while {[llength $released] > 0} {
  set net [lindex $released 0]
  set released [lrange $released 1 end]
  if {[catch {$net getName}]} {
    continue
  }
  if {[lsearch -exact $touched $net] < 0} {
    lappend touched $net
  }
  if {[llength [$net getBTerms]] > 0} {
    continue
  }
  set driver "NULL"
  set loads 0
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      set driver [$iterm getInst]
    } elseif {[$iterm isInputSignal]} {
      incr loads
    }
  }
  if {$loads > 0 || $driver eq "NULL"} {
    continue
  }
  set master [$driver getMaster]
  if {[$master isBlock] || [regexp {__(s?e?df|s?dl)} [$master getName]] || [$master getName] eq $tie_master
      || [lsearch -exact $added $driver] >= 0} {
    continue
  }
  foreach iterm [$driver getITerms] {
    if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
      lappend released [$iterm getNet]
    }
  }
  set touched [lsearch -all -inline -exact -not $touched $net]
  odb::dbInst_destroy $driver
  odb::dbNet_destroy $net
  incr removed
}
set touched [lmap net $touched {
  if {[catch {$net getName}]} continue
  set net
}]

set held {}
foreach inst [$block getInsts] {
  if {[$inst getPlacementStatus] eq "PLACED"} {
    lappend held $inst
  }
}

# PLACEMENT
# Each added cell starts at the centre of the pins it connects, over a few rounds so that
# cells joined only to other added cells follow them.
proc pin_centre {inst} {
  set xs {}
  set ys {}
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] in {POWER GROUND CLOCK}} {
      continue
    }
    foreach other [$net getITerms] {
      set other_inst [$other getInst]
      if {$other_inst ne $inst && [$other_inst getPlacementStatus] ne "NONE"} {
        set box [$other_inst getBBox]
        lappend xs [expr {([$box xMin] + [$box xMax]) / 2}]
        lappend ys [expr {([$box yMin] + [$box yMax]) / 2}]
      }
    }
  }
  if {[llength $xs] == 0} {
    return {}
  }
  return [list [expr {round([tcl::mathop::+ {*}$xs] / double([llength $xs]))}] \
    [expr {round([tcl::mathop::+ {*}$ys] / double([llength $ys]))}]]
}

for {set round 0} {$round < 4} {incr round} {
  foreach inst $added {
    set centre [pin_centre $inst]
    if {$centre ne {}} {
      $inst setLocation {*}$centre
      $inst setPlacementStatus PLACED
    }
  }
}
foreach inst $added {
  if {[$inst getPlacementStatus] eq "NONE"} {
    error "eco: [$inst getName] connects to no placed cell"
  }
}

# CLOCK LEAVES AND SCAN CHAINS
# A new register joins a leaf of its own clock branch, the clock port or the clock gate
# that synthesis gave it. The leaf must lie within eco_leaf_distance of the register's
# first position, and its slew at tt, projected with one more sink and a short wire, must
# stay under eco_leaf_slew, which keeps 15 ps under the 150 ps limit. The nearest such
# leaf is taken. The projection adds to the leaf's extracted slew the load of a sink and
# eco_leaf_wire of wire, at the slope that the base's leaves with the same driver show.
# The register is placed beside the leaf's nearest scan register and follows it in its
# chain, so that its clock and shift wires stay short.
set eco_leaf_distance 400.0   ;# um
set eco_leaf_slew 135.0       ;# ps, at tt
set eco_leaf_wire 25.0        ;# um

set leaves {}
set leaf_file [open $::env(LEAVES)]
foreach line [split [read $leaf_file] "\n"] {
  if {[string trim $line] ne ""} {
    lappend leaves [split $line "\t"]
  }
}
close $leaf_file
if {[llength $leaves] == 0} {
  error "eco: no clock leaves in $::env(LEAVES)"
}

# Least squares of load on sinks and wire length over every leaf, and of slew on load
# for each driver master.
set s11 0.0; set s12 0.0; set s22 0.0; set t1 0.0; set t2 0.0
foreach leaf $leaves {
  lassign $leaf net driver master branch sinks others wire load slew
  set s11 [expr {$s11 + $sinks * $sinks}]
  set s12 [expr {$s12 + $sinks * $wire}]
  set s22 [expr {$s22 + $wire * $wire}]
  set t1 [expr {$t1 + $sinks * $load}]
  set t2 [expr {$t2 + $wire * $load}]
  dict lappend by_master $master [list $load $slew]
}
set determinant [expr {$s11 * $s22 - $s12 * $s12}]
set sink_ff [expr {($t1 * $s22 - $t2 * $s12) / $determinant}]
set wire_ff [expr {($s11 * $t2 - $s12 * $t1) / $determinant}]
dict for {master points} $by_master {
  set count [llength $points]
  set mean_load [expr {[tcl::mathop::+ {*}[lmap point $points {lindex $point 0}]] / $count}]
  set mean_slew [expr {[tcl::mathop::+ {*}[lmap point $points {lindex $point 1}]] / $count}]
  set sxx 0.0
  set sxy 0.0
  foreach point $points {
    lassign $point load slew
    set sxx [expr {$sxx + ($load - $mean_load) ** 2}]
    set sxy [expr {$sxy + ($load - $mean_load) * ($slew - $mean_slew)}]
  }
  if {$count < 3 || $sxx == 0.0} {
    continue
  }
  dict set slope $master [expr {$sxy / $sxx}]
}
puts [format "eco: clock leaves take %.2f fF a sink and %.3f fF/um of wire at tt" $sink_ff $wire_ff]
set added_load [expr {$sink_ff + $wire_ff * $eco_leaf_wire}]

set chains {}
set chain_file [open $::env(SCAN_CHAINS)]
foreach line [split [read $chain_file] "\n"] {
  if {[lindex $line 0] eq "chain"} {
    lappend chains [lrange $line 1 end] {}
  } elseif {[string trim $line] ne ""} {
    lset chains end [list {*}[lindex $chains end] [string trim $line]]
  }
}
close $chain_file
set chained {}
for {set index 1} {$index < [llength $chains]} {incr index 2} {
  foreach member [lindex $chains $index] {
    dict set chained $member $index
  }
}

set dbu [$block getDbUnitsPerMicron]
foreach {inst branch} $registers {
  lassign [$inst getLocation] x y
  set choices {}
  foreach leaf $leaves {
    lassign $leaf net_name driver master leaf_branch sinks others wire load slew
    if {$leaf_branch ne $branch || ![dict exists $slope $master]} {
      continue
    }
    set projected [expr {$slew + [dict get $slope $master] * $added_load}]
    set anchor "NULL"
    set nearest 0
    foreach iterm [[$block findNet $net_name] getITerms] {
      set other [$iterm getInst]
      if {![$iterm isInputSignal] || ![dict exists $chained [$other getName]]} {
        continue
      }
      lassign [$other getLocation] other_x other_y
      set distance [expr {(abs($other_x - $x) + abs($other_y - $y)) / double($dbu)}]
      if {$anchor eq "NULL" || $distance < $nearest} {
        set anchor $other
        set nearest $distance
      }
    }
    if {$anchor ne "NULL" && $nearest <= $eco_leaf_distance && $projected < $eco_leaf_slew} {
      lappend choices [list $nearest $net_name $anchor $slew $projected]
    }
  }
  if {[llength $choices] == 0} {
    error "eco: no leaf of $branch within $eco_leaf_distance um of [$inst getName] stays under $eco_leaf_slew ps"
  }
  lassign [lindex [lsort -real -index 0 $choices] 0] nearest net_name anchor slew projected
  puts [format "eco: %s joins %s (%.1f ps, projected %.1f ps) beside %s, %.0f um from its first position" \
    [$inst getName] $net_name $slew $projected [$anchor getName] $nearest]
  $inst setLocation {*}[$anchor getLocation]
  [find_pin $inst CLK] connect [$block findNet $net_name]
  [find_pin $inst SCE] connect [[find_pin $anchor SCE] getNet]
  lappend touched [$block findNet $net_name] [[find_pin $anchor SCE] getNet]

  set index [dict get $chained [$anchor getName]]
  set members [lindex $chains $index]
  set position [lsearch -exact $members [$anchor getName]]
  set heading [lindex $chains [expr {$index - 1}]]
  if {$position == [llength $members] - 1} {
    set next [$block findBTerm [lindex $heading 3]]
  } else {
    set next [find_pin [find_inst [lindex $members [expr {$position + 1}]]] SCD]
  }
  set shift_net [$next getNet]
  $next disconnect
  $next connect [[find_pin $inst Q] getNet]
  [find_pin $inst SCD] connect $shift_net
  lappend touched $shift_net [[find_pin $inst Q] getNet]
  lset chains $index [linsert $members [expr {$position + 1}] [$inst getName]]
  lset chains [expr {$index - 1}] [lreplace $heading 1 1 [expr {[lindex $heading 1] + 1}]]
  dict set chained [$inst getName] $index
}

# The added gates follow the registers to their leaves.
set moved_registers [dict keys $registers]
for {set round 0} {$round < 4} {incr round} {
  foreach inst $added {
    if {[lsearch -exact $moved_registers $inst] < 0} {
      $inst setLocation {*}[pin_centre $inst]
    }
  }
}

set chain_file [open $::env(RESULTS)/scan_chains.txt w]
foreach {heading members} $chains {
  puts $chain_file "chain [join $heading]"
  foreach member $members {
    puts $chain_file "  $member"
  }
}
close $chain_file

# LEGALIZATION
# Every cell of the base that detailed placement could move is locked, so that only the
# added cells are placed. They are set back to PLACED before the database is written.
# The added cells keep a site free on either side, because a locked neighbour from the
# padded masters does not move away from them.
set_placement_padding -instances [lmap inst $added {$inst getName}] -left 1 -right 1
foreach inst $held {
  $inst setPlacementStatus LOCKED
}
detailed_placement
foreach inst $held {
  $inst setPlacementStatus PLACED
}

# The base has a diode beside a padded cell, so the checks run without padding, as the
# base's own fill stage does.
set_placement_padding -masters $npc_masters -left 0 -right 0
set_placement_padding -instances [lmap inst $added {$inst getName}] -left 0 -right 0

# REPAIR
# The copied gates take the registers' outputs ahead of the base's buffers, which were
# removed with the old cone, so the new paths are repaired before routing.
# Everything else is held with dont_touch while repair runs, so that it buffers and
# sizes only the added cells and the nets they touch.
set repair_nets $touched
foreach inst $added {
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND}} {
      lappend repair_nets $net
    }
  }
}
foreach net [$block getNets] {
  $net setDoNotTouch 1
}
foreach net $repair_nets {
  $net setDoNotTouch 0
}
foreach inst $held {
  $inst setDoNotTouch 1
}
estimate_parasitics -placement
report_worst_slack -max -digits 3
repair_design -slew_margin $slew_margin -cap_margin $cap_margin
# Extraction read the copied root cone of eco2 0.7 ns slower than the placement
# estimate that repair works from, so repair keeps half a nanosecond in hand here.
set eco_setup_margin 0.5
repair_timing -setup -setup_margin $eco_setup_margin
repair_timing -hold -hold_margin $hold_margin
foreach net [$block getNets] {
  $net setDoNotTouch 0
}
foreach inst $held {
  $inst setDoNotTouch 0
}
set_placement_padding -masters $npc_masters -left 1 -right 1
set changed {}
foreach inst [$block getInsts] {
  if {![info exists base_state([$inst getName])]} {
    lappend changed $inst
    set_placement_padding -instances [list [$inst getName]] -left 1 -right 1
  }
}
foreach inst $held {
  $inst setPlacementStatus LOCKED
}
detailed_placement
foreach inst $held {
  $inst setPlacementStatus PLACED
}
set_placement_padding -masters $npc_masters -left 0 -right 0
foreach inst $changed {
  set_placement_padding -instances [list [$inst getName]] -left 0 -right 0
}
check_placement -verbose -report_file $::env(RESULTS)/placement.rpt
global_connect
require_supplies [list $power_net $ground_net]
estimate_parasitics -placement
report_worst_slack -max -digits 3
report_worst_slack -min -digits 3

# CHANGED CELLS
set added_count 0
set resized_count 0
set moved_count 0
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![info exists base_state($name)]} {
    incr added_count
  } elseif {[lindex $base_state($name) 0] ne [[$inst getMaster] getName]} {
    incr resized_count
  } elseif {[lrange $base_state($name) 1 2] ne [$inst getLocation]} {
    incr moved_count
  } else {
    continue
  }
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND} && [lsearch -exact $touched $net] < 0} {
      lappend touched $net
    }
  }
}
puts "eco: $added_count cells added, $resized_count resized, $moved_count moved, $removed removed, [llength $touched] nets to route"

# ROUTING
# Only the touched nets lose their wires. The rest keep theirs, and the router connects
# the new pins to them.
foreach net $touched {
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
}
global_route -end_incremental -congestion_report_file $::env(RESULTS)/groute-congestion.rpt

estimate_parasitics -global_routing
report_worst_slack -max -digits 3
report_worst_slack -min -digits 3

detailed_route -output_drc $::env(RESULTS)/droute-drc.rpt -bottom_routing_layer met1 -top_routing_layer met4 -verbose 1

# ANTENNAS
# Rerouted nets can break antenna rules again, so repair and routing repeat until the
# check is clean.
for {set round 0} {$round < 3} {incr round} {
  if {[check_antennas] == 0} {
    break
  }
  repair_antennas $diode_master -ratio_margin $antenna_margin
  set_placement_padding -masters $npc_masters -left 1 -right 1
  foreach inst $held {
    $inst setPlacementStatus LOCKED
  }
  detailed_placement
  foreach inst $held {
    $inst setPlacementStatus PLACED
  }
  set_placement_padding -masters $npc_masters -left 0 -right 0
  detailed_route -output_drc $::env(RESULTS)/droute-drc.rpt -bottom_routing_layer met1 -top_routing_layer met4 -verbose 1
}
check_antennas
check_routed_wiring

# FILL
filler_placement $fill_masters
global_connect
check_placement
require_supplies [list $power_net $ground_net]
require_unique_names

# SAVE
write_db $::env(RESULTS)/final.odb
write_def $::env(RESULTS)/final.def
write_verilog -remove_cells [concat $tap_master $fill_masters] $::env(RESULTS)/final.v
