# Highlights and labels work only in the GUI, so this file is read twice: once to load the
# layout, and once more inside a GUI session, which closes when the file ends.
if {![gui::enabled]} {
  foreach lef $::env(LEF_FILES) {
    read_lef $lef
  }
  read_def $::env(DEF)
  gui::show "source [file normalize [info script]]" false
  exit
}

set block [ord::get_db_block]
set micron [expr {double([$block getDbUnitsPerMicron])}]

# REROUTED NETS AND SPARES TAKEN
# The zoomed view spans every pin of these nets and the spares with a margin.
set xs {}
set ys {}
set drivers {}
set handle [open $::env(NETS)]
set nets [split [string trim [read $handle]] "\n"]
close $handle
foreach name $nets {
  set net [$block findNet $name]
  if {$net eq "NULL"} {
    error "rerouted picture: net $name of $::env(NETS) is not in $::env(DEF)"
  }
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

set handle [open $::env(TAKEN)]
set taken [split [string trim [read $handle]] "\n"]
close $handle
foreach name $taken {
  set inst [$block findInst $name]
  if {$inst eq "NULL"} {
    error "rerouted picture: spare $name of $::env(TAKEN) is not in $::env(DEF)"
  }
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
gui::set_display_controls "Nets/Power" visible false
gui::set_display_controls "Nets/Ground" visible false
gui::set_display_controls "Instances/Physical/Fill cell" visible false
gui::set_display_controls "Instances/Physical/Welltap" visible false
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
