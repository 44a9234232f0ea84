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
# A net with pins on both sides of a bank's centre line passes it in a strip, since the
# macro blocks met1 to met4. Pins in one strip alone name it; pins in several strips, or
# in the rows only, leave the choice to the router. Each column of banks is cut at the
# first row's centre lines, as the rows stand column for column.
set die [$block getDieArea]
set core [$block getCoreArea]
set strip_keys [lmap name $strip_names {lindex $name 0}]
puts $out "# strip\tbank\t[join [lmap key $strip_keys {string cat $key _um}] \t]\t[join [lmap key $strip_keys {string cat $key _nets}] \t]\teither_nets\t[join [lmap key $strip_keys {string cat $key _met1_met3}] \t]"
set columns [lindex $rows 0 2]
for {set column 0} {$column < [llength $columns]} {incr column} {
  set box [[lindex $columns $column] getBBox]
  set cut [expr {([$box xMin] + [$box xMax]) / 2}]
  set counts [lrepeat [llength $strip_names] 0]
  set either 0
  foreach points $net_points {
    set west 0
    set east 0
    set strips {}
    foreach point $points {
      lassign $point x y
      if {$x < $cut} { set west 1 } else { set east 1 }
      set strip 0
      foreach row $rows {
        if {$y < [lindex $row 0]} {
          lappend strips $strip
          break
        }
        if {$y <= [lindex $row 1]} {
          break
        }
        incr strip
      }
      if {$strip == [llength $rows]} {
        lappend strips $strip
      }
    }
    if {!($west && $east)} continue
    set strips [lsort -unique $strips]
    if {[llength $strips] == 1} {
      lset counts $strips [expr {[lindex $counts $strips] + 1}]
    } else {
      incr either
    }
  }
  set heights {}
  set tracks {}
  foreach strip $strip_boxes {
    lassign $strip name x0 low x1 high
    lappend heights [format %.2f [ord::dbu_to_microns [expr {$high - $low}]]]
    set low [expr {$low == [$core yMin] ? $low : $low + $halo}]
    set high [expr {$high == [$core yMax] ? $high : $high - $halo}]
    lappend tracks "[tracks_across met1 $low $high]+[tracks_across met3 $low $high]"
  }
  set label [join [lmap row $rows {bank_of [lindex $row 2 $column]}] /]
  puts $out "strip\tbank $label\t[join $heights \t]\t[join $counts \t]\t$either\t[join $tracks \t]"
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
