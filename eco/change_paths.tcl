foreach lib $::env(LIBS) { read_liberty $lib }
read_db $::env(DB)
set ::clock_tree_built 1
read_sdc $::env(SDC)
read_spef $::env(SPEF)

# PINS AND NETS OF THE CHANGE
# The worst path through each pin that the change connects, and through the driver of
# each net that gains a load, in the layout given, against the flow constraints.
set check $::env(CHECK)
set block [ord::get_db_block]
proc pin_slack {name} {
  global check
  set found [get_pins -quiet $name]
  if {[llength $found] != 1} {
    puts "change_paths: the timer finds no pin $name"
    exit 1
  }
  set slack [get_property $found slack_$check]
  return [expr {$slack > 1e20 ? "none" : [format %.3f $slack]}]
}

set nets {}
set file [open $::env(EDITS)]
foreach line [split [string trim [read $file]] \n] {
  lassign [split $line] action net instance pin
  if {$action ne "add"} {
    continue
  }
  if {[$block findInst $instance] eq "NULL"} {
    puts "change_paths: no instance $instance"
    exit 1
  }
  puts [format "pin %-52s %s %s" $instance/$pin $check [pin_slack $instance/$pin]]
  if {![string match eco*_* $net] && [lsearch -exact $nets $net] < 0} {
    lappend nets $net
  }
}
close $file

foreach name $nets {
  set net [$block findNet $name]
  if {$net eq "NULL"} {
    puts "change_paths: no net $name"
    exit 1
  }
  set drivers [lmap iterm [$net getITerms] {expr {[$iterm isOutputSignal] ? $iterm : [continue]}}]
  if {[llength $drivers] != 1} {
    puts "change_paths: $name has [llength $drivers] drivers"
    exit 1
  }
  set iterm [lindex $drivers 0]
  set driver [[$iterm getInst] getName]/[[$iterm getMTerm] getName]
  puts [format "net %-52s %s %s (driver %s)" $name $check [pin_slack $driver] $driver]
}
