# ============================================================================
# floorplan.tcl : cgra_tile outline, scan swap, taps, grid and pins
# ============================================================================

set build $::env(BUILD)

source flow/lib/cells.tcl
read_lef $tech_lef
foreach lef $cell_lefs {
  read_lef $lef
}
source flow/lib/setup.tcl

read_verilog $::env(NETLIST)
link_design cgra_tile
read_sdc $::env(SDC)

# ----------------------------------------------------------------------------
# Scan swap
# ----------------------------------------------------------------------------

# Swapped ahead of sizing, so that the outline counts the scan flops exactly
source flow/lib/scan_swap.tcl

# ----------------------------------------------------------------------------
# Outline
# ----------------------------------------------------------------------------

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]
foreach lib [[ord::get_db] getLibs] {
  if {[$lib findSite asap7sc7p5t] ne "NULL"} {
    set site [$lib findSite asap7sc7p5t]
  }
}
set row_height [expr {[$site getHeight] / double($dbu)}]
set site_width [expr {[$site getWidth] / double($dbu)}]

# Area of every instance in square microns
proc instance_area {block} {
  set dbu  [$block getDbUnitsPerMicron]
  set area 0.0
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set area [expr {$area + [$master getWidth] * [$master getHeight] / double($dbu * $dbu)}]
  }
  return $area
}

set cell_area [instance_area $block]

# The outline is sized at 62% of the gated logic, the scan flops and the
# taps, and both speed grades keep it, since the top's floorplan, its bumps
# and the tile's area goals are built on it. At 260 rows (a 70.2 um square
# core) the floorplans read 61.3% at 900 MHz and 62.1% at 1,000 MHz, and no
# other even count keeps both within 61 to 63% (258 puts the 1,000 MHz tile
# at 63.1%). An even row count lets a copy flipped about x keep its rails.
set rows         260
set tap_distance 25.0

set core [expr {$rows * $row_height}]
set sites [expr {round($core / $site_width)}]

# The margin is a whole number of rows and of sites, so that rails and tracks
# keep their grid from the die origin.
set margin [expr {4 * $row_height}]
set die [expr {$core + 2 * $margin}]

initialize_floorplan -site asap7sc7p5t \
  -die_area  [list 0 0 $die $die] \
  -core_area [list $margin $margin [expr {$margin + $core}] [expr {$margin + $core}]]
source $::env(FLOW_HOME)/platforms/asap7/openRoad/make_tracks.tcl
set_routing_layers -signal $routing_layers -clock $routing_layers

# ----------------------------------------------------------------------------
# Taps
# ----------------------------------------------------------------------------

tapcell -distance $tap_distance -tapcell_master $tap_cell -endcap_master $tap_cell

# ----------------------------------------------------------------------------
# Power grid and pins
# ----------------------------------------------------------------------------

source flow/cgra_tile/pdn.tcl
source flow/cgra_tile/pins.tcl

# ----------------------------------------------------------------------------
# Results
# ----------------------------------------------------------------------------

set placed_area [instance_area $block]
set row_count [llength [$block getRows]]

puts [format "floorplan: %d instances, cell area %.1f um2, with taps %.1f um2" \
  [llength [$block getInsts]] $cell_area $placed_area]
puts [format "floorplan: core %.3f um square, %d rows of %d sites, die %.3f um, utilization %.2f%%" \
  $core $row_count $sites $die [expr {100.0 * $placed_area / ($core * $core)}]]

write_db $build/floorplan.odb
write_def $build/floorplan.def
