# PINS OF AN EARLIER RELEASE
# A grade that must drop into an earlier release's floorplan takes that release's pin
# shapes as they stand in pin_positions, and the pin placer runs only without them.
proc place_recorded_pins {file} {
  set block [ord::get_db_block]
  set tech [ord::get_db_tech]
  set dbu [$block getDbUnitsPerMicron]
  set signal_ports [lmap bterm [$block getBTerms] {
    if {[[$bterm getNet] getSigType] in {POWER GROUND}} continue
    $bterm getName
  }]
  set placed {}
  set in [open $file]
  while {[gets $in line] >= 0} {
    if {[string match "#*" $line] || [string trim $line] eq ""} {
      continue
    }
    set fields [split $line "\t"]
    if {[llength $fields] != 6} {
      error "pins: cannot read the line '$line' of $file"
    }
    lassign $fields name layer x1 y1 x2 y2
    if {[lsearch -exact $signal_ports $name] < 0} {
      error "pins: $file names $name, which is no signal port"
    }
    if {[lsearch -exact $placed $name] >= 0} {
      error "pins: $file names $name twice"
    }
    # The shape is drawn as recorded: the pin placer centres a shape on a point and
    # would round an odd height such as 0.485 um.
    set tech_layer [$tech findLayer $layer]
    if {$tech_layer eq "NULL"} {
      error "pins: $file names the layer $layer, which the technology lacks"
    }
    set bterm [$block findBTerm $name]
    foreach bpin [$bterm getBPins] {
      odb::dbBPin_destroy $bpin
    }
    set bpin [odb::dbBPin_create $bterm]
    odb::dbBox_create $bpin $tech_layer {*}[lmap value [list $x1 $y1 $x2 $y2] {
      expr {round($value * $dbu)}
    }]
    $bpin setPlacementStatus PLACED
    lappend placed $name
  }
  close $in
  set missing [lmap name $signal_ports {
    if {[lsearch -exact $placed $name] >= 0} continue
    set name
  }]
  if {[llength $missing] > 0} {
    error "pins: $file has no row for [lrange $missing 0 5]"
  }
  puts "pins: [llength $placed] signal pins placed from $file"
}

if {$pin_positions ne ""} {
  place_recorded_pins [file join $flow_dir $pin_positions]
  return
}

# STREAM PINS
# Both streams sit over the central channel, the ingress under its south end and the
# result packet at its north end.
set centre [expr {$core_x + $core_width / 2}]
set span_west [expr {$centre - $pin_span / 2}]
set span_east [expr {$centre + $pin_span / 2}]
set south_names [lmap port [get_ports $south_pins] {get_full_name $port}]
set north_names [lmap port [get_ports $north_pins] {get_full_name $port}]
set_io_pin_constraint -region bottom:$span_west-$span_east -pin_names $south_names
set_io_pin_constraint -region top:$span_west-$span_east -pin_names $north_names

# SCAN PINS
# Each chain starts under its own eighth of the core and ends above it. The stitcher
# moves the pins again once the chains are known.
set slice [expr {$core_width / $scan_chains}]
for {set chain 0} {$chain < $scan_chains} {incr chain} {
  set x [expr {$core_x + ($chain + 0.5) * $slice}]
  place_pin -pin_name $scan_in_port\[$chain\] -layer $pin_layer_vertical \
    -location [list $x 0] -force_to_die_boundary
  place_pin -pin_name $scan_out_port\[$chain\] -layer $pin_layer_vertical \
    -location [list $x $die_height] -force_to_die_boundary
}

place_pins -hor_layers $pin_layer_horizontal -ver_layers $pin_layer_vertical \
  -min_distance $pin_spacing_tracks -min_distance_in_tracks
