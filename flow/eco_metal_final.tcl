source [file join [file dirname [info script]] settings.tcl]
source $::env(GRADE_SETTINGS)
source $::env(PNR_HOOKS)
foreach lef $::env(LEF_FILES) {
  read_lef $lef
}
read_def $::env(RESULTS)/final.def
set block [ord::get_db_block]

# CHECKS
set antennas [check_antennas]
if {$antennas > 0} {
  error "eco: $antennas antenna violations in the spliced layout"
}
check_routed_wiring

# SAVE
write_db $::env(RESULTS)/final.odb
