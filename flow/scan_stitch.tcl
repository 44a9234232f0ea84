# SCAN FLOPS
set scan_flops {}
foreach inst [$block getInsts] {
  if {[$inst findITerm SCD] ne "NULL"} {
    lappend scan_flops $inst
  }
}
if {[llength $scan_flops] < $scan_chains} {
  error "scan: only [llength $scan_flops] scan flops"
}

proc centre {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# The first stage of the reset synchronizer samples rst_n, which has no clock. A chain
# that ends there puts an unclocked path on scan_out, so no chain may end on it.
proc samples_port {inst port} {
  set net [[$inst findITerm D] getNet]
  while {$net ne "NULL"} {
    foreach bterm [$net getBTerms] {
      if {[$bterm getName] eq $port} {
        return 1
      }
    }
    set driver "NULL"
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      }
    }
    if {$driver eq "NULL" || ![regexp {__(buf|clkbuf|dlygate)} [[$driver getMaster] getName]]} {
      return 0
    }
    set net [[$driver findITerm A] getNet]
  }
  return 0
}

set first_stages [lmap inst $scan_flops {
  if {![samples_port $inst $reset_port]} continue
  set inst
}]
if {[llength $first_stages] == 0} {
  error "scan: no flop samples $reset_port"
}

# CHAINS
# The flops are cut by x into slices of equal count, one chain each. A chain runs in
# bands from south to north, west to east and back, with the band height that gives
# the shortest such path for the slice's flop density.
set ordered [lsort -integer -index 1 [lmap inst $scan_flops {list $inst {*}[centre $inst]}]]
set count [llength $ordered]
set chains {}
for {set chain 0} {$chain < $scan_chains} {incr chain} {
  set slice [lrange $ordered [expr {$chain * $count / $scan_chains}] [expr {($chain + 1) * $count / $scan_chains - 1}]]
  set xs [lmap flop $slice {lindex $flop 1}]
  set ys [lmap flop $slice {lindex $flop 2}]
  set area [expr {double([tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] + 1)
                  * ([tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys] + 1)}]
  set band [expr {max(1.0, sqrt(3 * $area / [llength $slice]))}]
  set bottom [tcl::mathfunc::min {*}$ys]
  set banded [lmap flop $slice {list {*}$flop [expr {int(([lindex $flop 2] - $bottom) / $band)}]}]
  set path {}
  set band_flops {}
  set current -1
  foreach flop [lsort -integer -index 3 [lsort -integer -index 1 $banded]] {
    if {[lindex $flop 3] != $current} {
      lappend path {*}[expr {$current % 2 ? [lreverse $band_flops] : $band_flops}]
      set band_flops {}
      set current [lindex $flop 3]
    }
    lappend band_flops $flop
  }
  lappend path {*}[expr {$current % 2 ? [lreverse $band_flops] : $band_flops}]
  set insts [lmap flop $path {lindex $flop 0}]
  if {[lindex $insts end] in $first_stages} {
    set insts [list {*}[lrange $insts 0 end-2] [lindex $insts end] [lindex $insts end-1]]
  }
  lappend chains $insts
}

# STITCHING
proc port_net {name} {
  set block [ord::get_db_block]
  set bterm [$block findBTerm $name]
  if {$bterm eq "NULL"} {
    error "scan: no port $name"
  }
  if {[$bterm getNet] eq "NULL"} {
    $bterm connect [odb::dbNet_create $block $name]
  }
  return [$bterm getNet]
}

proc output_net {inst pin} {
  set iterm [$inst findITerm $pin]
  if {[$iterm getNet] eq "NULL"} {
    $iterm connect [odb::dbNet_create [ord::get_db_block] [$inst getName]_$pin]
  }
  return [$iterm getNet]
}

# The scan outputs stand tied low in the netlist. The tie goes once nothing else uses it.
proc free_output_port {name} {
  set bterm [[ord::get_db_block] findBTerm $name]
  set net [$bterm getNet]
  if {$net eq "NULL"} {
    return
  }
  $bterm disconnect
  if {[llength [$net getBTerms]] == 0 && [llength [$net getITerms]] <= 1} {
    set drivers [lmap iterm [$net getITerms] {$iterm getInst}]
    odb::dbNet_destroy $net
    foreach driver $drivers {
      if {[llength [lmap iterm [$driver getITerms] {
            if {[[$iterm getMTerm] getSigType] in {POWER GROUND} || [$iterm getNet] eq "NULL"} continue
            set iterm
          }]] == 0} {
        odb::dbInst_destroy $driver
      }
    }
  }
}

# Scan pins move to the ends of their chains, but stay clear of the stream pins.
proc scan_pin_x {inst} {
  global pin_span
  set core [[ord::get_db_block] getCoreArea]
  set x [ord::dbu_to_microns [lindex [centre $inst] 0]]
  set middle [ord::dbu_to_microns [expr {([$core xMin] + [$core xMax]) / 2}]]
  if {abs($x - $middle) < $pin_span / 2 + 5} {
    set x [expr {$x < $middle ? $middle - $pin_span / 2 - 5 : $middle + $pin_span / 2 + 5}]
  }
  return $x
}

set chain_file [open $::env(RESULTS)/scan_chains.txt w]
for {set chain 0} {$chain < $scan_chains} {incr chain} {
  set insts [lindex $chains $chain]
  set previous [port_net $scan_in_port\[$chain\]]
  foreach inst $insts {
    [$inst findITerm SCD] connect $previous
    set previous [output_net $inst Q]
  }
  free_output_port $scan_out_port\[$chain\]
  [$block findBTerm $scan_out_port\[$chain\]] connect $previous
  puts $chain_file "chain $chain [llength $insts] $scan_in_port\[$chain\] $scan_out_port\[$chain\]"
  foreach inst $insts {
    puts $chain_file "  [$inst getName]"
  }

  # Pins of an earlier release stay where they are.
  if {$pin_positions eq ""} {
    place_pin -pin_name $scan_in_port\[$chain\] -layer $pin_layer_vertical \
      -location [list [scan_pin_x [lindex $insts 0]] 0] -force_to_die_boundary
    place_pin -pin_name $scan_out_port\[$chain\] -layer $pin_layer_vertical \
      -location [list [scan_pin_x [lindex $insts end]] [ord::dbu_to_microns [[$block getDieArea] yMax]]] \
      -force_to_die_boundary
  }
}
close $chain_file
puts "scan: [llength $chains] chains of [lmap insts $chains {llength $insts}] flops"

# SCAN ENABLE TREE
# Runs of scan_fanout enables along the chains are each driven by a buffer at their centre,
# and so on up the tree until the port drives no more than scan_fanout loads.
set buffer_master [[ord::get_db] findMaster $scan_buffer]
set loads {}
foreach insts $chains {
  foreach inst $insts {
    lappend loads [list [$inst findITerm SCE] {*}[centre $inst]]
  }
}
set level 0
while {[llength $loads] > $scan_fanout} {
  set drivers {}
  for {set first 0} {$first < [llength $loads]} {incr first $scan_fanout} {
    set group [lrange $loads $first [expr {$first + $scan_fanout - 1}]]
    set name scan_en_tree_${level}_[llength $drivers]
    set net [odb::dbNet_create $block $name]
    set buffer [odb::dbInst_create $block $buffer_master ${name}_buffer]
    [$buffer findITerm X] connect $net
    foreach load $group {
      [lindex $load 0] connect $net
    }
    set x [expr {round([tcl::mathop::+ {*}[lmap load $group {lindex $load 1}]] / double([llength $group]))}]
    set y [expr {round([tcl::mathop::+ {*}[lmap load $group {lindex $load 2}]] / double([llength $group]))}]
    $buffer setLocation $x $y
    $buffer setPlacementStatus PLACED
    lappend drivers [list [$buffer findITerm A] $x $y]
  }
  set loads $drivers
  incr level
}
set scan_en_net [port_net $scan_en_port]
foreach load $loads {
  [lindex $load 0] connect $scan_en_net
}
puts "scan: enable tree of $level levels"
