set ::clock_tree_built 1
source [file join [file dirname [info script]] setup.tcl]
source $flow_dir/settings_post_place.tcl
source $::env(ECO_PATCH)
set_routing_layers -signal met1-$eco_top_layer -clock met1-$eco_top_layer
foreach {layer adjustment} $route_adjustments {
  set_global_routing_layer_adjustment $layer $adjustment
}

# START STATE
foreach inst [$block getInsts] {
  set start_state([$inst getName]) [list [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient]]
}

source $flow_dir/eco_lookup.tcl

proc find_net {name} {
  set net [[ord::get_db_block] findNet $name]
  if {$net eq "NULL"} {
    error "eco: no net $name"
  }
  return $net
}

# A pin that changes net also changes the net it leaves, so both are routed again.
proc move_pin {iterm net} {
  global touched
  set old [$iterm getNet]
  if {$old ne "NULL"} {
    lappend touched $old
    $old setDoNotTouch 0
    $iterm disconnect
  }
  $net setDoNotTouch 0
  $iterm connect $net
  lappend touched $net
}

# EDITS
# Connection edits only: spares join their nets, and a cut cell's output loses its
# loads and its inputs go to a spare cluster's tie.
set touched {}
set taken {}
set cut {}
foreach edit $eco_edits {
  switch [lindex $edit 0] {
    disconnect {
      set iterm [find_pin [find_inst [lindex $edit 1]] [lindex $edit 2]]
      lappend touched [$iterm getNet]
      $iterm disconnect
    }
    connect {
      lassign $edit action name pin kind net_name
      set inst [find_inst $name]
      $inst setDoNotTouch 0
      if {$kind eq "new"} {
        set net [$block findNet $net_name]
        if {$net eq "NULL"} {
          set net [odb::dbNet_create $block $net_name]
        }
      } else {
        set net [find_net $net_name]
      }
      move_pin [find_pin $inst $pin] $net
      if {[lsearch -exact $taken $inst] < 0} {
        lappend taken $inst
      }
    }
    cut {
      lassign $edit action name tie_name
      set inst [find_inst $name]
      foreach iterm [$inst getITerms] {
        if {$tie_name ne "" && [$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
          move_pin $iterm [find_net $tie_name]
        }
      }
      lappend cut $inst
    }
    default {
      error "eco: cannot apply $edit"
    }
  }
}
set touched [lsort -unique $touched]
puts "eco: [llength $taken] spares taken, [llength $cut] cells cut, [llength $touched] nets to route"

# PATCHED NETLIST
# Only the touched nets lose their wires. The patched DEF keeps every other net as it is,
# and takes the touched nets' new wiring from the scratch session below.
foreach net $touched {
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
}
set names [open $::env(RESULTS)/rerouted_nets.txt w]
foreach net $touched {
  puts $names [$net getName]
}
close $names
write_def $::env(RESULTS)/patched.def
write_verilog -remove_cells [concat $tap_master $fill_masters] $::env(RESULTS)/final.v

# SCRATCH SESSION
# The router moves the wires of nets next to the ones it routes, the clock's too. Every
# other routed net becomes a special net whose shapes are special wires, which the
# router only avoids, so that the touched nets are routed around wiring that stays.
proc hold_as_special {net} {
  set wire [$net getWire]
  set swire [odb::dbSWire_create $net ROUTED]
  set shapes [odb::new_dbWireShapeItr]
  set shape [odb::new_dbShape]
  $shapes begin $wire
  while {[$shapes next $shape]} {
    if {[$shape isVia]} {
      lassign [$shape getViaXY] x y
      set via [$shape getTechVia]
      if {$via eq "NULL"} {
        set via [$shape getVia]
      }
      odb::dbSBox_create $swire $via $x $y NONE
    } else {
      odb::dbSBox_create $swire [$shape getTechLayer] [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax] NONE
    }
  }
  odb::delete_dbWireShapeItr $shapes
  odb::delete_dbShape $shape
  odb::dbWire_destroy $wire
  $net setSpecial
}

set held {}
foreach net [$block getNets] {
  if {[$net isSpecial] || [$net getWire] eq "NULL" || [lsearch -exact $touched $net] >= 0} {
    continue
  }
  hold_as_special $net
  lappend held $net
}
puts "eco: [llength $held] nets held as special wires"
global_route -congestion_report_file $::env(RESULTS)/groute-congestion.rpt
detailed_route -output_drc $::env(RESULTS)/droute-drc.rpt -bottom_routing_layer met1 -top_routing_layer $eco_top_layer -verbose 1

# ANTENNAS
# A diode would be a new cell, so only the router's jumpers may mend an antenna.
set antennas [check_antennas]
if {$antennas > 0} {
  error "eco: $antennas antenna violations after routing"
}
# Only the touched nets' wiring leaves this session. The held shapes can't all be written
# as special wiring, so they go first.
foreach net $held {
  odb::dbNet_destroySWires $net
}
write_def $::env(RESULTS)/scratch.def
