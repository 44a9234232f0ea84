foreach lib $::env(LIBS) { read_liberty $lib }
read_db $::env(DB)
set ::clock_tree_built 1
read_sdc $::env(SDC)
read_spef $::env(SPEF)

# WORST ROOT PATH
# FROM, THROUGH and TO take pin patterns, to read a given path of another layout against
# this one.
set to_pins [get_pins {u_line_sum.partial[*/D u_line_sum.root_fraction[*/D}]
if {[info exists ::env(TO)]} { set to_pins [get_pins $::env(TO)] }
if {[llength $to_pins] == 0} {
  puts "root_path: no endpoints"
  exit 1
}
set path_options {}
foreach {variable option} {FROM -from THROUGH -through} {
  if {[info exists ::env($variable)]} {
    set matched [get_pins $::env($variable)]
    if {[llength $matched] == 0} {
      puts "root_path: no pins for $variable"
      exit 1
    }
    lappend path_options $option $matched
  }
}
report_checks -path_delay max {*}$path_options -to $to_pins -fields {capacitance slew fanout input_pins} -digits 3

# STAGE PLACEMENT
# Every driver of the data path with its origin, the routed length of its net and the
# point where the path leaves that net.
set path_end [lindex [find_timing_paths -path_delay max {*}$path_options -to $to_pins] 0]
if {$path_end eq ""} {
  puts "root_path: no path"
  exit 1
}
set pins [lreverse [[$path_end path] pins]]
set start 0
for {set index 0} {$index < [llength $pins]} {incr index} {
  if {[get_property [lindex $pins $index] is_register_clock]} { set start [expr {$index + 1}] }
}

set microns [expr {double([[ord::get_db_block] getDbUnitsPerMicron])}]
puts [format "%-38s %-26s %-18s %6s %7s %-18s %7s" Driver Cell Origin Fanout Wire Load Reach]
for {set index $start} {$index < [llength $pins] - 1} {incr index} {
  set pin [lindex $pins $index]
  if {[get_property $pin direction] ne "output"} { continue }
  set load [lindex $pins [expr {$index + 1}]]
  set driver_term [sta::sta_to_db_pin $pin]
  set load_term [sta::sta_to_db_pin $load]
  set inst [$driver_term getInst]
  lassign [$inst getLocation] x y
  set net [$driver_term getNet]
  set wire [$net getWire]
  set length [expr {$wire eq "NULL" ? 0.0 : [$wire getLength] / $microns}]
  lassign [$driver_term getAvgXY] found driver_x driver_y
  lassign [$load_term getAvgXY] found load_x load_y
  set reach [expr {(abs($load_x - $driver_x) + abs($load_y - $driver_y)) / $microns}]
  puts [format "%-38s %-26s %-18s %6d %7.1f %-18s %7.1f" [get_full_name $pin] [[$inst getMaster] getName] \
    [format "(%.1f, %.1f)" [expr {$x / $microns}] [expr {$y / $microns}]] [expr {[llength [$net getITerms]] - 1}] \
    $length [format "(%.1f, %.1f)" [expr {$load_x / $microns}] [expr {$load_y / $microns}]] $reach]
}
