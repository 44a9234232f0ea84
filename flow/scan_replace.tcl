# SCAN FLOPS
# Every flop takes the scan flop of the same drive, whose name adds an s in front of the
# function (dfrtp_1 becomes sdfrtp_1). The database swaps masters only between cells with
# the same pins, so each flop is made anew under its name and joined to its nets. Scan
# inputs stay open until the chains are stitched.
set swapped 0
set missing {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {![regexp {^(sky130_fd_sc_hd__)(e?df[a-z]+_[0-9]+)$} [$master getName] -> library function]} {
    continue
  }
  set twin [[ord::get_db] findMaster ${library}s$function]
  if {$twin eq "NULL"} {
    lappend missing [$master getName]
    continue
  }
  set name [$inst getName]
  set connections {}
  foreach iterm [$inst getITerms] {
    if {[$iterm getNet] ne "NULL"} {
      lappend connections [[$iterm getMTerm] getName] [$iterm getNet]
    }
  }
  odb::dbInst_destroy $inst
  set scan_flop [odb::dbInst_create $block $twin $name]
  foreach {pin net} $connections {
    [$scan_flop findITerm $pin] connect $net
  }
  incr swapped
}
if {[llength $missing] > 0} {
  error "scan: no scan flop for [lsort -unique $missing]"
}

set latches [lsearch -all -inline -regexp [lmap inst [$block getInsts] {[$inst getMaster] getName}] {__dl[rx]}]
if {[llength $latches] > 0} {
  error "scan: [llength $latches] latches cannot join a chain"
}
puts "scan: $swapped flops replaced"
