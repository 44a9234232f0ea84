# The routed design's parasitics, extracted as sign-off extracts them: the rules' first
# model, and the cut resistances of the layout's wire values (kilohms there, ohms here).
foreach lef $::env(LEF_FILES) {
  read_lef $lef
}
read_def $::env(DEF)

if {[file isfile $::env(WIRE_RC)]} {
  source $::env(WIRE_RC)
  foreach {via resistance} $kit_vias {
    [[ord::get_db_tech] findLayer $via] setResistance [expr {$resistance * 1000.0}]
  }
}

define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(RULES)
write_spef $::env(SPEF)
