# Highlights and labels work only in the GUI, so this file is read twice: once to load the
# layout, and once more inside a GUI session, which closes when the file ends.
source [file join [file dirname [info script]] picture_gui.tcl]
picture_open [info script]

set block [ord::get_db_block]
set micron [expr {double([$block getDbUnitsPerMicron])}]

# REROUTED NETS AND SPARES TAKEN
# The zoomed view spans every pin of these nets and the spares with a margin.
set xs {}
set ys {}
set drivers {}
set nets {}
foreach {name net} [picture_objects "rerouted picture" NETS findNet net] {
  lappend nets $name
  gui::highlight_net $name 1
  foreach iterm [$net getITerms] {
    set box [$iterm getBBox]
    lappend xs [$box xMin] [$box xMax]
    lappend ys [$box yMin] [$box yMax]
    if {[$iterm isOutputSignal]} {
      lappend drivers [list [expr {[$box xMax] / $micron + 1}] [expr {[$box yMax] / $micron + 1}]] $name
    }
  }
}

set taken {}
foreach {name inst} [picture_objects "rerouted picture" TAKEN findInst spare] {
  lappend taken $name
  gui::highlight_inst $name 2
  set box [$inst getBBox]
  lappend xs [$box xMin] [$box xMax]
  lappend ys [$box yMin] [$box yMax]
}
puts "rerouted picture: [llength $nets] nets, [llength $taken] spares taken"

set margin 30
set area [list [expr {[tcl::mathfunc::min {*}$xs] / $micron - $margin}] [expr {[tcl::mathfunc::min {*}$ys] / $micron - $margin}] \
  [expr {[tcl::mathfunc::max {*}$xs] / $micron + $margin}] [expr {[tcl::mathfunc::max {*}$ys] / $micron + $margin}]]

# WHOLE LAYOUT
# The nets are too short to see at this scale, so the arrow that ends a label points at them.
picture_hide_supply_and_fill
lassign $area left bottom right top
add_label -position [list [expr {($left + $right) / 2 + 6}] [expr {$top - $margin}]] -anchor "bottom right" \
  -color white -size 16 "rerouted nets \u25bc"
save_image -width 2000 $::env(IMAGE)

# ZOOMED VIEW
# Only the rerouted nets are drawn over the cells, each named at its driver.
gui::clear_labels
foreach name $nets {
  gui::focus_net [$block findNet $name]
}

# A label that would cover an earlier one goes 5 um below it.
set placed {}
foreach {position name} $drivers {
  lassign $position x y
  foreach other $placed {
    lassign $other other_x other_y
    if {abs($other_x - $x) < 40 && abs($other_y - $y) < 5} {
      set y [expr {$other_y - 5}]
    }
  }
  lappend placed [list $x $y]
  add_label -position [list $x $y] -anchor "bottom left" -color white -size 12 [string map {\\ {}} $name]
}
save_image -width 1200 -area $area [file rootname $::env(IMAGE)]_zoom.png
