# ============================================================================
# pins.tcl : cgra_array ports along the west edge
# ============================================================================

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

# Bits low to high of a bus
proc bits {base low high} {
  set names {}
  for {set bit $low} {$bit <= $high} {incr bit} {
    lappend names "$base\[$bit\]"
  }
  return $names
}

# ----------------------------------------------------------------------------
# Order from south to north
# ----------------------------------------------------------------------------

# Scan chains 0 to 7 enter the lower row of tiles and 8 to 15 the upper row,
# so each half sits at its own end of the edge. The load port faces the lower
# half of the central row, the clock its middle, the AXI port the control
# block above it, and the result port tile 7 in the upper row.
set south_scan [concat [bits scan_in 0 7] [bits scan_out 0 7] [ports test_mode] [ports scan_en]]
set tap        [concat [ports jtag_trst_n] [ports jtag_tck] [ports jtag_tms] [ports jtag_tdi] [ports jtag_tdo]]
set load       [concat [ports load_valid] [ports load_ready] [ports load_data]]
set core_clock [concat [ports rst_n] [ports clk]]
set axi        [concat [ports axi_clk] [ports axi_rst_n] \
                       [ports axi_awvalid] [ports axi_awready] [ports axi_awaddr] [ports axi_awprot] \
                       [ports axi_wvalid] [ports axi_wready] [ports axi_wdata] [ports axi_wstrb] \
                       [ports axi_bvalid] [ports axi_bready] [ports axi_bresp] \
                       [ports axi_arvalid] [ports axi_arready] [ports axi_araddr] [ports axi_arprot] \
                       [ports axi_rvalid] [ports axi_rready] [ports axi_rdata] [ports axi_rresp] \
                       [ports irq]]
set result     [concat [ports result_ready] [ports result_valid] [ports result_data]]
set north_scan [concat [bits scan_in 8 15] [bits scan_out 8 15]]

set west [concat $south_scan $tap $load $core_clock $axi $result $north_scan]

# ----------------------------------------------------------------------------
# Placement on M4 tracks
# ----------------------------------------------------------------------------

set core [$block getCoreArea]
set grid [$block findTrackGrid [[$db getTech] findLayer M4]]
lassign [$grid getGridPatternY 0] track_origin track_count track_step

set low   [expr {[$core yMin] + 2 * $track_step}]
set high  [expr {[$core yMax] - 2 * $track_step}]
set pitch [expr {($high - $low) / double([llength $west] - 1)}]

for {set index 0} {$index < [llength $west]} {incr index} {
  set target [expr {$low + $index * $pitch}]
  set track [expr {$track_origin + round(($target - $track_origin) / double($track_step)) * $track_step}]
  place_pin -pin_name [lindex $west $index] -layer M4 -location [list 0 [um $track]] \
    -pin_size {0.240 0.024} -force_to_die_boundary
}

puts [format "pins: %d ports on the west edge, %.3f um apart" [llength $west] [um $pitch]]

# ----------------------------------------------------------------------------
# Every port placed once
# ----------------------------------------------------------------------------

if {[llength $west] != [llength [lsort -unique $west]]} {
  error "pins: a port is listed twice"
}
foreach term [$block getBTerms] {
  if {[$term getSigType] in {POWER GROUND}} continue
  if {[lsearch -exact $west [$term getName]] < 0} {
    error "pins: port [$term getName] has no place"
  }
}
