# ============================================================================
# eco_route.tcl : laypnr's netlist update and incremental routing
# ============================================================================

# Opens the incremental session before any edit, as the update wants
proc eco_open_session {} {
  follow_edits
}

# Changes the design until its registers, blocks and ports get the signals
# of the target netlist, keeping every cell that still serves; returns the
# number of nets with other pins
proc eco_update_netlist {netlist} {
  return [update_netlist $netlist]
}

# Places the changed cells, routes the changed nets globally and in detail,
# and extracts them; returns a dict of overflow, violations and slack
proc eco_route_changes {} {
  return [follow_edits -detailed]
}

# Mends the router's markers that are left; returns their count
proc eco_mend_markers {} {
  return [finish_route]
}
