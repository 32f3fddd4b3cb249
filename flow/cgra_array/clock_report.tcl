# ============================================================================
# clock_report.tcl : insertion delay and skew by clock and corner
# ============================================================================

source flow/lib/clock_arrivals.tcl

# Insertion delay inside the tile, from the first max_clock_tree_path table
# of its timing view at each corner
proc tile_insertion {corner} {
  set handle [open $::env(TILE_VIEWS)/cgra_tile.$corner.lib r]
  set text [read $handle]
  close $handle
  if {![regexp {max_clock_tree_path;\s*cell_rise\([^)]*\)\s*\{\s*values\("([0-9.]+)} $text -> value]} {
    return 0.0
  }
  return $value
}

set clock_rows {}
lappend clock_rows [format "%-9s %-5s %-22s %6s %8s %8s %8s %8s" \
  clock corner sinks count least mean most spread]

foreach corner {slow fast} {
  foreach clock {clk axi_clk jtag_tck} {
    lassign [arrival_spread [register_clock_pins $clock] $clock $corner] least mean most count
    lappend clock_rows [format "%-9s %-5s %-22s %6d %8.1f %8.1f %8.1f %8.1f" \
      $clock $corner registers $count $least $mean $most [expr {$most - $least}]]
  }

  # The AXI slave's clk registers, which axi_clk is built to meet
  set control_pins {}
  foreach pin [register_clock_pins clk] {
    if {[string match u_axi_slave.* [get_full_name [$pin instance]]]} {
      lappend control_pins $pin
    }
  }
  lassign [arrival_spread $control_pins clk $corner] least mean most count
  lappend clock_rows [format "%-9s %-5s %-22s %6d %8.1f %8.1f %8.1f %8.1f" \
    clk $corner "AXI slave registers" $count $least $mean $most [expr {$most - $least}]]

  # Tile pins count with the tile's own tree behind them
  set insertion [tile_insertion $corner]
  set tile_pins [get_pins -of_objects [get_cells -filter "ref_name == cgra_tile" *] -filter "name == clk"]
  lassign [arrival_spread $tile_pins clk $corner] least mean most count
  lappend clock_rows [format "%-9s %-5s %-22s %6d %8.1f %8.1f %8.1f %8.1f" \
    clk $corner "tile pins" $count $least $mean $most [expr {$most - $least}]]
  lappend clock_rows [format "%-9s %-5s %-22s %6d %8.1f %8.1f %8.1f %8.1f" \
    clk $corner "tile pins + $insertion" $count [expr {$least + $insertion}] [expr {$mean + $insertion}] \
    [expr {$most + $insertion}] [expr {$most - $least}]]

  set sram_pins [get_pins -of_objects [get_cells -filter "ref_name == fakeram_256x64" *] -filter "name == clk"]
  lassign [arrival_spread $sram_pins clk $corner] least mean most count
  lappend clock_rows [format "%-9s %-5s %-22s %6d %8.1f %8.1f %8.1f %8.1f" \
    clk $corner "SRAM pins" $count $least $mean $most [expr {$most - $least}]]
}

set handle [open $reports/clock_tree.rpt w]
puts $handle "Clock arrival in ps, midway between early and late, rising edge"
foreach row $clock_rows {
  puts $handle $row
  puts "clock report: $row"
}
close $handle
