foreach name {TOP LIB_FILES NETLIST SPEF SDC OUT} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    error "handoff_sdc_slack: $name is not set"
  }
}
foreach file [concat $::env(LIB_FILES) $::env(NETLIST) $::env(SPEF) $::env(SDC)] {
  if {![file readable $file]} {
    error "handoff_sdc_slack: cannot read $file"
  }
}

# STAND-ALONE TEXT
set channel [open $::env(SDC)]
set text [read $channel]
close $channel
set number 0
foreach line [split $text "\n"] {
  incr number
  if {[regexp {^\s*(source|proc|package|load)\s} $line]} {
    error "handoff_sdc_slack: $::env(SDC):$number needs more than the SDC itself: $line"
  }
}

# DESIGN
foreach lib $::env(LIB_FILES) {
  read_liberty $lib
}
read_verilog $::env(NETLIST)
link_design $::env(TOP)

# CONSTRAINTS
# The reader only warns about an object that matches nothing, so its report is read.
sta::redirect_string_begin
set failed [catch {read_sdc $::env(SDC)} message]
set report [sta::redirect_string_end]
puts -nonewline $report
if {$failed} {
  error "handoff_sdc_slack: $::env(SDC): $message"
}
if {[regexp -line {^.*(Warning|Error).*$} $report line]} {
  error "handoff_sdc_slack: $::env(SDC): $line"
}
read_spef $::env(SPEF)

# PORT SLACKS
# The worst path to every endpoint, as sign-off lists them. An input port takes the
# paths that start at it, an output port those that end at it.
set worst {}
foreach side {max min} {
  foreach end [find_timing_paths -path_delay $side -group_path_count 100000000] {
    set ports {}
    set start [get_property $end startpoint]
    if {[get_property $start is_port]} {
      lappend ports [get_full_name $start]
    }
    if {[get_property [$end pin] is_port]} {
      lappend ports [get_full_name [$end pin]]
    }
    set slack [expr {[$end slack] * 1e9}]
    foreach port $ports {
      if {![dict exists $worst $side $port] || $slack < [dict get $worst $side $port]} {
        dict set worst $side $port $slack
      }
    }
  }
}
if {[dict size $worst] == 0} {
  error "handoff_sdc_slack: no path starts or ends at a port"
}

set channel [open $::env(OUT).tmp w]
foreach side {max min} {
  if {![dict exists $worst $side]} {
    continue
  }
  dict for {port slack} [dict get $worst $side] {
    puts $channel [format "port\t%s\t%s\t%.6f" $side $port $slack]
  }
}
puts $channel "end"
close $channel
file rename -force $::env(OUT).tmp $::env(OUT)
