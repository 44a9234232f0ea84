# CONSTRAINTS
# The reader only warns when an object list comes back empty, so its messages are
# captured and such a warning stops the flow.
proc read_constraints {files} {
  foreach file $files {
    sta::redirect_string_begin
    set failed [catch {read_sdc $file} message]
    set report [sta::redirect_string_end]
    puts -nonewline $report
    if {$failed} {
      error "constraints: $file: $message"
    }
    set unmatched {}
    foreach line [split $report "\n"] {
      if {[regexp {not found|does nothing|matches nothing} $line]} {
        lappend unmatched $line
      }
    }
    if {[llength $unmatched] > 0} {
      error "constraints: $file has [llength $unmatched] constraints that match nothing"
    }
  }
}

proc require_constrained {} {
  sta::redirect_string_begin
  check_setup -verbose -unconstrained_endpoints -no_clock -multiple_clock -loops -generated_clocks
  set report [sta::redirect_string_end]
  if {[string trim $report] ne ""} {
    puts $report
    error "constraints: check_setup is not clean"
  }
  puts "check_setup: clean"
}

# MACROS
proc block_instances {} {
  set macros {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] isBlock]} {
      lappend macros $inst
    }
  }
  return $macros
}

# A bank's index is the one in its instance name.
proc bank_index {inst} {
  if {![regexp {\[([0-9]+)\\?\]} [$inst getName] -> index]} {
    error "macros: no bank index in [$inst getName]"
  }
  return $index
}

proc require_legal_macros {} {
  set block [ord::get_db_block]
  set grid [[ord::get_db_tech] getManufacturingGrid]
  set core [$block getCoreArea]
  set macros [block_instances]
  set faults {}
  if {[llength $macros] == 0} {
    lappend faults "no macro in the design"
  }
  foreach inst $macros {
    set name [$inst getName]
    set box [$inst getBBox]
    if {![$inst isPlaced]} {
      lappend faults "$name is not placed"
      continue
    }
    if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin]
        || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
      lappend faults "$name lies outside the core"
    }
    if {[$box xMin] % $grid != 0 || [$box yMin] % $grid != 0} {
      lappend faults "$name is off the manufacturing grid"
    }
    set master [$inst getMaster]
    if {[$inst getOrient] in {R90 R270 MXR90 MYR90} && ![$master getSymmetryR90]} {
      lappend faults "$name is turned, which its LEF does not allow"
    }
  }
  for {set i 0} {$i < [llength $macros]} {incr i} {
    set first [[lindex $macros $i] getBBox]
    for {set j [expr {$i + 1}]} {$j < [llength $macros]} {incr j} {
      set second [[lindex $macros $j] getBBox]
      if {[$first xMin] < [$second xMax] && [$second xMin] < [$first xMax]
          && [$first yMin] < [$second yMax] && [$second yMin] < [$first yMax]} {
        lappend faults "[[lindex $macros $i] getName] overlaps [[lindex $macros $j] getName]"
      }
    }
  }
  if {[llength $faults] > 0} {
    puts [join $faults "\n"]
    error "macros: [llength $faults] faults"
  }
  puts "macros: [llength $macros] placed legally"
}

# SUPPLIES
proc require_supplies {nets args} {
  set open {}
  foreach inst [[ord::get_db_block] getInsts] {
    foreach iterm [$inst getITerms] {
      set type [[$iterm getMTerm] getSigType]
      if {$type ni {POWER GROUND}} {
        continue
      }
      set net [$iterm getNet]
      if {$net eq "NULL" || [$net getSigType] ne $type} {
        lappend open "[$inst getName]/[[$iterm getMTerm] getName]"
      }
    }
  }
  if {[llength $open] > 0} {
    puts [join [lrange $open 0 19] "\n"]
    error "supplies: [llength $open] supply pins are not on a supply net of their kind"
  }
  foreach net $nets {
    check_power_grid -net $net {*}$args
  }
  puts "supplies: every supply pin connected"
}

# NAMES
# A written netlist cannot hold an instance and a net of the same name, and netlist
# readers stop on it, so the flow stops first.
proc require_unique_names {} {
  set block [ord::get_db_block]
  set nets [dict create]
  foreach net [$block getNets] {
    dict set nets [$net getName] 1
  }
  set shared {}
  foreach inst [$block getInsts] {
    if {[dict exists $nets [$inst getName]]} {
      lappend shared [$inst getName]
    }
  }
  if {[llength $shared] > 0} {
    puts [join [lrange $shared 0 9] "\n"]
    error "names: [llength $shared] instances share their name with a net"
  }
  puts "names: no instance shares its name with a net"
}
