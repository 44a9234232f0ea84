foreach lib $::env(LIBS) { read_liberty $lib }
if {[info exists ::env(DB)]} {
  read_db $::env(DB)
  set ::clock_tree_built 1
  read_sdc $::env(SDC)
  read_spef $::env(SPEF)
} else {
  read_verilog $::env(NETLIST)
  link_design $::env(TOP)
  read_sdc $::env(SDC)
}

# ROOT AND RUNNING MAXIMUM
# A slack here is against the flow constraints, with ideal clocks: the 9.0 ns bound
# where they set it (83.3 MHz grade), else the period. The double-rate derivative's
# north row has a root of its own.
set groups {
  root {u_line_sum.partial[*/D u_line_sum.root_fraction[*/D g_north_tree.u_line_sum.partial[*/D}
  running_maximum {u_run_max.held[*/D u_run_max.maximum[*/D u_run_max.maximum[*/DE u_run_max.maximum_time[*/D u_run_max.maximum_time[*/DE}
}
foreach {group patterns} $groups {
  set pins [get_pins -quiet $patterns]
  if {[llength $pins] == 0} {
    puts "root_slack: no pins for $group"
    exit 1
  }
  set worst ""
  foreach pin $pins {
    set slack [get_property $pin slack_max]
    if {$worst eq "" || $slack < $worst} { set worst $slack }
  }
  puts [format "%-16s %3d endpoints, worst slack %.2f ns" $group [llength $pins] $worst]
}
