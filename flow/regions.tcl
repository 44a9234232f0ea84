# MACRO ROW
# Banks are found by master type and ordered by the index in their instance names. The
# widest gap between two banks is the central channel, the other six are bank channels.
set banks {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock] && [regexp {\[([0-9]+)\\?\]} [$inst getName] -> index]} {
    lappend banks [list $index $inst]
  }
}
if {[llength $banks] != 8} {
  error "regions: found [llength $banks] banks, not 8"
}
set banks [lmap pair [lsort -integer -index 0 $banks] {lindex $pair 1}]

set die [$block getDieArea]
set row_bottom [tcl::mathfunc::min {*}[lmap inst $banks {[$inst getBBox] yMin}]]
set row_top [tcl::mathfunc::max {*}[lmap inst $banks {[$inst getBBox] yMax}]]

set gaps {}
for {set bank 0} {$bank < 7} {incr bank} {
  set west [[lindex $banks $bank] getBBox]
  set east [[lindex $banks $bank+1] getBBox]
  lappend gaps [list $bank [$west xMax] [$east xMin]]
}
set central_gap [lindex [lsort -integer -decreasing -index 0 [lmap gap $gaps {
  list [expr {[lindex $gap 2] - [lindex $gap 1]}] [lindex $gap 0]
}]] 0 1]

# COLUMNS
# Each column is {name west east} in database units, west to east over the whole die.
set columns [list [list "west end" [$die xMin] [[[lindex $banks 0] getBBox] xMin]]]
set channel_boxes {}
foreach gap $gaps {
  lassign $gap bank west east
  lappend columns [list "bank $bank" [[[lindex $banks $bank] getBBox] xMin] $west]
  if {$bank == $central_gap} {
    set name "central channel"
  } else {
    set name "channel $bank-[expr {$bank + 1}]"
  }
  lappend columns [list $name $west $east]
  lappend channel_boxes [list $name $west $row_bottom $east $row_top]
}
lappend columns [list "bank 7" [[[lindex $banks 7] getBBox] xMin] [[[lindex $banks 7] getBBox] xMax]]
lappend columns [list "east end" [[[lindex $banks 7] getBBox] xMax] [$die xMax]]

# A point in the macro row takes its column's name, and a point above or below the row
# takes the strip's name with the column it lies in.
proc region_of {x y} {
  global columns row_bottom row_top
  set column [lindex $columns end 0]
  foreach entry $columns {
    lassign $entry name west east
    if {$x < $east} {
      set column $name
      break
    }
  }
  if {$y < $row_bottom} {
    return "south strip ($column)"
  }
  if {$y > $row_top} {
    return "north strip ($column)"
  }
  return $column
}

proc microns {value} {
  format %.2f [ord::dbu_to_microns $value]
}
