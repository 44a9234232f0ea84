source [file join [file dirname [info script]] setup.tcl]
require_constrained

# OUTLINE
set site_object [[lindex [[ord::get_db] getLibs] 0] findSite $site]
set site_width [ord::dbu_to_microns [$site_object getWidth]]
set row_height [ord::dbu_to_microns [$site_object getHeight]]
set core_width [expr {$core_sites * $site_width}]
set core_height [expr {$core_rows * $row_height}]
set core_x [expr {$margin_sites * $site_width}]
set core_y [expr {$margin_rows * $row_height}]
set die_width [expr {$core_width + 2 * $core_x}]
set die_height [expr {$core_height + 2 * $core_y}]
initialize_floorplan -site $site \
  -die_area [list 0 0 $die_width $die_height] \
  -core_area [list $core_x $core_y [expr {$core_x + $core_width}] [expr {$core_y + $core_height}]]

make_tracks li1 -x_offset 0.23 -x_pitch 0.46 -y_offset 0.17 -y_pitch 0.34
make_tracks met1 -x_offset 0.17 -x_pitch 0.34 -y_offset 0.17 -y_pitch 0.34
make_tracks met2 -x_offset 0.23 -x_pitch 0.46 -y_offset 0.23 -y_pitch 0.46
make_tracks met3 -x_offset 0.34 -x_pitch 0.68 -y_offset 0.34 -y_pitch 0.68
make_tracks met4 -x_offset 0.46 -x_pitch 0.92 -y_offset 0.46 -y_pitch 0.92
make_tracks met5 -x_offset 1.70 -x_pitch 3.40 -y_offset 1.70 -y_pitch 3.40
set_routing_layers -signal $signal_layers

# MACROS
# Banks are found by master and ordered by the index in their instance names. Each row
# holds row_banks of them west to east, and the rows stand column for column from south
# to north.
set banks {}
foreach inst [block_instances] {
  if {[[$inst getMaster] getName] eq $sram_master} {
    lappend banks [list [bank_index $inst] $inst]
  }
}
set banks [lmap pair [lsort -integer -index 0 $banks] {lindex $pair 1}]
set bank_count [expr {$row_banks * $macro_rows}]
if {[llength $banks] != $bank_count} {
  error "macros: found [llength $banks] instances of $sram_master, not $bank_count"
}

# Under R90 the macro's LEF height becomes its width.
set sram [[lindex $banks 0] getMaster]
set macro_width [ord::dbu_to_microns [$sram getHeight]]
set macro_height [ord::dbu_to_microns [$sram getWidth]]
set row_length [expr {$row_banks * $macro_width + ($row_banks - 2) * $channel_width + $central_channel_width}]
set end_region [expr {($core_width - $row_length) / 2}]
if {$end_region < $channel_width / 2} {
  error "macros: the row of banks and channels is $row_length um, too long for the core"
}

# A single row is centred on the core and moved by macro_row_shift. Several rows stand
# where macro_row_ys puts their south edges, which must already lie on the pin grid.
lassign $macro_y_grid pitch offset
set row_ys {}
for {set row 0} {$row < $macro_rows} {incr row} {
  if {[llength $macro_row_ys] == 0} {
    set macro_y [expr {$core_y + ($core_height - $macro_height) / 2 + $macro_row_shift}]
    set macro_y [expr {floor(($macro_y - $offset) / $pitch) * $pitch + $offset}]
    set macro_y [expr {round($macro_y * 1000) / 1000.0}]
  } else {
    set macro_y [lindex $macro_row_ys $row]
    set steps [expr {($macro_y - $offset) / $pitch}]
    if {abs($steps - round($steps)) > 1e-6} {
      error "macros: row $row at y $macro_y um is off the grid of $pitch um from $offset um"
    }
  }
  lappend row_ys $macro_y
}

set row_channels {}
for {set row 0} {$row < $macro_rows} {incr row} {
  set macro_y [lindex $row_ys $row]
  set macro_top [expr {$macro_y + $macro_height}]
  set x [expr {$core_x + $end_region}]
  set channels {}
  for {set column 0} {$column < $row_banks} {incr column} {
    set inst [lindex $banks [expr {$row * $row_banks + $column}]]
    set x [expr {$core_x + round(($x - $core_x) / $site_width) * $site_width}]
    set x [expr {round($x * 1000) / 1000.0}]
    place_macro -macro_name [$inst getName] -location [list $x $macro_y] -orientation $macro_orientation -exact
    $inst setPlacementStatus FIRM
    set west [expr {$x + $macro_width}]
    if {$column == $central_channel_after_bank} {
      set x [expr {$west + $central_channel_width}]
    } else {
      set x [expr {$west + $channel_width}]
    }
    if {$column < $row_banks - 1} {
      lappend channels [list $west $x]
    }
  }
  lappend row_channels $channels
  puts [format "macros: row at y %.2f to %.2f um, end regions %.2f um" $macro_y $macro_top $end_region]
}
require_legal_macros

# ROWS AND TAPS
tapcell -distance $tap_distance -tapcell_master $tap_master \
  -halo_width_x $macro_halo -halo_width_y $macro_halo -row_min_width $row_min_width

# BLOCKAGES
# Soft blockages keep the placer out of each channel's ends, where the buses turn in
# from the strips. Repair buffers may still go there.
foreach macro_y $row_ys channels $row_channels {
  set macro_top [expr {$macro_y + $macro_height}]
  foreach channel $channels {
    lassign $channel west east
    set west [ord::microns_to_dbu [expr {$west + $macro_halo}]]
    set east [ord::microns_to_dbu [expr {$east - $macro_halo}]]
    foreach {bottom top} [list $macro_y [expr {$macro_y + $mouth_depth}] [expr {$macro_top - $mouth_depth}] $macro_top] {
      set blockage [odb::dbBlockage_create $block $west [ord::microns_to_dbu $bottom] $east [ord::microns_to_dbu $top]]
      $blockage setSoft
    }
  }
}

# SCAN FLOPS
source $flow_dir/scan_replace.tcl

# PIN REGISTERS
# Port 1's address pins wrap the macro's north corners, so the registers that drive them
# are held in the north strip above the macro. Port 0's address, select and mask pins face
# south and east, so their registers are held in the south strip under the macro's
# south-east half. Regions are made after the scan flops, which are new instances.
proc pin_drivers {inst patterns} {
  set drivers {}
  foreach iterm [$inst getITerms] {
    set pin [[$iterm getMTerm] getName]
    if {[$iterm getNet] eq "NULL" || ![regexp "^($patterns)" $pin]} {
      continue
    }
    foreach other [[$iterm getNet] getITerms] {
      if {[$other isOutputSignal]} {
        lappend drivers [$other getInst]
      }
    }
  }
  return [lsort -unique $drivers]
}

proc hold_in_region {name box instances} {
  set region [odb::dbRegion_create [ord::get_db_block] $name]
  odb::dbBox_create $region {*}[lmap value $box {ord::microns_to_dbu $value}]
  set group [odb::dbGroup_create $region $name]
  foreach inst $instances {
    $group addInst $inst
  }
}

for {set bank 0} {$bank < [llength $banks]} {incr bank} {
  set inst [lindex $banks $bank]
  set macro_y [lindex $row_ys [expr {$bank / $row_banks}]]
  set macro_top [expr {$macro_y + $macro_height}]
  set box [$inst getBBox]
  set west [ord::dbu_to_microns [$box xMin]]
  set east [ord::dbu_to_microns [$box xMax]]
  hold_in_region bank${bank}_port1 \
    [list $west [expr {$macro_top + $macro_halo}] $east [expr {$macro_top + $macro_halo + $pin_strip_depth}]] \
    [pin_drivers $inst {addr1|csb1}]
  hold_in_region bank${bank}_port0 \
    [list [expr {($west + $east) / 2}] [expr {$macro_y - $macro_halo - $pin_strip_depth}] $east [expr {$macro_y - $macro_halo}]] \
    [pin_drivers $inst {addr0|csb0|web0|wmask0}]
}

# POWER AND PINS
source $flow_dir/power.tcl
source $flow_dir/pins.tcl
require_supplies [list $power_net $ground_net] -floorplanning

# SAVE
write_db $::env(RESULTS)/floorplan.odb
write_def $::env(RESULTS)/floorplan.def
