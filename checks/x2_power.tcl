set out $::env(OUT)
source $out/settings.tcl

# LIBRARIES AND LAYOUT
foreach lib $::env(LIB_FILES) {
  read_liberty $lib
}
read_db $::env(DB)
read_spef $::env(SPEF)
read_sdc $::env(SDC)

# ACTIVITY
read_vcd -scope $::env(VCD_SCOPE) $::env(VCD)
report_activity_annotation

# POWER
report_power -digits 4

# MACRO ESTIMATE
# The grid analysis takes an instance power in place of the computed one, so each macro
# gets its Liberty power at this activity plus the estimate for full read rate.
set macros [get_cells -filter "ref_name == $macro_master" *]
puts "macro count [llength $macros]"
foreach inst $macros {
  set name [get_full_name $inst]
  report_power -instances $inst -digits 6 > $out/macro.rpt
  set report [open $out/macro.rpt]
  set liberty_w ""
  foreach line [split [read $report] "\n"] {
    if {[regexp {^\s*(\S+)\s+(\S+)\s+(\S+)\s+([0-9.eE+-]+)\s+\S} $line -> internal switching leakage total]} {
      set liberty_w $total
    }
  }
  close $report
  if {$liberty_w eq ""} {
    error "no power figure for macro $name"
  }
  set power_w [expr {$liberty_w + $macro_extra_mw * 1e-3}]
  set_pdnsim_inst_power -inst $name -power $power_w
  puts [format "macro %s liberty_mw %.4f grid_mw %.4f" $name [expr {$liberty_w * 1e3}] [expr {$power_w * 1e3}]]
}

# STATIC IR DROP
set_pdnsim_net_voltage -net VPWR -voltage $supply_v
set_pdnsim_net_voltage -net VGND -voltage 0.0
foreach net {VPWR VGND} {
  analyze_power_grid -net $net -vsrc $out/$net.vsrc -voltage_file $out/$net.voltage.csv
}
