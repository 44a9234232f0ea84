# ROUTER COMMANDS
# Flow scripts reach the place-and-route tool's own commands through these procs, so
# that a change of tool changes only this file.

# Estimates foretell extraction by the named rules, not by wire values alone.
proc estimate_by_rules {rules} {
  set_extraction_rules_file $rules
}

# Opens, shorts and dangling wires of the routed design.
proc check_routed_wiring {} {
  check_wiring
}

# Routes in detail and mends antennas with metal alone, since a metal-only change can
# add no diode.
proc detailed_route_metal_only {args} {
  detailed_route {*}$args -bridge_antennas
}
