# One corner is loaded at a time, as sign-off does, because with several corners in one
# session the arrival properties give the worst over all of them.
foreach name {DB LIB_FILES SDC_FILES SPEF CORNER OUT MAX_SKEW} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    error "clock_tree: $name is not set"
  }
}
foreach file [concat $::env(DB) $::env(LIB_FILES) $::env(SDC_FILES) $::env(SPEF)] {
  if {![file readable $file]} {
    error "clock_tree: cannot read $file"
  }
}

# DESIGN
foreach lib $::env(LIB_FILES) {
  read_liberty $lib
}
read_db $::env(DB)
set ::clock_tree_built 1
foreach sdc $::env(SDC_FILES) {
  read_sdc $sdc
}
read_spef $::env(SPEF)

# ARRIVALS
# Late rising arrivals at the clock pins of flops and SRAMs. Clock gates are part of the
# tree, not its sinks.
proc arrivals {pins} {
  set found {}
  foreach pin $pins {
    set arrival [get_property $pin arrival_max_rise]
    if {$arrival eq "" || ![string is double $arrival] || abs($arrival) > 1e6} {
      error "clock_tree: [get_full_name $pin] has no clock arrival"
    }
    lappend found [list [get_full_name $pin] $arrival]
  }
  return $found
}

set flops [arrivals [all_registers -edge_triggered -clock_pins]]
set macro_pins {}
set masters [lsort -unique [lmap inst [[ord::get_db_block] getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  [$inst getMaster] getName
}]]
foreach master $masters {
  foreach cell [get_cells * -filter "ref_name == $master"] {
    lappend macro_pins {*}[get_pins -of_objects $cell -filter is_clock]
  }
}
set macros [arrivals $macro_pins]
if {[llength $flops] == 0 || [llength $macros] == 0} {
  error "clock_tree: found [llength $flops] flop and [llength $macros] SRAM clock pins"
}

proc summary {pins} {
  set times [lmap pin $pins {lindex $pin 1}]
  set low [tcl::mathfunc::min {*}$times]
  set high [tcl::mathfunc::max {*}$times]
  set mean [expr {[tcl::mathop::+ {*}$times] / [llength $times]}]
  return [list $low $mean $high]
}

lassign [summary $flops] flop_low flop_mean flop_high
if {$flop_low <= 0.0} {
  error "clock_tree: flops clocked at [format %.3f $flop_low] ns, so the clock is ideal or has no tree"
}
lassign [summary $macros] macro_low macro_mean macro_high
set sorted [lsort -real -index 1 $flops]
set earliest [lindex $sorted 0 0]
set latest [lindex $sorted end 0]

if {$flop_high - $flop_low > $::env(MAX_SKEW)} {
  error [format "clock_tree: skew %.3f ns at %s, more than %.3f ns" [expr {$flop_high - $flop_low}] $::env(CORNER) $::env(MAX_SKEW)]
}

# RESULT
# Times in ns: insertion delay of the flops (least, mean, most), their skew, and the
# SRAM clock pins' least and most insertion delay.
set out [open $::env(OUT) w]
puts $out [format "%s\t%d\t%.3f\t%.3f\t%.3f\t%.3f\t%d\t%.3f\t%.3f\t%s\t%s" $::env(CORNER) \
  [llength $flops] $flop_low $flop_mean $flop_high [expr {$flop_high - $flop_low}] \
  [llength $macros] $macro_low $macro_high $earliest $latest]
close $out
puts [format "clock_tree: %s flops %.3f to %.3f ns (skew %.3f ns), SRAMs %.3f to %.3f ns" $::env(CORNER) \
  $flop_low $flop_high [expr {$flop_high - $flop_low}] $macro_low $macro_high]
