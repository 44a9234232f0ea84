source [file join [file dirname [info script]] settings.tcl]
source $::env(GRADE_SETTINGS)
source $::env(PNR_HOOKS)
set flow_dir [file dirname [file normalize [info script]]]
source $flow_dir/settings_post_place.tcl
foreach lef $::env(LEF_FILES) {
  read_lef $lef
}
read_def $::env(RESULTS)/patched.def
set block [ord::get_db_block]
set_routing_layers -signal met1-$eco_top_layer -clock met1-$eco_top_layer
foreach {layer adjustment} $route_adjustments {
  set_global_routing_layer_adjustment $layer $adjustment
}

# EDITS
# The touched nets and the pins that each net which existed before gained.
set created {}
set touched {}
set gained [dict create]
set log [open $::env(RESULTS)/net_edits.txt]
foreach line [split [read $log] \n] {
  lassign [split [string trim $line]] action name instance pin
  if {$action eq ""} {
    continue
  }
  set net [$block findNet $name]
  if {$net eq "NULL"} {
    error "eco: no net $name"
  }
  if {[lsearch -exact $touched $net] < 0} {
    lappend touched $net
  }
  switch $action {
    new {
      lappend created $name
    }
    add {
      if {[lsearch -exact $created $name] < 0 && [$net getWire] ne "NULL"} {
        dict lappend gained $name [[$block findInst $instance] findITerm $pin]
      }
    }
  }
}
close $log

source $flow_dir/eco_scratch.tcl
