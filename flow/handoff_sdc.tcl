foreach name {DB LIB_FILES SPEF SDC MODE CORNER LAYOUT COMMIT OUT} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    error "handoff_sdc: $name is not set"
  }
}
foreach file [concat $::env(DB) $::env(LIB_FILES) $::env(SPEF) $::env(SDC)] {
  if {![file readable $file]} {
    error "handoff_sdc: cannot read $file"
  }
}

# DESIGN
foreach lib $::env(LIB_FILES) {
  read_liberty $lib
}
read_db $::env(DB)
set design [[ord::get_db_block] getName]

# MODE CONSTRAINTS
# The SPEF goes in ahead of the SDC, as at sign-off, so that the port delays count from
# the arrivals that the parasitics give.
read_spef $::env(SPEF)
source [file join [file dirname [info script]] checks.tcl]
set ::clock_tree_built 1
read_constraints $::env(SDC)

# SDC TEXT
# Continued lines are joined, so that each command is matched whole.
set channel [open $::env(SDC)]
set text [string map [list "\\\n" " "] [read $channel]]
close $channel
set lines [split [string trimright $text "\n"] "\n"]

# REFERENCE REGISTERS
# A line such as 'set outside [at_mean_arrival clk]' names the clock whose arrival the
# port delays count from. The helper has by now put the register nearest the mean
# arrival into that variable.
set references {}
foreach line $lines {
  if {![regexp {^\s*set\s+(\w+)\s+\[at_mean_arrival\s+(\S+)\]\s*$} $line -> variable clock]} {
    continue
  }
  set words [set ::$variable]
  set at [lsearch -exact $words -reference_pin]
  if {$at < 0} {
    error "handoff_sdc: \$$variable has no reference register ($words), so the clock is not propagated"
  }
  set pin [lindex $words $at+1]
  set late [get_property $pin arrival_max_rise]
  set early [get_property $pin arrival_min_rise]
  foreach time [list $late $early] {
    if {![string is double -strict $time] || $time <= 0.0 || $time > 1e6} {
      error "handoff_sdc: [get_full_name $pin] has no clock arrival ($time)"
    }
  }
  dict set references $variable [dict create clock $clock pin [get_full_name $pin] late $late early $early \
    mean [mean_clock_arrival $clock]]
  puts [format "reference %s: %s, late %.4f ns, early %.4f ns" $variable [get_full_name $pin] $late $early]
}
if {[dict size $references] == 0} {
  error "handoff_sdc: $::env(SDC) has no port delay against a mean clock arrival"
}

# STAND-ALONE SDC
# The timer takes a reference register's late arrival for a -max delay and its early
# arrival for a -min delay. The arrival adds to an input delay and comes off an output
# delay.
set body {}
set written 0
set last_clock -1
foreach line $lines {
  if {[regexp {^\s*source\s+(\S+)\s*$} $line -> file]} {
    set channel [open $file]
    set helper [regexp {proc\s+(::)?at_mean_arrival\s} [read $channel]]
    close $channel
    if {!$helper} {
      error "handoff_sdc: '$line' cannot go into a stand-alone SDC"
    }
    continue
  }
  if {[regexp {^\s*set\s+(\w+)\s+\[at_mean_arrival\s} $line -> variable] && [dict exists $references $variable]} {
    continue
  }
  if {[regexp {^(\s*)(set_input_delay|set_output_delay)\s+\{\*\}\$(\w+)\s+(.*)$} $line -> indent command variable rest]} {
    if {![dict exists $references $variable]} {
      error "handoff_sdc: '$line' counts from \$$variable, which no at_mean_arrival sets"
    }
    if {![regexp {^-(max|min)\s+([-+]?[0-9]*\.?[0-9]+)\s+(\S.*)$} $rest -> side budget objects]} {
      error "handoff_sdc: '$line' needs -max or -min with a number before its ports"
    }
    set reference [dict get $references $variable]
    set arrival [dict get $reference [expr {$side eq "max" ? "late" : "early"}]]
    set delay [expr {$command eq "set_input_delay" ? $budget + $arrival : $budget - $arrival}]
    lappend body [format "%s%s -clock %s -%s %.4f %s" $indent $command [dict get $reference clock] $side $delay $objects]
    incr written
    continue
  }
  if {[regexp {at_mean_arrival|mean_clock_arrival} $line]} {
    error "handoff_sdc: '$line' still needs the helper"
  }
  foreach variable [dict keys $references] {
    if {[regexp "\\\$(::)?$variable\\M" $line]} {
      error "handoff_sdc: '$line' uses \$$variable"
    }
  }
  if {[regexp {^\s*proc\s} $line]} {
    error "handoff_sdc: '$line' defines a proc"
  }
  if {[string trim $line] eq "" && [string trim [lindex $body end]] eq ""} {
    continue
  }
  lappend body $line
  if {[regexp {^\s*create_clock\s} $line]} {
    set last_clock [expr {[llength $body] - 1}]
  }
}
if {$written == 0} {
  error "handoff_sdc: no port delay written"
}
if {$last_clock < 0} {
  error "handoff_sdc: $::env(SDC) creates no clock"
}

# The delays count from the arrival through the routed tree, which an ideal clock lacks.
set body [linsert $body $last_clock+1 "set_propagated_clock \[all_clocks\]"]

# HEADER
set header {}
lappend header "# Stand-alone constraints of $design, mode $::env(MODE), corner $::env(CORNER)."
lappend header "# Written by [info script] at commit $::env(COMMIT) from $::env(SDC) on the routed"
lappend header "# design $::env(LAYOUT), with $::env(SPEF) and"
lappend header "# [join [lmap lib $::env(LIB_FILES) {file tail $lib}] {, }]."
lappend header "# Every port delay is the mode's budget plus the block's clock arrival at this corner,"
lappend header "# added for an input and taken off for an output. The arrival is that of the register"
lappend header "# nearest the mean arrival, late for -max and early for -min, as sign-off times it."
lappend header "# The mean itself would put every port about half the early-to-late spread off."
dict for {variable reference} $references {
  lappend header [format "#   %s: %s, late %.4f ns, early %.4f ns, mean of the registers %.4f ns" \
    [dict get $reference clock] [dict get $reference pin] [dict get $reference late] [dict get $reference early] \
    [dict get $reference mean]]
}
lappend header "# The clock is propagated, because the delays count from its arrival through the tree."

set channel [open $::env(OUT) w]
puts $channel [join [concat $header [list ""] $body] "\n"]
close $channel
puts "handoff_sdc: $written port delays written to $::env(OUT)"
