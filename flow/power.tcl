# SUPPLY NETS
add_global_connection -net $power_net -pin_pattern {^(VPWR|VPB|vccd1)$} -power
add_global_connection -net $ground_net -pin_pattern {^(VGND|VNB|vssd1)$} -ground
global_connect
set_voltage_domain -name CORE -power $power_net -ground $ground_net

# CORE GRID
define_pdn_grid -name core -voltage_domains CORE -starts_with POWER
add_pdn_stripe -grid core -layer met1 -width $rail_width -followpins
add_pdn_stripe -grid core -layer met4 -width $strap4_width -pitch $strap4_pitch \
  -offset [expr {$strap4_pitch / 4}]

# Horizontal met5 straps fill the bands between the macro rows' supply bars: the strips
# and the inside of each row. They stop short of the bars of the macros' supply ring,
# which get straps of their own. Strap offsets give the centre line, and
# -number_of_straps counts pairs.
proc add_strap_band {bottom top} {
  global strap5_width strap5_pitch core_y
  set pairs [expr {int(($top - $bottom) / $strap5_pitch)}]
  set first [expr {$bottom + ($top - $bottom - $pairs * $strap5_pitch) / 2 + $strap5_pitch / 4}]
  add_pdn_stripe -grid core -layer met5 -width $strap5_width -pitch $strap5_pitch \
    -spacing [expr {$strap5_pitch / 2 - $strap5_width}] -offset [expr {$first - $core_y}] \
    -number_of_straps $pairs -extend_to_boundary
}

set ring_clearance [expr {2 * $ring_strap_width}]
set band_bottom $core_y
foreach macro_y $row_ys {
  set south_bars [list [expr {$macro_y + [lindex $ring_bar_centres 0] - $ring_clearance}] \
                       [expr {$macro_y + [lindex $ring_bar_centres 1] + $ring_clearance}]]
  set north_bars [list [expr {$macro_y + [lindex $ring_bar_centres 2] - $ring_clearance}] \
                       [expr {$macro_y + [lindex $ring_bar_centres 3] + $ring_clearance}]]
  add_strap_band $band_bottom [lindex $south_bars 0]
  add_strap_band [lindex $south_bars 1] [lindex $north_bars 0]
  set band_bottom [lindex $north_bars 1]
}
add_strap_band $band_bottom [expr {$core_y + $core_height}]

# RING STRAPS
# Under R90 the SRAM's met4 ring becomes four bars along each row, fenced by its
# obstructions, so only met5 lying on them can reach its supply. Each close pair of bars
# takes one call with both nets, because the grid builder silently drops the second of
# two such straps when they are added one net at a time.
set bar_spacing [expr {[lindex $ring_bar_centres 1] - [lindex $ring_bar_centres 0] - $ring_strap_width}]
foreach macro_y $row_ys {
  foreach {first second} [list 0 1 2 3] {
    add_pdn_stripe -grid core -layer met5 -width $ring_strap_width \
      -nets [list [lindex $ring_bar_nets $first] [lindex $ring_bar_nets $second]] \
      -starts_with [expr {[lindex $ring_bar_nets $first] eq $power_net ? "POWER" : "GROUND"}] \
      -offset [expr {$macro_y - $core_y + [lindex $ring_bar_centres $first]}] \
      -spacing $bar_spacing -pitch $core_height -number_of_straps 1 -extend_to_boundary
  }
}

add_pdn_connect -grid core -layers {met1 met4}
add_pdn_connect -grid core -layers {met4 met5}

# MACRO GRID
define_pdn_grid -name sram -macro -cells $sram_master -voltage_domains CORE \
  -halo [list $macro_halo $macro_halo $macro_halo $macro_halo] -grid_over_boundary
add_pdn_connect -grid sram -layers {met4 met5}

pdngen

# FEED POINTS
# The parent reaches the met5 straps only at the east and west edges, so the pins there
# are the supply's sources in the drop analysis.
set sources [open $::env(RESULTS)/power_sources.toml w]
foreach net [list $power_net $ground_net] {
  set points {}
  foreach bpin [[$block findBTerm $net] getBPins] {
    foreach box [$bpin getBoxes] {
      lappend points [format {["%s", %.3f, %.3f]} [[$box getTechLayer] getName] \
        [ord::dbu_to_microns [expr {([$box xMin] + [$box xMax]) / 2}]] \
        [ord::dbu_to_microns [expr {([$box yMin] + [$box yMax]) / 2}]]]
    }
  }
  puts $sources "sources.$net = \[[join $points {, }]\]"
}
close $sources
