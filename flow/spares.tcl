# CLUSTER POINTS
# Each macro row is {bottom top macros gaps central}, with its macros west to east, the
# gaps between them and the widest gap, its central channel.
set core [$block getCoreArea]
set rows {}
foreach row_y [lsort -integer -unique [lmap inst [block_instances] {[$inst getBBox] yMin}]] {
  set macros [lsort -integer -index 1 [lmap inst [block_instances] {
    if {[[$inst getBBox] yMin] != $row_y} continue
    list $inst [[$inst getBBox] xMin]
  }]]
  set gaps {}
  for {set i 1} {$i < [llength $macros]} {incr i} {
    lappend gaps [list [[[lindex $macros $i-1 0] getBBox] xMax] [[[lindex $macros $i 0] getBBox] xMin]]
  }
  set central [lindex [lsort -integer -decreasing -index 2 [lmap gap $gaps {list {*}$gap [expr {[lindex $gap 1] - [lindex $gap 0]}]}]] 0]
  lappend rows [list [[[lindex $macros 0 0] getBBox] yMin] [[[lindex $macros 0 0] getBBox] yMax] $macros $gaps $central]
}
set central [lindex $rows 0 4]
set central_x [expr {([lindex $central 0] + [lindex $central 1]) / 2}]
set dense_west [expr {$central_x - [ord::microns_to_dbu $spare_dense_span]}]
set dense_east [expr {$central_x + [ord::microns_to_dbu $spare_dense_span]}]

# Points at the centres of equal steps no longer than the pitch.
proc spare_steps {from to pitch} {
  set count [expr {max(1, round(($to - $from) / double($pitch)))}]
  set step [expr {($to - $from) / double($count)}]
  set points {}
  for {set i 0} {$i < $count} {incr i} {
    lappend points [expr {round($from + ($i + 0.5) * $step)}]
  }
  return $points
}

# A strip cluster in front of a channel's mouth moves aside, since the mouths carry the
# channels' nets and a cluster there would add to the busiest gcells.
proc clear_of_mouths {x gaps clearance} {
  foreach gap $gaps {
    lassign $gap west east
    if {$x > $west - $clearance && $x < $east + $clearance} {
      return [expr {$x - $west < $east - $x ? $west - $clearance : $east + $clearance}]
    }
  }
  return $x
}

# The strips lie below, between and above the rows, and each strip cluster stays clear of
# the mouths of the rows beside it.
set strips {}
set bottom [$core yMin]
set beside {}
foreach row $rows {
  lassign $row row_bottom row_top macros gaps
  lappend strips [list [expr {($bottom + $row_bottom) / 2}] [concat $beside $gaps]]
  set bottom $row_top
  set beside $gaps
}
lappend strips [list [expr {($bottom + [$core yMax]) / 2}] $beside]

set points {}
set strip_pitch [ord::microns_to_dbu $spare_strip_pitch]
set dense_pitch [ord::microns_to_dbu $spare_dense_pitch]
set clearance [ord::microns_to_dbu $spare_mouth_clearance]
foreach strip $strips {
  lassign $strip y gaps
  foreach x [concat [spare_steps [$core xMin] $dense_west $strip_pitch] \
               [spare_steps $dense_west $dense_east $dense_pitch] \
               [spare_steps $dense_east [$core xMax] $strip_pitch]] {
    lappend points [list [clear_of_mouths $x $gaps $clearance] $y strip]
  }
}

set halo [ord::microns_to_dbu $macro_halo]
foreach row $rows {
  lassign $row row_bottom row_top macros gaps central
  set row_height [expr {$row_top - $row_bottom}]
  set ends [list [list [expr {[$core xMin] - $halo}] [[[lindex $macros 0 0] getBBox] xMin]] \
    [list [[[lindex $macros end 0] getBBox] xMax] [expr {[$core xMax] + $halo}]]]
  foreach gap [concat $gaps $ends] {
    lassign $gap west east
    if {$gap in $ends} {
      set columns 1
      set rows_per_gap $spare_channel_rows
      set region end
    } elseif {$west == [lindex $central 0]} {
      lassign $spare_central_grid columns rows_per_gap
      set region central
    } else {
      set columns 1
      set rows_per_gap $spare_channel_rows
      set region channel
    }
    foreach x [spare_steps [expr {$west + $halo}] [expr {$east - $halo}] [expr {($east - $west - 2 * $halo) / $columns}]] {
      foreach y [spare_steps $row_bottom $row_top [expr {$row_height / $rows_per_gap}]] {
        lappend points [list $x $y $region]
      }
    }
  }
}

# CLUSTERS
# Each cluster's cells start in two rows around its point, and detailed placement
# legalizes them with the rest. Spare gates and their tie nets are dont_touch so that
# repair leaves them alone. Spare flops stay free, since the tree builder refuses a
# dont_touch register, and take their clock from clk and their scan pins from the stitcher.
set db [ord::get_db]
set tie [$db findMaster $tie_master]
set clock_net [[$block findBTerm clk] getNet]
set site_height [[[lindex [$block getRows] 0] getSite] getHeight]
set spare_log [open $::env(RESULTS)/spares.txt w]
set cluster 0
foreach point $points {
  lassign $point x y region
  set low [odb::dbNet_create $block spare_${cluster}_lo]
  set high [odb::dbNet_create $block spare_${cluster}_hi]

  set cells [list [list tie $tie]]
  foreach kind $spare_cells {
    lappend cells [list $kind [$db findMaster sky130_fd_sc_hd__$kind]]
  }
  set half [expr {[tcl::mathop::+ {*}[lmap cell $cells {[lindex $cell 1] getWidth}]] / 2}]
  set cursor [expr {$x - $half / 2}]
  set row 0
  foreach cell $cells {
    lassign $cell kind master
    set inst [odb::dbInst_create $block $master spare_${cluster}_$kind]
    if {$cursor > $x + $half / 2 && $row == 0} {
      set cursor [expr {$x - $half / 2}]
      set row 1
    }
    $inst setLocation $cursor [expr {$y + ($row - 1) * $site_height}]
    $inst setPlacementStatus PLACED
    set cursor [expr {$cursor + [$master getWidth]}]

    foreach mterm [$master getMTerms] {
      if {[$mterm getSigType] in {POWER GROUND}} continue
      set pin [$mterm getName]
      set iterm [$inst findITerm $pin]
      if {$kind eq "tie"} {
        $iterm connect [expr {$pin eq "HI" ? $high : $low}]
      } elseif {[$mterm getIoType] ne "INPUT"} {
        continue
      } elseif {[$mterm getSigType] eq "CLOCK"} {
        $iterm connect $clock_net
      } elseif {$pin eq "RESET_B"} {
        $iterm connect $high
      } elseif {$pin ni {SCD SCE}} {
        $iterm connect $low
      }
    }
    if {[string match sdf* $kind]} {
      puts $spare_log "$cluster $region [$inst getName] flop"
    } else {
      $inst setDoNotTouch 1
      puts $spare_log "$cluster $region [$inst getName] [expr {$kind eq "tie" ? "tie" : "gate"}]"
    }
  }
  $low setDoNotTouch 1
  $high setDoNotTouch 1
  incr cluster
}
close $spare_log
puts "spares: $cluster clusters of [llength $spare_cells] spares and a tie cell"
