# Clock leaves of a routed design at one corner: for each net of the clock tree that
# drives a register or SRAM clock pin, its driver, the branch it belongs to (the ungated
# clock or the clock gate above it), its sinks, its routed wire length and the worst
# transition at its sinks. One corner is loaded, as sign-off loads one.
#
# The table is tab-separated, one leaf a line:
#   net driver master branch sinks other_loads wire_um load_ff slew_ps x_um y_um
# where x and y are the mean of the sinks' locations.
foreach name {DB LIB_FILES SDC_FILES SPEF CORNER OUT} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    error "clock_leaves: $name is not set"
  }
}
foreach file [concat $::env(DB) $::env(LIB_FILES) $::env(SDC_FILES) $::env(SPEF)] {
  if {![file readable $file]} {
    error "clock_leaves: cannot read $file"
  }
}

foreach lib $::env(LIB_FILES) {
  read_liberty $lib
}
read_db $::env(DB)
set ::clock_tree_built 1
foreach sdc $::env(SDC_FILES) {
  read_sdc $sdc
}
read_spef $::env(SPEF)

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set clock_port [$block findBTerm clk]
if {$clock_port eq "NULL" || [$clock_port getNet] eq "NULL"} {
  error "clock_leaves: no clk port net"
}

# TREE WALK
# Buffers and inverters pass the branch on; a clock gate starts a branch of its own;
# a register's or SRAM's clock pin is a sink.
proc is_sink {iterm} {
  set master [[$iterm getInst] getMaster]
  if {[$master isBlock]} {
    return [string match -nocase "clk*" [[$iterm getMTerm] getName]]
  }
  return [expr {[[$iterm getMTerm] getName] eq "CLK" && ![regexp {__s?dlclkp_} [$master getName]]}]
}

set pending [list [list [$clock_port getNet] clk]]
set leaves {}
set seen [dict create]
while {[llength $pending] > 0} {
  lassign [lindex $pending 0] net branch
  set pending [lrange $pending 1 end]
  if {[dict exists $seen [$net getName]]} {
    continue
  }
  dict set seen [$net getName] 1
  set sinks {}
  set others 0
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    set master_name [[$inst getMaster] getName]
    if {[is_sink $iterm]} {
      lappend sinks $iterm
    } elseif {[regexp {__s?dlclkp_} $master_name]} {
      if {[[$iterm getMTerm] getName] eq "CLK"} {
        lappend pending [list [[$inst findITerm GCLK] getNet] [$inst getName]]
      } else {
        incr others
      }
    } elseif {[regexp {__(clkbuf|buf|clkinv|inv)_} $master_name]} {
      foreach out [$inst getITerms] {
        if {[$out isOutputSignal] && [$out getNet] ne "NULL"} {
          lappend pending [list [$out getNet] $branch]
        }
      }
    } else {
      incr others
    }
  }
  if {[llength $sinks] > 0} {
    lappend leaves [list $net $branch $sinks $others]
  }
}
if {[llength $leaves] == 0} {
  error "clock_leaves: no leaf found below clk"
}

# FIGURES
proc pin_slew {pin} {
  set worst 0.0
  foreach property {slew_max_rise slew_max_fall} {
    set value [get_property $pin $property]
    if {$value eq "" || ![string is double $value]} {
      error "clock_leaves: no $property at [get_full_name $pin]"
    }
    set worst [expr {max($worst, $value)}]
  }
  return $worst
}

set out [open $::env(OUT) w]
set count 0
foreach leaf $leaves {
  lassign $leaf net branch sinks others
  set driver "-"
  set master "-"
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      set driver [[$iterm getInst] getName]
      set master [[[$iterm getInst] getMaster] getName]
    }
  }
  set wire [$net getWire]
  if {$wire eq "NULL"} {
    error "clock_leaves: [$net getName] has no routed wire"
  }
  set length [expr {[$wire getLength] / double($dbu)}]
  set slew 0.0
  set xs 0
  set ys 0
  foreach iterm $sinks {
    set pin [get_pins -quiet "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"]
    if {$pin eq ""} {
      error "clock_leaves: no timing pin for [[$iterm getInst] getName]"
    }
    set slew [expr {max($slew, [pin_slew $pin])}]
    set box [[$iterm getInst] getBBox]
    incr xs [expr {([$box xMin] + [$box xMax]) / 2}]
    incr ys [expr {([$box yMin] + [$box yMax]) / 2}]
  }
  set sta_net [get_nets -quiet [$net getName]]
  set load [expr {$sta_net eq "" ? -1 : [[lindex $sta_net 0] capacitance [sta::cmd_corner] max]}]
  set n [llength $sinks]
  puts $out [join [list [$net getName] $driver $master $branch $n $others [format %.1f $length] \
    [format %.1f [expr {$load * 1e15}]] [format %.1f [expr {$slew * 1e3}]] \
    [format %.1f [expr {$xs / double($n) / $dbu}]] [format %.1f [expr {$ys / double($n) / $dbu}]]] "\t"]
  incr count
}
close $out
puts "clock_leaves: $::env(CORNER) $count leaves written to $::env(OUT)"
