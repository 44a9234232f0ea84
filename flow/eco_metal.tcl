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
  global touched edit_log
  set pin "[[$iterm getInst] getName] [[$iterm getMTerm] getName]"
  set old [$iterm getNet]
  if {$old ne "NULL"} {
    lappend touched $old
    lappend edit_log "remove [$old getName] $pin"
    $old setDoNotTouch 0
    $iterm disconnect
  }
  $net setDoNotTouch 0
  $iterm connect $net
  lappend touched $net
  lappend edit_log "add [$net getName] $pin"
}

# EDITS
# Connection edits only: spares join their nets, and a cut cell's output loses its
# loads and its inputs go to a spare cluster's tie.
set touched {}
set edit_log {}
set taken {}
set cut {}
foreach edit $eco_edits {
  switch [lindex $edit 0] {
    disconnect {
      set iterm [find_pin [find_inst [lindex $edit 1]] [lindex $edit 2]]
      lappend touched [$iterm getNet]
      lappend edit_log "remove [[$iterm getNet] getName] [lindex $edit 1] [lindex $edit 2]"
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
          lappend edit_log "new $net_name"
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
# The patched DEF keeps every other net as it is, and takes the touched nets' new wiring
# from the scratch session. With ECO_KEEP_WIRING set, the nets that existed keep their
# wiring too: eco/prune_def.py takes away the branches of the pins they lost, and only the
# pins they gained are routed (flow/eco_scratch.tcl).
set keep_wiring [expr {[info exists ::env(ECO_KEEP_WIRING)] && $::env(ECO_KEEP_WIRING)}]
set top_level [[$tech findLayer $eco_top_layer] getRoutingLevel]

# A net keeps its wiring only where routing it again would change a layer above the
# change's top layer.
proc reaches_held_layer {net} {
  global top_level
  set found 0
  set shapes [odb::new_dbWireShapeItr]
  set shape [odb::new_dbShape]
  $shapes begin [$net getWire]
  while {[$shapes next $shape]} {
    if {[$shape isVia]} {
      set via [$shape getTechVia]
      if {$via eq "NULL"} {
        set via [$shape getVia]
      }
      set layer [$via getTopLayer]
    } else {
      set layer [$shape getTechLayer]
    }
    if {[$layer getRoutingLevel] > $top_level} {
      set found 1
      break
    }
  }
  odb::delete_dbWireShapeItr $shapes
  odb::delete_dbShape $shape
  return $found
}

set kept {}
foreach net $touched {
  if {[$net getWire] eq "NULL"} {
    continue
  }
  if {$keep_wiring && [reaches_held_layer $net]} {
    lappend kept [$net getName]
  } else {
    odb::dbWire_destroy [$net getWire]
  }
}
set names [open $::env(RESULTS)/rerouted_nets.txt w]
foreach net $touched {
  puts $names [$net getName]
}
close $names
write_verilog -remove_cells [concat $tap_master $fill_masters] $::env(RESULTS)/final.v
if {$keep_wiring} {
  set log [open $::env(RESULTS)/net_edits.txt w]
  puts $log [join $edit_log \n]
  close $log
  set log [open $::env(RESULTS)/kept_nets.txt w]
  puts $log [join $kept \n]
  close $log
  puts "eco: [llength $kept] touched nets reach a layer above $eco_top_layer and keep their wiring: [join $kept]"
  write_def $::env(RESULTS)/patched_raw.def
  exit
}
write_def $::env(RESULTS)/patched.def
source $flow_dir/eco_scratch.tcl
