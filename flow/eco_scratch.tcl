# SCRATCH SESSION
# The router moves the wires of nets next to the ones it routes, the clock's too. Every
# other routed net becomes a special net whose shapes are special wires, which the
# router only avoids, so that the touched nets are routed around wiring that stays.
proc hold_as_special {net {clear {}}} {
  set wire [$net getWire]
  set swire [odb::dbSWire_create $net ROUTED]
  set shapes [odb::new_dbWireShapeItr]
  set shape [odb::new_dbShape]
  $shapes begin $wire
  while {[$shapes next $shape]} {
    if {[shape_in_clearing $shape $clear]} {
      continue
    }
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

# A shape on met1 or below over one of the given boxes, which the scratch session leaves
# out so that a tap can reach the pin beneath.
proc shape_in_clearing {shape clear} {
  if {$clear eq ""} {
    return 0
  }
  if {[$shape isVia]} {
    set via [$shape getTechVia]
    if {$via eq "NULL"} {
      set via [$shape getVia]
    }
    set level [[$via getBottomLayer] getRoutingLevel]
  } else {
    set level [[$shape getTechLayer] getRoutingLevel]
  }
  if {$level > [[[ord::get_db_tech] findLayer met1] getRoutingLevel]} {
    return 0
  }
  foreach box $clear {
    lassign $box x1 y1 x2 y2
    if {[$shape xMin] <= $x2 && [$shape xMax] >= $x1 && [$shape yMin] <= $y2 && [$shape yMax] >= $y1} {
      return 1
    }
  }
  return 0
}

# KEPT NETS
# A net that keeps its wiring is held like the others, and the pins that it gained are
# routed as a net of their own (eco_tap_N) to the nearest pin that it had, whose wiring
# then joins the kept wiring in the spliced DEF. The kept shapes on met1 and below over
# that pin are left out of the scratch session, or they would shut the tap out of it.
set taps {}
set held {}
if {[info exists gained]} {
  set tap_count 0
  foreach name [lsort [dict keys $gained]] {
    set net [$block findNet $name]
    set added [dict get $gained $name]
    set old [lmap iterm [$net getITerms] {expr {[lsearch -exact $added $iterm] < 0 ? $iterm : [continue]}}]
    if {$old eq ""} {
      error "eco: $name keeps its wiring but has no pin left to join"
    }
    set anchors {}
    foreach iterm $added {
      set box [$iterm getBBox]
      set x [expr {[$box xMin] + [$box xMax]}]
      set y [expr {[$box yMin] + [$box yMax]}]
      set nearest [lindex [lsort -integer -index 1 [lmap other $old {
        set box [$other getBBox]
        list $other [expr {abs([$box xMin] + [$box xMax] - $x) + abs([$box yMin] + [$box yMax] - $y)}]
      }]] 0 0]
      if {[lsearch -exact $anchors $nearest] < 0} {
        lappend anchors $nearest
      }
    }
    set clear [lmap iterm $anchors {
      set box [$iterm getBBox]
      list [$box xMin] [$box yMin] [$box xMax] [$box yMax]
    }]
    hold_as_special $net $clear
    lappend held $net
    set tap [odb::dbNet_create $block eco_tap_$tap_count]
    incr tap_count
    foreach iterm [concat $added $anchors] {
      $iterm disconnect
      $iterm connect $tap
    }
    lappend taps [list [$tap getName] $name]
    puts "eco: $name gains [llength $added] pins, joined at [join [lmap iterm $anchors {concat [[$iterm getInst] getName]/[[$iterm getMTerm] getName]}]]"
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
detailed_route -output_drc $::env(RESULTS)/droute-drc.rpt -bottom_routing_layer met1 -top_routing_layer $eco_top_layer -verbose 1

# ROUTING VIOLATIONS
# A tap may touch the kept wiring of its own net, which the scratch session holds as
# another net's. Any other violation stops the change.
set allowed [lmap tap $taps {lsort [list net:[lindex $tap 0] net:[lindex $tap 1]]}]
set report [open $::env(RESULTS)/droute-drc.rpt]
set violations 0
foreach line [split [read $report] \n] {
  if {[regexp {^\s*srcs:\s*(.*)$} $line -> sources]} {
    if {[lsearch -exact $allowed [lsort $sources]] < 0} {
      puts "eco: routing violation between $sources"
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
  puts $out [join [lmap tap $taps {join $tap}] \n]
  close $out
}
