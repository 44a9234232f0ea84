set ::clock_tree_built 1
source [file join [file dirname [info script]] setup.tcl]
source $flow_dir/settings_post_place.tcl
source $flow_dir/regions.tcl
set_routing_layers -signal $signal_layers -clock $signal_layers
set out_file $::env(OUT)
file delete -force $out_file
set out [open $out_file.tmp w]
puts $out "database\t$::env(DB)"

# SIGNAL LAYERS
lassign [split $signal_layers -] bottom top
set bottom_level [[$tech findLayer $bottom] getRoutingLevel]
set top_level [[$tech findLayer $top] getRoutingLevel]
set layer_names {}
foreach layer [$tech getLayers] {
  set level [$layer getRoutingLevel]
  if {$level < $bottom_level || $level > $top_level} {
    continue
  }
  set name [$layer getName]
  lappend layer_names $name
  set grid [$block findTrackGrid $layer]
  set horizontal($name) [expr {[$layer getDirection] eq "HORIZONTAL"}]
  set tracks($name) [lsort -integer -unique [expr {$horizontal($name) ? [$grid getGridY] : [$grid getGridX]}]]
  set clearance($name) [expr {[$layer getSpacing] + [$layer getWidth] / 2}]
}

# TILES
# Four gcells of the router's 6.9 um grid.
set tile [ord::microns_to_dbu 27.6]
set die_x [$die xMin]
set die_y [$die yMin]
set tiles_x [expr {([$die xMax] - $die_x + $tile - 1) / $tile}]
set tiles_y [expr {([$die yMax] - $die_y + $tile - 1) / $tile}]

# Adds the part of a span along one axis that falls in each tile.
proc add_span {array_name layer along_x cross start end {sign 1}} {
  upvar $array_name sums
  global tile die_x die_y
  if {$along_x} {
    set fixed [expr {($cross - $die_y) / $tile}]
    set origin $die_x
  } else {
    set fixed [expr {($cross - $die_x) / $tile}]
    set origin $die_y
  }
  for {set index [expr {($start - $origin) / $tile}]} {$origin + $index * $tile < $end} {incr index} {
    set low [expr {max($start, $origin + $index * $tile)}]
    set high [expr {min($end, $origin + ($index + 1) * $tile)}]
    set key [expr {$along_x ? "$layer,$index,$fixed" : "$layer,$fixed,$index"}]
    if {![info exists sums($key)]} {
      set sums($key) 0
    }
    set sums($key) [expr {$sums($key) + $sign * ($high - $low)}]
  }
}

# REGIONS
# Regions are {name x0 y0 x1 y1} in database units: the block, the channels, their mouths
# where the layout lists them, and the strips.
set regions [concat [list [list block [$die xMin] [$die yMin] [$die xMax] [$die yMax]]] $channel_boxes]
if {$congestion_mouths} {
  lappend regions {*}$mouth_boxes
}
lappend regions {*}$strip_boxes

# ROUTED WIRE
# Wire length is the centre line of each drawn segment on the signal layers, so it
# matches report_wire_length. A placed design has no wires yet, so the guides of a global
# route stand in for them, each from the centre of its first gcell to that of its last.
proc add_run {layer x0 y0 x1 y1} {
  global regions routed routed_tiles
  set along_x [expr {$x1 - $x0 >= $y1 - $y0}]
  if {$along_x} {
    set half [expr {($y1 - $y0) / 2}]
    set cross [expr {($y0 + $y1) / 2}]
    set start [expr {$x0 + $half}]
    set end [expr {$x1 - $half}]
  } else {
    set half [expr {($x1 - $x0) / 2}]
    set cross [expr {($x0 + $x1) / 2}]
    set start [expr {$y0 + $half}]
    set end [expr {$y1 - $half}]
  }
  if {$end <= $start} {
    return
  }
  foreach region $regions {
    lassign $region name x0 y0 x1 y1
    if {$along_x} {
      lassign [list $y0 $y1 $x0 $x1] low high first last
    } else {
      lassign [list $x0 $x1 $y0 $y1] low high first last
    }
    if {$cross < $low || $cross >= $high || $end <= $first || $start >= $last} {
      continue
    }
    set key "$name,$layer"
    if {![info exists routed($key)]} {
      set routed($key) 0
    }
    set routed($key) [expr {$routed($key) + min($end, $last) - max($start, $first)}]
  }
  add_span routed_tiles $layer $along_x $cross $start $end
}

set shape [odb::dbShape]
set iterator [odb::dbWireShapeItr]
set wired 0
foreach net [$block getNets] {
  if {[$net getSigType] in {POWER GROUND}} {
    continue
  }
  set wire [$net getWire]
  if {$wire eq "NULL"} {
    continue
  }
  set wired 1
  $iterator begin $wire
  while {[$iterator next $shape]} {
    if {[$shape isVia]} {
      continue
    }
    set layer [[$shape getTechLayer] getName]
    if {$layer ni $layer_names} {
      continue
    }
    add_run $layer [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax]
  }
}

foreach {layer adjustment} $route_adjustments {
  set_global_routing_layer_adjustment $layer $adjustment
}
if {!$wired} {
  global_route -allow_congestion
  foreach net [$block getNets] {
    if {[$net getSigType] in {POWER GROUND}} {
      continue
    }
    foreach guide [$net getGuides] {
      set layer [[$guide getLayer] getName]
      if {$layer in $layer_names} {
        set box [$guide getBox]
        add_run $layer [$box xMin] [$box yMin] [$box xMax] [$box yMax]
      }
    }
  }
}
puts "congestion: usage from [expr {$wired ? "routed wires" : "global route guides"}]"

# TRACK SUPPLY
# A track is lost over the length of a supply wire or via, or a macro, that lies closer
# than one spacing plus half a minimum wire to it. The macros' obstructions cover met1 to
# met4 over their whole outline, so the outline stands for them.
proc block_tracks {layer x0 y0 x1 y1} {
  global tracks horizontal clearance blocked
  if {$horizontal($layer)} {
    lassign [list $y0 $y1 $x0 $x1] low high start end
  } else {
    lassign [list $x0 $x1 $y0 $y1] low high start end
  }
  set low [expr {$low - $clearance($layer)}]
  set high [expr {$high + $clearance($layer)}]
  set list $tracks($layer)
  set index [expr {[lsearch -bisect -integer $list $low] + 1}]
  while {$index < [llength $list] && [lindex $list $index] < $high} {
    lappend blocked($layer,$index) [list $start $end]
    incr index
  }
}

foreach net [$block getNets] {
  if {[$net getSigType] ni {POWER GROUND}} {
    continue
  }
  foreach swire [$net getSWires] {
    foreach box [$swire getWires] {
      set shapes [expr {[$box isVia] ? [$box getViaBoxes] : [list $box]}]
      foreach item $shapes {
        set layer [[$item getTechLayer] getName]
        if {$layer in $layer_names} {
          block_tracks $layer [$item xMin] [$item yMin] [$item xMax] [$item yMax]
        }
      }
    }
  }
}
foreach inst $banks {
  set box [$inst getBBox]
  foreach layer $layer_names {
    block_tracks $layer [$box xMin] [$box yMin] [$box xMax] [$box yMax]
  }
}

foreach key [array names blocked] {
  set merged {}
  foreach interval [lsort -integer -index 0 $blocked($key)] {
    lassign $interval start end
    if {[llength $merged] > 0 && $start <= [lindex $merged end 1]} {
      lset merged end 1 [expr {max([lindex $merged end 1], $end)}]
    } else {
      lappend merged $interval
    }
  }
  set blocked($key) $merged
}

foreach layer $layer_names {
  set along_x $horizontal($layer)
  set first [expr {$along_x ? [$die xMin] : [$die yMin]}]
  set last [expr {$along_x ? [$die xMax] : [$die yMax]}]
  set index 0
  foreach track $tracks($layer) {
    add_span free_tiles $layer $along_x $track $first $last
    if {[info exists blocked($layer,$index)]} {
      foreach interval $blocked($layer,$index) {
        lassign $interval start end
        add_span free_tiles $layer $along_x $track [expr {max($start, $first)}] [expr {min($end, $last)}] -1
      }
    }
    incr index
  }
  foreach region $regions {
    lassign $region name x0 y0 x1 y1
    if {$along_x} {
      lassign [list $y0 $y1 $x0 $x1] low high start end
    } else {
      lassign [list $x0 $x1 $y0 $y1] low high start end
    }
    set free 0
    set index 0
    foreach track $tracks($layer) {
      if {$track >= $low && $track < $high} {
        set free [expr {$free + $end - $start}]
        if {[info exists blocked($layer,$index)]} {
          foreach interval $blocked($layer,$index) {
            lassign $interval block_start block_end
            set overlap [expr {min($end, $block_end) - max($start, $block_start)}]
            if {$overlap > 0} {
              set free [expr {$free - $overlap}]
            }
          }
        }
      }
      incr index
    }
    set key "$name,$layer"
    set routed_length [expr {[info exists routed($key)] ? $routed($key) : 0}]
    puts $out [format "usage\t%s\t%s\t%.1f\t%.1f" $name $layer \
      [ord::dbu_to_microns $routed_length] [ord::dbu_to_microns $free]]
  }
}

foreach region $regions {
  lassign $region name x0 y0 x1 y1
  puts $out "region\t$name\t[microns $x0]\t[microns $y0]\t[microns $x1]\t[microns $y1]"
}

# HOTTEST TILE
# Tiles that keep less than a quarter of their tracks lie mostly under a macro, where a
# few pin wires would read as a full tile, so they are left out.
set full 0.0
foreach layer $layer_names {
  set pitch [expr {[lindex $tracks($layer) 1] - [lindex $tracks($layer) 0]}]
  set full [expr {$full + double($tile) * $tile / $pitch}]
}
set hottest {}
set hottest_usage -1.0
for {set x 0} {$x < $tiles_x} {incr x} {
  for {set y 0} {$y < $tiles_y} {incr y} {
    set used 0.0
    set free 0.0
    foreach layer $layer_names {
      set key "$layer,$x,$y"
      if {[info exists routed_tiles($key)]} {
        set used [expr {$used + $routed_tiles($key)}]
      }
      if {[info exists free_tiles($key)]} {
        set free [expr {$free + $free_tiles($key)}]
      }
    }
    if {$free < 0.25 * $full} {
      continue
    }
    if {$used / $free > $hottest_usage} {
      set hottest_usage [expr {$used / $free}]
      set hottest [list $x $y]
    }
  }
}
if {$hottest eq {}} {
  error "congestion: no tile keeps a quarter of its tracks"
}
lassign $hottest x y
set x0 [expr {$die_x + $x * $tile}]
set y0 [expr {$die_y + $y * $tile}]
set x1 [expr {min($x0 + $tile, [$die xMax])}]
set y1 [expr {min($y0 + $tile, [$die yMax])}]
puts $out "hottest\t[microns $x0]\t[microns $y0]\t[microns $x1]\t[microns $y1]\t[region_of [expr {($x0 + $x1) / 2}] [expr {($y0 + $y1) / 2}]]"
foreach layer $layer_names {
  set key "$layer,$x,$y"
  set used [expr {[info exists routed_tiles($key)] ? $routed_tiles($key) : 0}]
  set free [expr {[info exists free_tiles($key)] ? $free_tiles($key) : 0}]
  puts $out [format "hottest_usage\t%s\t%.1f\t%.1f" $layer [ord::dbu_to_microns $used] [ord::dbu_to_microns $free]]
}

# GLOBAL ROUTE
# The router skips every net that already has wires, so the wires are taken off in this
# session, which never saves the database. The new route then covers the whole placement
# with the flow's own layer adjustments, the same for every revision.
foreach net [$block getNets] {
  if {[$net getSigType] ni {POWER GROUND} && [$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
}
set congestion_file [file rootname $out_file]-groute.rpt
file delete -force $congestion_file
# Markers of an earlier global route stay in the database, and the router would write
# them into this route's report, so they go first.
set earlier [$block findMarkerCategory "Global route"]
if {$earlier ne "NULL"} {
  odb::dbMarkerCategory_destroy $earlier
}
global_route -allow_congestion -congestion_report_file $congestion_file

set routed_nets 0
foreach net [$block getNets] {
  if {[$net getSigType] in {POWER GROUND} || [llength [$net getITerms]] + [llength [$net getBTerms]] < 2} {
    continue
  }
  if {[llength [$net getGuides]] == 0} {
    error "congestion: net [$net getName] has no global route"
  }
  incr routed_nets
}
puts $out "global_route\t$routed_nets"

# The router writes its congestion report only where gcells are left over capacity.
set gcells 0
set over 0
set worst {}
set worst_over 0
set boxes 0
if {[file exists $congestion_file]} {
  set report [open $congestion_file]
  set box {}
  while {[gets $report line] >= 0} {
    if {[regexp {capacity:([0-9]+) usage:([0-9]+)} $line -> capacity usage]} {
      set excess [expr {$usage - $capacity}]
    } elseif {[regexp {bbox = \(([-0-9.]+), ([-0-9.]+)\) - \(([-0-9.]+), ([-0-9.]+)\)} $line -> bx0 by0 bx1 by1]} {
      if {![info exists excess]} {
        error "congestion: $congestion_file has a box without capacity and usage"
      }
      incr boxes
      # The report also lists gcells at their adjusted capacity with tracks still free.
      if {$excess > 0} {
        incr gcells
        incr over $excess
        if {$excess > $worst_over} {
          set worst_over $excess
          set worst [list $bx0 $by0 $bx1 $by1]
        }
      }
      unset excess
    }
  }
  close $report
  if {$boxes == 0} {
    error "congestion: $congestion_file lists no gcell"
  }
}
puts $out "overflow\t$gcells\t$over"
if {$gcells > 0} {
  lassign $worst bx0 by0 bx1 by1
  set centre_x [ord::microns_to_dbu [expr {($bx0 + $bx1) / 2}]]
  set centre_y [ord::microns_to_dbu [expr {($by0 + $by1) / 2}]]
  puts $out "overflow_worst\t$bx0\t$by0\t$bx1\t$by1\t$worst_over\t[region_of $centre_x $centre_y]"
}

close $out
file rename -force $out_file.tmp $out_file
