# SCRATCH SESSION
# The router moves the wires of nets next to the ones it routes, the clock's too. Every
# other routed net becomes a special net whose shapes are special wires, which the
# router only avoids, so that the touched nets are routed around wiring that stays.
proc hold_as_special {net {skip {}}} {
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
    } elseif {[list [[$shape getTechLayer] getName] [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax]] ne $skip} {
      odb::dbSBox_create $swire [$shape getTechLayer] [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax] NONE
    }
  }
  odb::delete_dbWireShapeItr $shapes
  odb::delete_dbShape $shape
  odb::dbWire_destroy $wire
  $net setSpecial
}

# The kept wire segment on met2 up to the top layer of the change that lies nearest to
# a point, as {layer xMin yMin xMax yMax}.
proc nearest_segment {net x y} {
  global eco_top_layer
  set top [[[ord::get_db_tech] findLayer $eco_top_layer] getRoutingLevel]
  set bottom [[[ord::get_db_tech] findLayer met2] getRoutingLevel]
  set best {}
  set shapes [odb::new_dbWireShapeItr]
  set shape [odb::new_dbShape]
  $shapes begin [$net getWire]
  while {[$shapes next $shape]} {
    if {[$shape isVia]} {
      continue
    }
    set layer [$shape getTechLayer]
    set level [$layer getRoutingLevel]
    if {$level < $bottom || $level > $top} {
      continue
    }
    set dx [expr {max(0, [$shape xMin] - $x, $x - [$shape xMax])}]
    set dy [expr {max(0, [$shape yMin] - $y, $y - [$shape yMax])}]
    if {$best eq "" || $dx + $dy < [lindex $best 0]} {
      set best [list [expr {$dx + $dy}] [list [$layer getName] [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax]]]
    }
  }
  odb::delete_dbWireShapeItr $shapes
  odb::delete_dbShape $shape
  return [lindex $best 1]
}

# KEPT NETS
# A net that keeps its wiring is held like the others, and the pins that it gained are
# routed as a net of their own (eco_tap_N) to the kept wire segment nearest to them on
# met2 or above, which stands in the scratch session as that net's block pin. The tap's
# wiring then joins the kept wiring in the spliced DEF, ending on that segment.
set taps {}
set held {}
if {[info exists gained]} {
  set tap_count 0
  foreach name [lsort [dict keys $gained]] {
    set net [$block findNet $name]
    set added [dict get $gained $name]
    set x 0
    set y 0
    foreach iterm $added {
      set box [$iterm getBBox]
      set x [expr {$x + ([$box xMin] + [$box xMax]) / 2 / [llength $added]}]
      set y [expr {$y + ([$box yMin] + [$box yMax]) / 2 / [llength $added]}]
    }
    set segment [nearest_segment $net $x $y]
    if {$segment eq ""} {
      error "eco: $name keeps no wire on met2 to $eco_top_layer for its new pins to join"
    }
    hold_as_special $net $segment
    lappend held $net
    set tap [odb::dbNet_create $block eco_tap_$tap_count]
    set anchor [odb::dbBTerm_create $tap eco_tap_${tap_count}_anchor]
    $anchor setIoType INOUT
    set pin [odb::dbBPin_create $anchor]
    lassign $segment layer x1 y1 x2 y2
    odb::dbBox_create $pin [[ord::get_db_tech] findLayer $layer] $x1 $y1 $x2 $y2
    $pin setPlacementStatus FIRM
    incr tap_count
    foreach iterm $added {
      $iterm disconnect
      $iterm connect $tap
    }
    lappend taps [list [$tap getName] $name $segment]
    puts "eco: $name gains [llength $added] pins, joined on its $layer segment ($x1 $y1) ($x2 $y2)"
  }
  set touched [lmap net $touched {expr {[$net getWire] eq "NULL" ? $net : [continue]}}]
  set touched [concat $touched [lmap tap $taps {$block findNet [lindex $tap 0]}]]
}

foreach net [$block getNets] {
  if {[$net isSpecial] || [$net getWire] eq "NULL" || [lsearch -exact $touched $net] >= 0} {
    continue
  }
  hold_as_special $net
  lappend held $net
}
puts "eco: [llength $held] nets held as special wires"
global_route -congestion_report_file $::env(RESULTS)/groute-congestion.rpt
detailed_route_metal_only -output_drc $::env(RESULTS)/droute-drc.rpt -bottom_routing_layer met1 -top_routing_layer $eco_top_layer -verbose 1

# ROUTING VIOLATIONS
# A tap's block pin is its net's own kept segment, so the router reports it against the
# vias of that net at the segment's ends. Such a mark lies within the segment and joins
# one net in the spliced DEF; any other violation stops the change.
proc joins_own_segment {sources box} {
  global taps
  set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
  foreach tap $taps {
    lassign $tap tap_name net_name segment
    if {[lsort [split [string trim $sources]]] ne [lsort [list net:$tap_name net:$net_name]]} {
      continue
    }
    lassign $segment layer x1 y1 x2 y2
    lassign $box bx1 by1 bx2 by2 box_layer
    if {$box_layer eq $layer && round($bx1 * $dbu) >= $x1 && round($by1 * $dbu) >= $y1
        && round($bx2 * $dbu) <= $x2 && round($by2 * $dbu) <= $y2} {
      return 1
    }
  }
  return 0
}

set report [open $::env(RESULTS)/droute-drc.rpt]
set violations 0
set sources ""
foreach line [split [read $report] \n] {
  if {[regexp {^\s*srcs:\s*(.*)$} $line -> sources]} {
    continue
  }
  if {[regexp {^\s*bbox = \(([-\d.]+), ([-\d.]+)\) - \(([-\d.]+), ([-\d.]+)\) on Layer (\S+)} $line -> bx1 by1 bx2 by2 layer]} {
    if {![joins_own_segment $sources [list $bx1 $by1 $bx2 $by2 $layer]]} {
      puts "eco: routing violation between $sources at ($bx1 $by1) ($bx2 $by2) on $layer"
      incr violations
    }
  }
}
close $report
if {$violations > 0} {
  error "eco: $violations routing violations after routing"
}

# ANTENNAS
# A diode would be a new cell, so only the router's jumpers may mend an antenna. A kept
# net is whole only in the spliced DEF, where the final session checks it.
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
if {[info exists gained]} {
  set out [open $::env(RESULTS)/taps.txt w]
  puts $out [join [lmap tap $taps {join [lrange $tap 0 1]}] \n]
  close $out
}
