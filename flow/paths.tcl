foreach name {DB LIB_FILES SPEF SDC_FILES GRADE_SETTINGS MODE CORNER CHECK OUT} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    error "paths: $name is not set"
  }
}
foreach file [concat $::env(DB) $::env(LIB_FILES) $::env(SPEF) $::env(SDC_FILES)] {
  if {![file readable $file]} {
    error "paths: cannot read $file"
  }
}
set flow_dir [file dirname [file normalize [info script]]]
source $flow_dir/settings.tcl
source $::env(GRADE_SETTINGS)
source $flow_dir/checks.tcl

# DESIGN
foreach lib $::env(LIB_FILES) {
  read_liberty $lib
}
read_db $::env(DB)
set block [ord::get_db_block]
source $flow_dir/regions.tcl

# PARASITICS AND CONSTRAINTS
# One corner is loaded, because with several the figures mix. The SPEF goes in ahead of
# the SDC, whose port delays count from the mean clock arrival that the parasitics give.
set ::clock_tree_built 1
read_spef $::env(SPEF)
read_constraints $::env(SDC_FILES)

set delay [dict get {setup max hold min} $::env(CHECK)]
set out_file $::env(OUT)
file delete -force $out_file
set out [open $out_file.tmp w]
puts $out "session\t$::env(MODE)\t$::env(CORNER)\t$::env(CHECK)"
puts $out "database\t$::env(DB)"
puts $out "parasitics\t$::env(SPEF)"

# WORST AND TOTAL SLACK
puts $out [format "wns\t%.4f" [worst_slack -$delay]]
puts $out [format "tns\t%.4f" [total_negative_slack -$delay]]

# PLACES AND CLOCKS
# Locations are pin centres in um. A macro has one clock pin for each port, and a data
# pin belongs to the port whose number ends its name (dout1 to clk1).
proc pin_place {pin} {
  if {[get_property $pin is_port]} {
    set box [[sta::sta_to_db_port [$pin port]] getBBox]
  } else {
    set box [[sta::sta_to_db_pin $pin] getBBox]
  }
  list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

proc clock_pin {pin} {
  if {[get_property $pin is_port]} {
    return ""
  }
  set clocks [get_pins -of_objects [get_cells -of_objects $pin] -filter is_clock]
  if {[llength $clocks] > 1 && [regexp {^[A-Za-z_]+([0-9]+)} [get_property $pin lib_pin_name] -> port]} {
    set clocks [lmap clock $clocks {
      if {![string match "*$port" [get_property $clock lib_pin_name]]} continue
      set clock
    }]
  }
  if {[llength $clocks] != 1} {
    error "paths: [get_full_name $pin] has [llength $clocks] clock pins to choose from"
  }
  return [lindex $clocks 0]
}

proc clock_arrival {pin edge} {
  set clock [clock_pin $pin]
  if {$clock eq ""} {
    return port
  }
  set arrival [get_property $clock arrival_${edge}_rise]
  if {![string is double -strict $arrival] || abs($arrival) > 1e6} {
    error "paths: [get_full_name $clock] has no clock arrival"
  }
  format %.4f $arrival
}

# WORST PATHS
# One path for each endpoint, the three worst over every path group.
set ends [find_timing_paths -path_delay $delay -group_path_count 3 -endpoint_path_count 1 -sort_by_slack]
if {[llength $ends] < 3} {
  error "paths: only [llength $ends] $::env(CHECK) paths found"
}
set launch_edge $delay
set capture_edge [expr {$delay eq "max" ? "min" : "max"}]
set rank 0
foreach end [lrange $ends 0 2] {
  incr rank
  set points [get_property $end points]
  set pins [lmap point $points {get_property $point pin}]
  set arrivals [lmap point $points {get_property $point arrival}]
  set start_pin [lindex $pins 0]
  set end_pin [lindex $pins end]
  set role [$end check_role]
  if {[$end is_path_delay]} {
    append role " (max delay)"
  }

  # Levels count the cell arcs. The distance is the Manhattan length of the net hops
  # from pin to pin, so a path that leaves its region and comes back shows in it.
  set levels 0
  set distance 0
  set xs {}
  for {set index 0} {$index < [llength $pins]} {incr index} {
    set pin [lindex $pins $index]
    lassign [pin_place $pin] x y
    lappend xs $x
    if {$index > 0} {
      set previous [lindex $pins $index-1]
      if {![get_property $pin is_port] && ![get_property $previous is_port] &&
          [get_full_name [get_cells -of_objects $pin]] eq [get_full_name [get_cells -of_objects $previous]]} {
        incr levels
      } else {
        set distance [expr {$distance + abs($x - $last_x) + abs($y - $last_y)}]
      }
    }
    set last_x $x
    set last_y $y
  }

  # The data time runs from the launching clock pin, or from the port's arrival, which
  # holds its input delay.
  set launch [clock_arrival $start_pin $launch_edge]
  set capture [clock_arrival $end_pin $capture_edge]
  set data_start [expr {$launch eq "port" ? [lindex $arrivals 0] : $launch}]
  lassign [pin_place $start_pin] start_x start_y
  lassign [pin_place $end_pin] end_x end_y
  puts $out [join [list path $rank [format %.4f [get_property $end slack]] $role \
    [get_full_name $start_pin] [get_full_name $end_pin] \
    [microns $start_x] [microns $start_y] [region_of $start_x $start_y] \
    [microns $end_x] [microns $end_y] [region_of $end_x $end_y] \
    $launch $capture [format %.4f [expr {[lindex $arrivals end] - $data_start}]] $levels [microns $distance] \
    [microns [tcl::mathfunc::min {*}$xs]] [microns [tcl::mathfunc::max {*}$xs]]] \t]
}

close $out
file rename -force $out_file.tmp $out_file
