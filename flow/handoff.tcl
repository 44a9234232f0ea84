# One corner is loaded per session. With several loaded, the fast view takes on timing of
# the slow corner, which can hide hold misses at the top.
foreach name {DB LIB_FILES SDC_FILES SPEF LIBRARY OUT} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    error "handoff: $name is not set"
  }
}
foreach file [concat $::env(DB) $::env(LIB_FILES) $::env(SDC_FILES) $::env(SPEF)] {
  if {![file readable $file]} {
    error "handoff: cannot read $file"
  }
}

# DESIGN
foreach lib $::env(LIB_FILES) {
  read_liberty $lib
}
read_db $::env(DB)
set block [ord::get_db_block]
set design [$block getName]

# CONSTRAINTS
# The SDC has no set_driving_cell, because the model would count the driver of the clock
# port into every arc and the top adds its own. The mode's case analysis on scan_en and
# test_mode is fixed into the model.
source [file join [file dirname [info script]] checks.tcl]
set ::clock_tree_built 1
read_constraints $::env(SDC_FILES)
set_propagated_clock [all_clocks]

# PARASITICS
read_spef $::env(SPEF)

# TIMING MODEL
report_worst_slack -max -digits 3
report_worst_slack -min -digits 3
write_timing_model -library_name $::env(LIBRARY) -cell_name $design $::env(OUT)
