set ::clock_tree_built 1
source [file join [file dirname [info script]] setup.tcl]
source $flow_dir/settings_post_place.tcl
set_routing_layers -signal $signal_layers -clock $signal_layers

# DETAILED ROUTE
detailed_route -output_drc $::env(RESULTS)/droute-drc.rpt -bottom_routing_layer met1 -top_routing_layer met4 -verbose 1
check_antennas
check_routed_wiring

# SAVE
# The database and DEF are written before any extraction.
write_db $::env(RESULTS)/route.odb
write_def $::env(RESULTS)/route.def
