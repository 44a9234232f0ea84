set ::clock_tree_built 1
source [file join [file dirname [info script]] setup.tcl]

# WIRE VALUES
# The platform's or the kit's, whatever the layout's settings name.
if {$::env(RC) eq "platform"} {
  source $::env(PLATFORM_DIR)/setRC.tcl
} elseif {$::env(RC) eq "kit"} {
  source $flow_dir/kit_rc.tcl
} else {
  error "rc_compare: RC is $::env(RC), not platform or kit"
}

# EXTRACTION
extract_parasitics -ext_model_file $::env(PDK_ROOT)/sky130A/libs.tech/openlane/rules.openrcx.sky130A.$::env(RULES).calibre
write_spef $::env(OUT).spef
read_spef $::env(OUT).spef

# ENDPOINT SLACKS
set property [expr {$::env(CHECK) eq "setup" ? "slack_max" : "slack_min"}]
set in [open $::env(ENDPOINTS)]
set out [open $::env(OUT) w]
while {[gets $in name] >= 0} {
  set object [get_pins -quiet $name]
  if {[llength $object] == 0} {
    set object [get_ports -quiet $name]
  }
  if {[llength $object] != 1} {
    error "rc_compare: no single pin or port $name"
  }
  puts $out "$name\t[format %.4f [get_property $object $property]]"
}
close $in
close $out
file delete $::env(OUT).spef
