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
