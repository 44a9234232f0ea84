source [file join [file dirname [info script]] setup.tcl]
set_routing_layers -signal $signal_layers

# CENTRAL CHANNEL
# The central channel, the widest gap in each macro row, holds the tree root, running
# maximum and peak search, and the late changes add cells there, so the global placer
# sees a density cap over it. The cap goes again afterwards, because a partial blockage
# cannot be soft in DEF and the legalizer would then refuse the taps under it.
set halo [ord::microns_to_dbu $macro_halo]
set mouth [ord::microns_to_dbu $mouth_depth]
set caps {}
foreach row_y [lsort -integer -unique [lmap inst [block_instances] {[$inst getBBox] yMin}]] {
  set macros [lsort -integer -index 1 [lmap inst [block_instances] {
    if {[[$inst getBBox] yMin] != $row_y} continue
    list $inst [[$inst getBBox] xMin]
  }]]
  set widest 0
  for {set i 1} {$i < [llength $macros]} {incr i} {
    set west [[lindex $macros $i-1 0] getBBox]
    set east [[lindex $macros $i 0] getBBox]
    if {[$east xMin] - [$west xMax] > $widest} {
      set widest [expr {[$east xMin] - [$west xMax]}]
      set channel [list [$west xMax] [$west yMin] [$east xMin] [$west yMax]]
    }
  }
  lassign $channel west bottom east top
  set cap [odb::dbBlockage_create $block [expr {$west + $halo}] [expr {$bottom + $mouth}] \
    [expr {$east - $halo}] [expr {$top - $mouth}]]
  $cap setMaxDensity $central_density
  lappend caps $cap
}

# GLOBAL PLACEMENT
global_placement -timing_driven -density $place_density -random_seed $place_seed
foreach cap $caps {
  odb::dbBlockage_destroy $cap
}

# SPARE CELLS
if {[llength $spare_cells] > 0} {
  source $flow_dir/spares.tcl
}

# SCAN CHAINS
source $flow_dir/scan_stitch.tcl
require_constrained

# REPAIR
estimate_parasitics -placement
buffer_ports
repair_design

# DETAILED PLACEMENT
# A tie cell abutting some cells breaks the n-well spacing rule (npc.2), so it keeps a site free on each side.
set_placement_padding -masters $tie_master -left 1 -right 1
detailed_placement
check_placement
global_connect
require_supplies [list $power_net $ground_net]

# SAVE
write_db $::env(RESULTS)/place.odb
write_def $::env(RESULTS)/place.def
write_verilog -remove_cells [list $tap_master] $::env(RESULTS)/place.v

source $flow_dir/reports.tcl
