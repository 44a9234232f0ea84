# Highlights and labels work only in the GUI, so this file is read twice: once to load the
# layout, and once more inside a GUI session, which closes when the file ends.
source [file join [file dirname [info script]] picture_gui.tcl]
picture_open [info script]

# SPARE CLUSTERS
# Every cell named spare_* must be in the flow's listing and the other way round.
set block [ord::get_db_block]
set micron [expr {double([$block getDbUnitsPerMicron])}]
set listing [picture_lines SPARES]

set listed {}
set boxes [dict create]
foreach line $listing {
  lassign $line cluster region name role
  set inst [$block findInst $name]
  if {$inst eq "NULL"} {
    error "spares picture: $name of $::env(SPARES) is not in $::env(DEF)"
  }
  lappend listed $name
  dict lappend boxes $cluster [$inst getBBox]
}
set named [lmap inst [$block getInsts] {
  set name [$inst getName]
  if {![string match spare_* $name]} continue
  set name
}]
if {[lsort $named] ne [lsort $listed]} {
  error "spares picture: [llength $named] cells named spare_* in the layout, [llength $listed] in the listing"
}

foreach name $listed {
  gui::highlight_inst $name 1
}

# Each cluster is numbered as in the listing, above the middle of its cells.
dict for {cluster cells} $boxes {
  set left [tcl::mathfunc::min {*}[lmap box $cells {$box xMin}]]
  set right [tcl::mathfunc::max {*}[lmap box $cells {$box xMax}]]
  set top [tcl::mathfunc::max {*}[lmap box $cells {$box yMax}]]
  add_label -position [list [expr {($left + $right) / 2 / $micron}] [expr {$top / $micron + 2}]] \
    -anchor "bottom center" -color white -size 14 $cluster
}
puts "spares picture: [llength $listed] cells in [dict size $boxes] clusters"

# LAYOUT
picture_hide_supply_and_fill
save_image -width 2000 $::env(IMAGE)
