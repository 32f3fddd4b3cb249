# ============================================================================
# pins.tcl : cgra_tile pins by edge
# ============================================================================

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]
set size  [expr {[[$block getDieArea] xMax] / double($dbu)}]

# Ports whose name is the base alone or the base with a bit index, by bit
proc ports {base} {
  set names {}
  foreach term [[ord::get_db_block] getBTerms] {
    set name [$term getName]
    if {[regexp "^${base}(\\\[\[0-9\]+\\\])?\$" $name]} {
      lappend names $name
    }
  }
  return [lsort -dictionary $names]
}

# Spread count positions evenly from low to high (um), each on a track
proc tracks_between {layer axis count low high} {
  set block [ord::get_db_block]
  set dbu   [$block getDbUnitsPerMicron]
  set grid  [$block findTrackGrid [[[ord::get_db] getTech] findLayer $layer]]
  set lines [expr {$axis eq "y" ? [$grid getGridY] : [$grid getGridX]}]
  set step  [expr {$count > 1 ? ($high - $low) / ($count - 1) : 0.0}]
  set positions {}
  for {set index 0} {$index < $count} {incr index} {
    set target [expr {round(($low + $index * $step) * $dbu)}]
    set best [lindex $lines 0]
    foreach line $lines {
      if {abs($line - $target) < abs($best - $target)} {
        set best $line
      }
    }
    lappend positions [expr {$best / double($dbu)}]
  }
  return $positions
}

# ----------------------------------------------------------------------------
# West and east edges: tile-to-tile links
# ----------------------------------------------------------------------------

# Both edges take the link pins in the same order and at the same heights, so
# that each chain and neighbor bit crosses a channel straight. They sit in
# the southern third, which shortens the corridor between the two rows.
set west [concat [ports chain_in_valid] [ports chain_in_last] [ports chain_in_flags] [ports chain_in_data] \
                 [ports chain_in_ready] [ports nbr_in_valid] [ports nbr_in_data]]
set east [concat [ports chain_out_valid] [ports chain_out_last] [ports chain_out_flags] [ports chain_out_data] \
                 [ports chain_out_ready] [ports nbr_out_valid] [ports nbr_out_data]]

set heights [tracks_between M4 y [llength $west] 3.0 [expr {$size / 3.0 - 1.0}]]
foreach name $west height $heights {
  place_pin -pin_name $name -layer M4 -location [list 0.120 $height] -pin_size {0.240 0.024} -force_to_die_boundary
}
foreach name $east height $heights {
  place_pin -pin_name $name -layer M4 -location [list [expr {$size - 0.120}] $height] -pin_size {0.240 0.024} -force_to_die_boundary
}

# ----------------------------------------------------------------------------
# South edge: operands, issue, configuration, clock and test
# ----------------------------------------------------------------------------

# Chain 0 runs from scan_in[0] at the west end to scan_out[0] left of the
# clock, and chain 1 from scan_in[1] right of it to scan_out[1] at the east
# end. The operand lanes are interleaved by bit, as the switchboxes take them.
set operands_low  {}
set operands_high {}
for {set bit 0} {$bit < 32} {incr bit} {
  set group [list bank_data\[$bit\] bank_data\[[expr {$bit + 32}]\] bcast_data\[$bit\]]
  if {$bit < 16} {
    lappend operands_low {*}$group
  } else {
    lappend operands_high {*}$group
  }
}

set south [concat {scan_in[0]} [ports test_mode] [ports scan_en] [ports rst_n] [ports chain_head] \
                  [ports issue_valid] [ports issue_first] [ports issue_last] \
                  [ports issue_context] [ports issue_mode] [ports issue_count] \
                  $operands_low {scan_out[0]} [ports clk] {scan_in[1]} $operands_high \
                  [ports cfg_valid] [ports cfg_write] [ports cfg_addr] [ports cfg_wdata] \
                  [ports cfg_rvalid] [ports cfg_rdata] [ports status_flags] {scan_out[1]}]

foreach name $south offset [tracks_between M5 x [llength $south] 3.0 [expr {$size - 3.0}]] {
  place_pin -pin_name $name -layer M5 -location [list $offset 0.120] -pin_size {0.024 0.240} -force_to_die_boundary
}

# ----------------------------------------------------------------------------
# Every port placed once
# ----------------------------------------------------------------------------

set listed [concat $west $east $south]
foreach term [$block getBTerms] {
  set name [$term getName]
  if {[$term getSigType] in {POWER GROUND}} continue
  if {[lsearch -exact $listed $name] < 0} {
    error "pins: port $name has no edge"
  }
}
if {[llength $listed] != [llength [lsort -unique $listed]]} {
  error "pins: a port is listed twice"
}
