set ::clock_tree_built 1
source [file join [file dirname [info script]] setup.tcl]
source $flow_dir/settings_post_place.tcl

# FILL
# Plain fill cells carry no metal but their rails, so they go in after routing.
filler_placement $fill_masters
global_connect
check_placement
require_supplies [list $power_net $ground_net]
require_unique_names

# SAVE
# The database and DEF are written before any extraction.
write_db $::env(RESULTS)/final.odb
write_def $::env(RESULTS)/final.def
write_verilog -remove_cells [concat $tap_master $fill_masters] $::env(RESULTS)/final.v
