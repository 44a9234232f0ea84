set flow_dir [file dirname [file normalize [info script]]]
source $flow_dir/settings.tcl
# The settings that differ between speed grades come last and take precedence.
source $::env(GRADE_SETTINGS)
source $::env(PNR_HOOKS)
source $flow_dir/checks.tcl

# LIBRARIES
# Stages behind the clock tree repair and report both corners. The SRAM's run-time view
# is its only view, so it stands in both.
if {[info exists ::env(FAST_LIB_FILES)]} {
  define_corners slow fast
  foreach lib $::env(LIB_FILES) {
    read_liberty -corner slow $lib
  }
  foreach lib $::env(FAST_LIB_FILES) {
    read_liberty -corner fast $lib
  }
} else {
  foreach lib $::env(LIB_FILES) {
    read_liberty $lib
  }
}

# DESIGN
if {[info exists ::env(DB)]} {
  read_db $::env(DB)
} else {
  foreach lef $::env(LEF_FILES) {
    read_lef $lef
  }
  read_verilog $::env(NETLIST)
  link_design $design
}
set block [ord::get_db_block]
set tech [ord::get_db_tech]

# CONSTRAINTS
# A timing session of the routed design reads them only after its SPEF, so that the port
# budgets count from the mean arrival of the extracted tree, as at sign-off.
if {![info exists ::constraints_after_parasitics]} {
  read_constraints $::env(SDC_FILES)
}
set_dont_use $dont_use

# PARASITICS
# Layer values come from the platform unless the layout names its own. Estimates average
# the first horizontal and vertical layers above the rails, because met1 alone overstates
# resistance on long buses.
source $::env(PLATFORM_DIR)/setRC.tcl
if {$wire_rc_file ne ""} {
  source [file join $flow_dir $wire_rc_file]
}
set_wire_rc -signal -layers {met2 met3}
set_wire_rc -clock -layers {met3 met4}

# ROUTED EXTRACTION
# With routed_extractor set, the design goes out as DEF and that tool extracts it with the
# same rules and cut resistances (flow/extract.tcl).
proc extract_routed {rules spef} {
  global routed_extractor flow_dir wire_rc_file
  if {$routed_extractor eq ""} {
    extract_parasitics -ext_model_file $rules
    write_spef $spef
    return
  }
  write_def $spef.def
  exec env DEF=$spef.def RULES=$rules SPEF=$spef WIRE_RC=[file join $flow_dir $wire_rc_file] \
    $routed_extractor -no_init -no_splash -exit $flow_dir/extract.tcl >@ stdout 2>@ stderr
  file delete $spef.def
}
