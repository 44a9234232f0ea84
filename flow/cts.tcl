source [file join [file dirname [info script]] setup.tcl]
source $flow_dir/settings_post_place.tcl
set_routing_layers -signal $signal_layers
set_placement_padding -masters $npc_masters -left 1 -right 1

# MACRO ROWS
# The rows stand column for column, so the first row's macros give the columns of all.
set macros [lsort -integer -index 1 [lmap inst [block_instances] {list $inst [[$inst getBBox] xMin]}]]
set macros [lmap pair $macros {lindex $pair 0}]
set row_ys [lsort -integer -unique [lmap inst $macros {[$inst getBBox] yMin}]]
set macro_y [lindex $row_ys 0]
set column_macros [lmap inst $macros {
  if {[[$inst getBBox] yMin] != $macro_y} continue
  set inst
}]

# TAPS
# One tap stands at the foot of each channel and one in each end region, in every row. A
# sink belongs to the tap of the gap it lies in, cut at the macros' centre lines, and to
# the row whose half of the strips around it holds the sink.
set core [$block getCoreArea]
set tap_xs [list [expr {([$core xMin] + [[[lindex $column_macros 0] getBBox] xMin]) / 2}]]
set cuts {}
for {set bank 0} {$bank < [llength $column_macros]} {incr bank} {
  set box [[lindex $column_macros $bank] getBBox]
  lappend cuts [expr {([$box xMin] + [$box xMax]) / 2}]
  if {$bank + 1 < [llength $column_macros]} {
    set next [[lindex $column_macros $bank+1] getBBox]
    lappend tap_xs [expr {([$box xMax] + [$next xMin]) / 2}]
  }
}
lappend tap_xs [expr {([[[lindex $column_macros end] getBBox] xMax] + [$core xMax]) / 2}]

set row_cuts {}
set macro_height [[[lindex $macros 0] getBBox] dy]
for {set row 1} {$row < [llength $row_ys]} {incr row} {
  lappend row_cuts [expr {([lindex $row_ys $row-1] + $macro_height + [lindex $row_ys $row]) / 2}]
}

proc row_of {y} {
  global row_cuts
  set row 0
  foreach cut $row_cuts {
    if {$y < $cut} {
      break
    }
    incr row
  }
  return $row
}

proc tap_of {x} {
  global cuts
  set tap 0
  foreach cut $cuts {
    if {$x < $cut} {
      break
    }
    incr tap
  }
  return $tap
}

# SRAM CLOCKS
# The SRAM clock pins leave the net while the tree is built, so that the builder does not
# give them a macro tree of their own, and join the register tree beside them afterwards.
set clock_net [[$block findBTerm $clock_port] getNet]
set sram_pins {}
foreach iterm [$clock_net getITerms] {
  if {[[$iterm getInst] getMaster] in [lmap inst $macros {$inst getMaster}]} {
    lappend sram_pins $iterm
  }
}

# The low-power revision gates each SRAM clock pin beside its macro. The gate stands in
# for the pin on the tree, so its clock input leaves the net in the pin's place.
set sram_gates [dict create]
foreach inst $macros {
  foreach iterm [$inst getITerms] {
    if {![regexp {^clk[0-9]$} [[$iterm getMTerm] getName]] || [$iterm getNet] eq "NULL"} {
      continue
    }
    foreach driver [[$iterm getNet] getITerms] {
      if {[$driver isOutputSignal] && [[$driver getMTerm] getName] eq "GCLK"} {
        set gate_clock [[$driver getInst] findITerm CLK]
        if {[$gate_clock getNet] eq $clock_net} {
          dict set sram_gates [$driver getInst] $iterm
          lappend sram_pins $gate_clock
        }
      }
    }
  }
}
foreach iterm $sram_pins {
  $iterm disconnect
}
set sram_gate_gap [ord::microns_to_dbu 4.0]
dict for {gate iterm} $sram_gates {
  set box [[$iterm getInst] getBBox]
  lassign [$iterm getAvgXY] found x y
  set edges [list [expr {$x - [$box xMin]}] west [expr {[$box xMax] - $x}] east \
                  [expr {$y - [$box yMin]}] south [expr {[$box yMax] - $y}] north]
  switch [lindex [lsort -stride 2 -index 0 -integer $edges] 1] {
    west {set x [expr {[$box xMin] - $sram_gate_gap - [[$gate getMaster] getWidth]}]}
    east {set x [expr {[$box xMax] + $sram_gate_gap}]}
    south {set y [expr {[$box yMin] - $sram_gate_gap - [[$gate getMaster] getHeight]}]}
    north {set y [expr {[$box yMax] + $sram_gate_gap}]}
  }
  $gate setLocation $x $y
}

# CLOCK GATES
# The placer leaves the gates by their enable logic in the central channel, up to 1.3 mm
# from the registers that they clock. Each gate moves to the centre of its registers, so
# that its branch is as short as those of the free running registers around it.
foreach inst [$block getInsts] {
  set gclk [$inst findITerm GCLK]
  if {$gclk eq "NULL" || [$gclk getNet] eq "NULL" || [dict exists $sram_gates $inst]} {
    continue
  }
  set xs {}
  set ys {}
  foreach iterm [[$gclk getNet] getITerms] {
    if {![$iterm isOutputSignal]} {
      set box [[$iterm getInst] getBBox]
      lappend xs [expr {([$box xMin] + [$box xMax]) / 2}]
      lappend ys [expr {([$box yMin] + [$box yMax]) / 2}]
    }
  }
  if {[llength $xs] > 0} {
    $inst setLocation [expr {[tcl::mathop::+ {*}$xs] / [llength $xs]}] [expr {[tcl::mathop::+ {*}$ys] / [llength $ys]}]
  }
}
detailed_placement

# TRUNK
# Two drivers beside the clock pin drive the east and west halves of the trunk, a single
# wire along the south strip. Each tap buffer hangs on the half it lies in.
set pin_box [lindex [[lindex [[$block findBTerm $clock_port] getBPins] 0] getBoxes] 0]
set pin_x [expr {([$pin_box xMin] + [$pin_box xMax]) / 2}]
set trunk_y [expr {$macro_y - [ord::microns_to_dbu $clock_tap_depth]}]
set offset [ord::microns_to_dbu $trunk_offset]
set trunk_cell [[ord::get_db] findMaster $trunk_master]
set tap_cell [[ord::get_db] findMaster $clock_tap_master]

# Instances and nets take different names, because a netlist cannot hold one name twice.
proc clock_buffer {master name x y input} {
  set block [ord::get_db_block]
  set inst [odb::dbInst_create $block $master ${name}_buffer]
  set net [odb::dbNet_create $block $name]
  $net setSigType CLOCK
  [$inst findITerm A] connect $input
  [$inst findITerm X] connect $net
  $inst setLocation [expr {$x - [$master getWidth] / 2}] $y
  $inst setPlacementStatus PLACED
  return $net
}

set trunk_west [clock_buffer $trunk_cell clock_trunk_west [expr {$pin_x - $offset}] $trunk_y $clock_net]
set trunk_east [clock_buffer $trunk_cell clock_trunk_east [expr {$pin_x + $offset}] $trunk_y $clock_net]
set halves [list [list $trunk_west $trunk_east]]

# A spine from beside the clock pin climbs the central channel to the trunk of each
# further row, which the same pair of drivers splits east and west.
set row_trunk_ys [list $trunk_y]
for {set row 1} {$row < [llength $row_ys]} {incr row} {
  set row_trunk_y [expr {[lindex $row_ys $row] - [ord::microns_to_dbu $clock_tap_depth]}]
  set spine [clock_buffer $trunk_cell clock_trunk_spine_$row $pin_x $trunk_y $clock_net]
  lappend halves [list [clock_buffer $trunk_cell clock_trunk_${row}_west [expr {$pin_x - $offset}] $row_trunk_y $spine] \
                       [clock_buffer $trunk_cell clock_trunk_${row}_east [expr {$pin_x + $offset}] $row_trunk_y $spine]]
  lappend row_trunk_ys $row_trunk_y
}

set tap_nets {}
foreach row_trunk_y $row_trunk_ys half_pair $halves {
  foreach x $tap_xs {
    set half [expr {$x < $pin_x ? [lindex $half_pair 0] : [lindex $half_pair 1]}]
    lappend tap_nets [clock_buffer $tap_cell clock_tap_[llength $tap_nets] $x $row_trunk_y $half]
  }
}

foreach iterm [$clock_net getITerms] {
  set inst [$iterm getInst]
  if {[string match clock_trunk_*_buffer [$inst getName]]} {
    continue
  }
  set box [$inst getBBox]
  set tap [tap_of [expr {([$box xMin] + [$box xMax]) / 2}]]
  set row [row_of [expr {([$box yMin] + [$box yMax]) / 2}]]
  $iterm disconnect
  $iterm connect [lindex $tap_nets [expr {$row * [llength $tap_xs] + $tap}]]
}

# A tap with fewer sinks than tap_min_sinks hands them to the next tap toward the middle
# of its row, because so small a tree ends far earlier than the others and the tap balance
# would need a long chain of buffers in front of it. An end region with no registers keeps
# no tap.
set row_taps [llength $tap_xs]
for {set tap 0} {$tap < [llength $tap_nets]} {incr tap} {
  set sinks [lmap iterm [[lindex $tap_nets $tap] getITerms] {
    if {[$iterm isOutputSignal]} continue
    set iterm
  }]
  if {[llength $sinks] == 0 || [llength $sinks] >= $tap_min_sinks} {
    continue
  }
  set next [expr {$tap % $row_taps < $row_taps / 2 ? $tap + 1 : $tap - 1}]
  foreach iterm $sinks {
    $iterm disconnect
    $iterm connect [lindex $tap_nets $next]
  }
}

set tap_nets [lmap net $tap_nets {
  if {[llength [$net getITerms]] > 1} {
    set net
  } else {
    set driver [lindex [$net getITerms] 0]
    odb::dbInst_destroy [$driver getInst]
    odb::dbNet_destroy $net
    continue
  }
}]
puts "clock: [llength $tap_nets] taps, sinks [lmap net $tap_nets {expr {[llength [$net getITerms]] - 1}}]"
detailed_placement

# GATED NETS
# The tree builder grows trees only on the nets that it is given, so the outputs of the
# clock gates are listed beside the taps.
set gated_nets {}
foreach inst [$block getInsts] {
  set gclk [$inst findITerm GCLK]
  if {$gclk ne "NULL" && [$gclk getNet] ne "NULL" && ![dict exists $sram_gates $inst]} {
    lappend gated_nets [$gclk getNet]
  }
}

# ESTIMATES
# The router lays most clock wire on met1 and met2, while estimates by wire values alone
# price clock trunks on met3 and met4, so the wire heavy taps end up to 0.18 ns later
# after extraction than the balance below sees. With the kit's extraction rules for the
# slow corner the estimates come within 0.1 ns of the extracted arrivals.
if {$clock_estimate_rules ne ""} {
  estimate_by_rules $::env(PDK_ROOT)/sky130A/libs.tech/openlane/rules.openrcx.sky130A.$clock_estimate_rules.calibre
}

# TREE
estimate_parasitics -placement
if {[llength $cts_dont_use] > 0} {
  set_dont_use $cts_dont_use
}
clock_tree_synthesis -clk_nets [lmap net $gated_nets {$net getName}] \
  -buf_list $cts_buffers -max_skew $cts_max_skew {*}$cts_cluster_options
clock_tree_synthesis -clk_nets [lmap net $tap_nets {$net getName}] \
  -buf_list $cts_buffers -max_skew $cts_max_skew {*}$cts_cluster_options
if {[llength $cts_dont_use] > 0} {
  unset_dont_use $cts_dont_use
}

# LEAF SIZES
# The tree builder drives most leaves of 6 to 36 registers with clkbuf_16. A smaller
# leaf buffer draws about half the internal power, and the balance below evens out the
# later arrivals. A leaf is resized only while its estimated load stays within the
# limit, so that the smaller cell keeps the register pins under sign-off's clock slew
# limit of 150 ps at tt.
if {$cts_leaf_buffer ne ""} {
  estimate_parasitics -placement
  set leaf_master [[ord::get_db] findMaster $cts_leaf_buffer]
  set resized 0
  set kept 0
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ne "sky130_fd_sc_hd__clkbuf_16"} {
      continue
    }
    set output [$inst findITerm X]
    if {[$output getNet] eq "NULL"} {
      continue
    }
    set registers_only 1
    foreach iterm [[$output getNet] getITerms] {
      if {$iterm eq $output} {
        continue
      }
      if {[[$iterm getMTerm] getName] ne "CLK" || [[$iterm getInst] findITerm GCLK] ne "NULL"} {
        set registers_only 0
        break
      }
    }
    if {!$registers_only} {
      continue
    }
    set load [expr {[[lindex [get_nets [[$output getNet] getName]] 0] capacitance [sta::cmd_corner] max] * 1e15}]
    if {$load <= $cts_leaf_load_limit} {
      $inst swapMaster $leaf_master
      incr resized
    } else {
      incr kept
    }
  }
  puts "clock: $resized leaf buffers made $cts_leaf_buffer, $kept over $cts_leaf_load_limit fF kept"
}

# SRAM CLOCKS
# Each SRAM clock pin is timed like the ungated leaf net that clocks most of the flops
# capturing that port's read data, and otherwise like the ungated leaf whose driver is
# nearest the pin.
proc gated {net} {
  while {1} {
    set driver "NULL"
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      }
    }
    if {$driver eq "NULL"} {
      return 0
    }
    if {[$driver findITerm GCLK] ne "NULL"} {
      return 1
    }
    set input [$driver findITerm A]
    if {$input eq "NULL" || [$input getNet] eq "NULL"} {
      return 0
    }
    set net [$input getNet]
  }
}

proc leaf_nets {} {
  set leaves {}
  foreach net [[ord::get_db_block] getNets] {
    foreach iterm [$net getITerms] {
      if {[[$iterm getMTerm] getName] eq "CLK" && [[$iterm getInst] findITerm GCLK] eq "NULL"} {
        lappend leaves $net
        break
      }
    }
  }
  return $leaves
}

set leaves [lmap net [leaf_nets] {
  if {[gated $net]} continue
  set net
}]

foreach iterm $sram_pins {
  set gate [$iterm getInst]
  if {[dict exists $sram_gates $gate]} {
    set iterm [dict get $sram_gates $gate]
  }
  set inst [$iterm getInst]
  set port [string index [[$iterm getMTerm] getName] end]
  set counts [dict create]
  foreach data [$inst getITerms] {
    if {![string match dout$port* [[$data getMTerm] getName]] || [$data getNet] eq "NULL"} {
      continue
    }
    foreach load [[$data getNet] getITerms] {
      set clock [[$load getInst] findITerm CLK]
      if {$clock ne "NULL" && [$clock getNet] ne "NULL" && [$clock getNet] in $leaves} {
        dict incr counts [[$clock getNet] getName]
      }
    }
  }
  if {[dict size $counts] > 0} {
    set best [lindex [lsort -stride 2 -index 1 -integer -decreasing $counts] 0]
    set leaf [$block findNet $best]
  } else {
    lassign [$iterm getAvgXY] found x y
    set leaf ""
    set nearest inf
    foreach net $leaves {
      foreach driver [$net getITerms] {
        if {[$driver isOutputSignal]} {
          set box [[$driver getInst] getBBox]
          set distance [expr {abs([$box xMin] - $x) + abs([$box yMin] - $y)}]
          if {$distance < $nearest} {
            set nearest $distance
            set leaf $net
          }
        }
      }
    }
  }

  # A copy of the leaf's buffer beside the pin drives it from the leaf's own input, so
  # the long wire to the pin loads neither the leaf nor its registers' clock slew.
  foreach driver [$leaf getITerms] {
    if {[$driver isOutputSignal]} {
      set leaf_buffer [$driver getInst]
    }
  }
  set name sram_clock_[bank_index $inst]_[[$iterm getMTerm] getName]
  lassign [$iterm getAvgXY] found x y
  set parent [[$leaf_buffer findITerm A] getNet]
  if {[dict exists $sram_gates $gate]} {
    # The gate takes the copy's place, so the macro's branch ends with the leaf.
    [$gate findITerm CLK] connect $parent
  } else {
    set net [clock_buffer [$leaf_buffer getMaster] $name $x $y $parent]
    $iterm connect $net
  }
  puts "clock: [$inst getName]/[[$iterm getMTerm] getName] beside [$leaf getName], from [$parent getName]"
}

# TAP BALANCE
# The taps' trees end at different depths, the central one with most registers the
# latest. Clock buffers go in front of the earlier taps, one at a time, until the mean
# arrival of each tap's registers is within half a buffer of the latest tap's first one.
proc tap_sinks {net} {
  set sinks {}
  set nets [list $net]
  while {[llength $nets] > 0} {
    set nets [lassign $nets net]
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      set output "NULL"
      foreach pin {GCLK X} {
        if {[$inst findITerm $pin] ne "NULL" && [[$inst findITerm $pin] getNet] ne "NULL"} {
          set output [$inst findITerm $pin]
          break
        }
      }
      if {$output ne "NULL" && [[$iterm getMTerm] getName] in {A CLK}} {
        lappend nets [$output getNet]
      } else {
        lappend sinks "[$inst getName]/[[$iterm getMTerm] getName]"
      }
    }
  }
  return $sinks
}

proc mean_arrival {sinks} {
  set total 0.0
  foreach sink $sinks {
    set total [expr {$total + [get_property [get_pins [string map {\\ {}} $sink]] arrival_max_rise]}]
  }
  return [expr {$total / [llength $sinks]}]
}

set tap_sink_lists [lmap net $tap_nets {tap_sinks $net}]
set step $tap_balance_step
set previous {}
for {set round 0} {$round < $balance_rounds} {incr round} {
  estimate_parasitics -placement
  set arrivals [lmap sinks $tap_sink_lists {mean_arrival $sinks}]
  foreach arrival $arrivals before $previous {
    if {$before ne "" && $arrival - $before > $step} {
      set step [expr {$arrival - $before}]
    }
  }
  if {$round == 0} {
    set target [tcl::mathfunc::max {*}$arrivals]
  }
  set previous $arrivals
  puts "clock: round $round, tap arrivals [lmap arrival $arrivals {format %.3f $arrival}] ns"

  set inserted 0
  foreach net $tap_nets arrival $arrivals {
    if {$target - $arrival <= max($balance_tolerance, $step * $tap_balance_share)} {
      continue
    }
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set tap [$iterm getInst]
      }
    }
    set box [$tap getBBox]
    insert_buffer -buffer_cell $balance_master -load_pins [get_pins [$tap getName]/A] \
      -location [list [ord::dbu_to_microns [$box xMin]] [ord::dbu_to_microns [expr {[$box yMin] - 2 * [$box dy]}]]] \
      -buffer_name [$net getName]_delay -net_name [$net getName]_delayed
    incr inserted
  }
  if {$inserted == 0} {
    break
  }
}

# BRANCH BALANCE
# Taps, gates and leaves whose registers end more than the skew aim before the latest
# register get a clock buffer in front, as long as none of their registers then ends
# after it. A branch that cannot take a whole buffer is split into the branches below
# it, so the buffers go in as high in the tree as possible.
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

proc visit_branch {inst} {
  global branch_arrival branch_high branch_low branch_step lifted
  set net [[branch_output $inst] getNet]
  set times [lmap sink [tap_sinks $net] {dict get $branch_arrival $sink}]
  if {[llength $times] == 0 || [tcl::mathfunc::min {*}$times] >= $branch_low} {
    return
  }
  if {[tcl::mathfunc::max {*}$times] + $branch_step <= $branch_high} {
    lappend lifted $inst
    return
  }
  foreach iterm [$net getITerms] {
    set child [$iterm getInst]
    if {![$iterm isOutputSignal] && [branch_output $child] ne "NULL" && [[$iterm getMTerm] getName] in {A CLK}} {
      visit_branch $child
    }
  }
}

set tap_buffers [lmap net $tap_nets {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      set tap [$iterm getInst]
    }
  }
  set tap
}]
set branch_step $branch_balance_step
set branch_buffers 0
for {set round 0} {$round < $branch_balance_rounds} {incr round} {
  estimate_parasitics -placement
  set branch_arrival [dict create]
  foreach net $tap_nets {
    foreach sink [tap_sinks $net] {
      dict set branch_arrival $sink [get_property [get_pins [string map {\\ {}} $sink]] arrival_max_rise]
    }
  }
  set times [dict values $branch_arrival]
  if {$round == 0} {
    set branch_high [tcl::mathfunc::max {*}$times]
    set branch_low [expr {$branch_high - $branch_skew_aim}]
  }
  set lifted {}
  foreach tap $tap_buffers {
    visit_branch $tap
  }
  puts [format "clock: branch round %d, registers %.3f to %.3f ns, %d branches below %.3f ns" $round \
    [tcl::mathfunc::min {*}$times] [tcl::mathfunc::max {*}$times] [llength $lifted] $branch_low]
  if {[llength $lifted] == 0 || $branch_buffers + [llength $lifted] > $branch_buffer_limit} {
    break
  }
  foreach inst $lifted {
    set box [$inst getBBox]
    set input [branch_input $inst]
    insert_buffer -buffer_cell $balance_master \
      -load_pins [get_pins [string map {\\ {}} [$inst getName]]/[[$input getMTerm] getName]] \
      -location [list [ord::dbu_to_microns [$box xMin]] [ord::dbu_to_microns [expr {[$box yMin] - [$box dy]}]]] \
      -buffer_name clock_balance -net_name clock_balance
  }
  incr branch_buffers [llength $lifted]
}

# LEGALIZE
detailed_placement
check_placement
global_connect
require_supplies [list $power_net $ground_net]

estimate_parasitics -placement
report_clock_skew
report_clock_latency

# SAVE
write_db $::env(RESULTS)/cts.odb
write_def $::env(RESULTS)/cts.def
