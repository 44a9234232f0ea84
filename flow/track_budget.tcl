source [file join [file dirname [info script]] setup.tcl]
source $flow_dir/regions.tcl
set out [open $::env(OUT) w]
puts $out "database\t$::env(DB)"

# PIN POINTS
# Each signal net becomes the list of its pin centres. Supply and clock nets route on
# their own grid and tree.
set net_points {}
foreach net [$block getNets] {
  if {[$net getSigType] in {POWER GROUND CLOCK}} {
    continue
  }
  set points {}
  foreach iterm [$net getITerms] {
    lassign [$iterm getAvgXY] found x y
    if {!$found} {
      set box [[$iterm getInst] getBBox]
      set x [expr {([$box xMin] + [$box xMax]) / 2}]
      set y [expr {([$box yMin] + [$box yMax]) / 2}]
    }
    lappend points [list $x $y]
  }
  foreach bterm [$net getBTerms] {
    foreach bpin [$bterm getBPins] {
      set box [$bpin getBBox]
      lappend points [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
    }
  }
  if {[llength $points] > 1} {
    lappend net_points $points
  }
}

# TRACKS
# Tracks of one layer that cross a span, less those under the supply straps of that layer.
proc tracks_across {layer_name low high} {
  global block tech
  set layer [$tech findLayer $layer_name]
  set grid [$block findTrackGrid $layer]
  set positions [expr {[$layer getDirection] eq "HORIZONTAL" ? [$grid getGridY] : [$grid getGridX]}]
  set count 0
  foreach position $positions {
    if {$position > $low && $position < $high} {
      incr count
    }
  }
  set covered 0
  foreach net [$block getNets] {
    if {[$net getSigType] ni {POWER GROUND}} {
      continue
    }
    foreach swire [$net getSWires] {
      foreach wire [$swire getWires] {
        if {[$wire isVia] || [$wire getTechLayer] ne $layer} {
          continue
        }
        if {[$layer getDirection] eq "HORIZONTAL"} {
          if {[$wire getDX] < [$wire getDY]} continue
          set wire_low [$wire yMin]
          set wire_high [$wire yMax]
        } else {
          if {[$wire getDY] < [$wire getDX]} continue
          set wire_low [$wire xMin]
          set wire_high [$wire xMax]
        }
        if {$wire_high <= $low || $wire_low >= $high} continue
        foreach position $positions {
          if {$position > max($low, $wire_low) && $position < min($high, $wire_high)} {
            incr covered
          }
        }
      }
    }
  }
  return [expr {$count - $covered}]
}

# CHANNEL MOUTHS
# A net with a pin in a channel and a pin beyond it leaves through a mouth. Pins south
# or north of the row name the mouth; a net that reaches only other columns of the row
# leaves through either.
set halo [ord::microns_to_dbu $macro_halo]
puts $out "# mouth\tchannel\twidth_um\tsouth_nets\tnorth_nets\teither_nets\tmet2_tracks\tmet4_tracks"
foreach channel $channel_boxes {
  lassign $channel name west bottom east top
  set south 0
  set north 0
  set either 0
  foreach points $net_points {
    set inside 0
    set below 0
    set above 0
    set beside 0
    foreach point $points {
      lassign $point x y
      if {$x >= $west && $x <= $east && $y >= $bottom && $y <= $top} {
        set inside 1
      } elseif {$y < $bottom} {
        set below 1
      } elseif {$y > $top} {
        set above 1
      } else {
        set beside 1
      }
    }
    if {!$inside} continue
    if {$below} { incr south }
    if {$above} { incr north }
    if {!$below && !$above && $beside} { incr either }
  }
  set open_west [expr {$west + $halo}]
  set open_east [expr {$east - $halo}]
  puts $out [format "mouth\t%s\t%.2f\t%d\t%d\t%d\t%d\t%d" $name [ord::dbu_to_microns [expr {$east - $west}]] \
    $south $north $either [tracks_across met2 $open_west $open_east] [tracks_across met4 $open_west $open_east]]
}

# STRIPS OVER THE MACROS
# A net with pins on both sides of a bank's centre line passes it in the south or the
# north strip, since the macro blocks met1 to met4.
set die [$block getDieArea]
set core [$block getCoreArea]
puts $out "# strip\tbank\tsouth_um\tnorth_um\tsouth_nets\tnorth_nets\teither_nets\tsouth_met1_met3\tnorth_met1_met3"
for {set bank 0} {$bank < 8} {incr bank} {
  set box [[lindex $banks $bank] getBBox]
  set cut [expr {([$box xMin] + [$box xMax]) / 2}]
  set south 0
  set north 0
  set either 0
  foreach points $net_points {
    set west 0
    set east 0
    set below 0
    set above 0
    foreach point $points {
      lassign $point x y
      if {$x < $cut} { set west 1 } else { set east 1 }
      if {$y < $row_bottom} { set below 1 }
      if {$y > $row_top} { set above 1 }
    }
    if {!($west && $east)} continue
    if {$below && !$above} {
      incr south
    } elseif {$above && !$below} {
      incr north
    } else {
      incr either
    }
  }
  set south_low [$core yMin]
  set south_high [expr {$row_bottom - $halo}]
  set north_low [expr {$row_top + $halo}]
  set north_high [$core yMax]
  puts $out [format "strip\tbank %d\t%.2f\t%.2f\t%d\t%d\t%d\t%d+%d\t%d+%d" $bank \
    [ord::dbu_to_microns [expr {$row_bottom - [$core yMin]}]] [ord::dbu_to_microns [expr {[$core yMax] - $row_top}]] \
    $south $north $either \
    [tracks_across met1 $south_low $south_high] [tracks_across met3 $south_low $south_high] \
    [tracks_across met1 $north_low $north_high] [tracks_across met3 $north_low $north_high]]
}

# CELL AREA BY REGION
# Standard cells other than taps and fill, by the region of their centre.
array set area {}
array set count {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] || [$master getType] in {CORE_WELLTAP CORE_SPACER} || [$master getName] eq $tap_master} {
    continue
  }
  set box [$inst getBBox]
  set region [region_of [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
  set cell_area [expr {[ord::dbu_to_microns [$master getWidth]] * [ord::dbu_to_microns [$master getHeight]]}]
  if {![info exists area($region)]} {
    set area($region) 0.0
    set count($region) 0
  }
  set area($region) [expr {$area($region) + $cell_area}]
  incr count($region)
}
puts $out "# area\tregion\tcells\tcell_area_um2"
foreach region [lsort [array names area]] {
  puts $out [format "area\t%s\t%d\t%.0f" $region $count($region) $area($region)]
}
close $out
puts "track budget written to $::env(OUT)"
