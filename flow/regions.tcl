# MACRO ROWS
# Banks are found by master type and ordered by the index in their instance names. Rows
# are their distinct south edges, south to north, and each holds row_banks of them. The
# widest gap between two banks of a row is its central channel, the others are bank
# channels.
set banks {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock] && [regexp {\[([0-9]+)\\?\]} [$inst getName] -> index]} {
    lappend banks [list $index $inst]
  }
}
if {[llength $banks] == 0 || [llength $banks] % $row_banks != 0} {
  error "regions: found [llength $banks] banks, not rows of $row_banks"
}
set banks [lmap pair [lsort -integer -index 0 $banks] {lindex $pair 1}]

set die [$block getDieArea]
set core [$block getCoreArea]
set rows {}
foreach y [lsort -integer -unique [lmap inst $banks {[$inst getBBox] yMin}]] {
  set members [lmap inst $banks {
    if {[[$inst getBBox] yMin] != $y} continue
    set inst
  }]
  lappend rows [list $y [tcl::mathfunc::max {*}[lmap inst $members {[$inst getBBox] yMax}]] $members]
}

proc bank_of {inst} {
  global banks
  return [lsearch -exact $banks $inst]
}

proc column_at {columns x} {
  set column [lindex $columns end 0]
  foreach entry $columns {
    lassign $entry name west east
    if {$x < $east} {
      set column $name
      break
    }
  }
  return $column
}

set row_bottom [lindex $rows 0 0]
set row_top [lindex $rows end 1]
set several [expr {[llength $rows] > 1}]
set strip_names [list "south strip"]
for {set row 1} {$row < [llength $rows]} {incr row} {
  lappend strip_names [expr {[llength $rows] == 2 ? "central strip" : "strip $row"}]
}
lappend strip_names "north strip"

# COLUMNS AND CHANNELS
# Each row's columns are {name west east} in database units, west to east over the whole
# die. With several rows the names of the ends and the central channel carry the banks
# beside them, so that every name is one region.
set row_columns {}
set channel_boxes {}
set mouth_boxes {}
set depth [ord::microns_to_dbu $mouth_depth]
foreach row $rows {
  lassign $row bottom top members
  set first [bank_of [lindex $members 0]]
  set last [bank_of [lindex $members end]]
  set gaps {}
  for {set column 0} {$column < [llength $members] - 1} {incr column} {
    set west [[lindex $members $column] getBBox]
    set east [[lindex $members $column+1] getBBox]
    lappend gaps [list [bank_of [lindex $members $column]] [$west xMax] [$east xMin]]
  }
  set central_gap [lindex [lsort -integer -decreasing -index 0 [lmap gap $gaps {
    list [expr {[lindex $gap 2] - [lindex $gap 1]}] [lindex $gap 0]
  }]] 0 1]

  set west_end "west end"
  set east_end "east end"
  if {$several} {
    append west_end " $first"
    append east_end " $last"
  }
  set columns [list [list $west_end [$die xMin] [[[lindex $members 0] getBBox] xMin]]]
  foreach gap $gaps {
    lassign $gap bank west east
    set inst [lindex $banks $bank]
    lappend columns [list "bank $bank" [[$inst getBBox] xMin] $west]
    if {$bank == $central_gap && $several} {
      set name "central channel $bank-[expr {$bank + 1}]"
    } elseif {$bank == $central_gap} {
      set name "central channel"
    } else {
      set name "channel $bank-[expr {$bank + 1}]"
    }
    lappend columns [list $name $west $east]
    lappend channel_boxes [list $name $west $bottom $east $top]
    lappend mouth_boxes [list "south mouth of $name" $west $bottom $east [expr {$bottom + $depth}]]
    lappend mouth_boxes [list "north mouth of $name" $west [expr {$top - $depth}] $east $top]
  }
  set box [[lindex $members end] getBBox]
  lappend columns [list "bank $last" [$box xMin] [$box xMax]]
  lappend columns [list $east_end [$box xMax] [$die xMax]]
  lappend row_columns $columns
}

# STRIPS
# The strips span the core's width below, between and above the rows, each as
# {name x0 y0 x1 y1} in database units.
set strip_boxes {}
set bottom [$core yMin]
foreach row $rows name [lrange $strip_names 0 end-1] {
  lappend strip_boxes [list $name [$core xMin] $bottom [$core xMax] [lindex $row 0]]
  set bottom [lindex $row 1]
}
lappend strip_boxes [list [lindex $strip_names end] [$core xMin] $bottom [$core xMax] [$core yMax]]

# A point in a macro row takes its column's name, and a point in a strip takes the
# strip's name with the column of the row above it, or of the last row in the north strip.
proc region_of {x y} {
  global rows row_columns strip_names
  foreach row $rows columns $row_columns strip $strip_names {
    lassign $row bottom top
    if {$y < $bottom} {
      return "$strip ([column_at $columns $x])"
    }
    if {$y <= $top} {
      return [column_at $columns $x]
    }
  }
  return "[lindex $strip_names end] ([column_at [lindex $row_columns end] $x])"
}

proc microns {value} {
  format %.2f [ord::dbu_to_microns $value]
}
