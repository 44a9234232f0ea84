# Procedures shared by the pictures that need the GUI, where alone highlights and labels
# work. A picture script sources this file and calls picture_open first.

# Outside the GUI, load the layout and read SCRIPT again inside a GUI session, which closes
# when SCRIPT ends. Inside the GUI, return at once.
proc picture_open {script} {
  if {[gui::enabled]} {
    return
  }
  foreach lef $::env(LEF_FILES) {
    read_lef $lef
  }
  read_def $::env(DEF)
  gui::show "source [file normalize $script]" false
  exit
}

# The lines of the file that the environment variable VARIABLE names.
proc picture_lines {variable} {
  set handle [open $::env($variable)]
  set lines [split [string trim [read $handle]] "\n"]
  close $handle
  return $lines
}

# The object of each name in the file that VARIABLE names, by the block's FINDER (findNet,
# findInst); a name that the layout lacks stops the picture.
proc picture_objects {picture variable finder what} {
  set block [ord::get_db_block]
  set objects {}
  foreach name [picture_lines $variable] {
    set object [$block $finder $name]
    if {$object eq "NULL"} {
      error "$picture: $what $name of $::env($variable) is not in $::env(DEF)"
    }
    lappend objects $name $object
  }
  return $objects
}

# Supplies, fill and taps would cover the cells at the scale of the whole block.
proc picture_hide_supply_and_fill {} {
  gui::set_display_controls "Nets/Power" visible false
  gui::set_display_controls "Nets/Ground" visible false
  gui::set_display_controls "Instances/Physical/Fill cell" visible false
  gui::set_display_controls "Instances/Physical/Welltap" visible false
}
