# ============================================================================
# floorplan.tcl : cgra_array outline, macros, pins, grid and scan swap
# ============================================================================

set build $::env(BUILD)

source flow/lib/cells.tcl
read_lef $tech_lef
foreach lef $cell_lefs {
  read_lef $lef
}
source flow/cgra_array/setup.tcl
read_lef $sram_lef
read_lef $tile_lef

read_verilog $::env(NETLIST)
link_design cgra_array
read_sdc $::env(SDC)

set db    [ord::get_db]
set block [ord::get_db_block]

# Database units to um
proc um {value} {
  expr {$value / double([[ord::get_db_block] getDbUnitsPerMicron])}
}

# Size of a master in um
proc master_size {name} {
  set master [[ord::get_db] findMaster $name]
  list [um [$master getWidth]] [um [$master getHeight]]
}

# ----------------------------------------------------------------------------
# Outline
# ----------------------------------------------------------------------------

foreach lib [$db getLibs] {
  if {[$lib findSite asap7sc7p5t] ne "NULL"} {
    set site [$lib findSite asap7sc7p5t]
  }
}
set row_height [um [$site getHeight]]
set site_width [um [$site getWidth]]

lassign [master_size cgra_tile] tile_width tile_height
lassign [master_size fakeram_256x64] sram_width sram_height

# Two rows of four tiles face a central row of SRAMs, with the spine in a
# band above and below them. The west strip carries the ports to the control
# block and the east strip the chain corridor between the rows. In whole
# sites and rows, the channels are 10 um, the strips 20 and 5 um and each
# spine band 9.7 um.
set channel      [expr {186 * $site_width}]
set west_strip   [expr {370 * $site_width}]
set east_strip   [expr {92 * $site_width}]
set spine_band   [expr {36 * $row_height}]
set margin       [expr {4 * $row_height}]
set central_row  [expr {$sram_height + 2 * $spine_band}]

set core_width  [expr {$west_strip + 4 * $tile_width + 3 * $channel + $east_strip}]
set core_height [expr {2 * $tile_height + $central_row}]
set core_sites  [expr {int(ceil($core_width / $site_width - 1e-6))}]
set core_rows   [expr {2 * int(ceil($core_height / $row_height / 2.0 - 1e-6))}]
set core_width  [expr {$core_sites * $site_width}]
set core_height [expr {$core_rows * $row_height}]
set die_width   [expr {$core_width + 2 * $margin}]
set die_height  [expr {$core_height + 2 * $margin}]

initialize_floorplan -site asap7sc7p5t \
  -die_area  [list 0 0 $die_width $die_height] \
  -core_area [list $margin $margin [expr {$margin + $core_width}] [expr {$margin + $core_height}]]
source $platform_dir/openRoad/make_tracks.tcl
set_routing_layers -signal $routing_layers -clock $routing_layers

puts [format "floorplan: tile %.3f x %.3f um, die %.3f x %.3f um, central row %.3f um" \
  $tile_width $tile_height $die_width $die_height $central_row]

write_db $build/floorplan.odb
write_def $build/floorplan.def

# ----------------------------------------------------------------------------
# Tiles, SRAMs and channels
# ----------------------------------------------------------------------------

source flow/cgra_array/macros.tcl

# Rows stop half a channel from each macro, so the channels and the east
# strip keep no rows, and every row beside a tile is 14 um or longer. One
# row is left out above and below each macro, because a rail that close to
# an SRAM has no room for its via stack beside the SRAM's M4.
tapcell -distance 25 -tapcell_master $tap_cell -endcap_master $tap_cell \
  -halo_width_x [expr {$channel / 2.0}] -halo_width_y $row_height

write_db $build/macros.odb
write_def $build/macros.def

# ----------------------------------------------------------------------------
# Pins
# ----------------------------------------------------------------------------

source flow/cgra_array/pins.tcl

write_db $build/pins.odb
write_def $build/pins.def

# ----------------------------------------------------------------------------
# Power grid and bumps
# ----------------------------------------------------------------------------

source flow/cgra_array/pdn.tcl

write_db $build/pdn.odb
write_def $build/pdn.def

# ----------------------------------------------------------------------------
# Scan swap
# ----------------------------------------------------------------------------

# The TAP and both reset synchronizers stay plain flops, as do the first
# stages of the other synchronizers
set scan_keep {*sync*stage1* u_tap.* u_core_reset.* u_axi_reset.*}
source flow/lib/scan_swap.tcl

# ----------------------------------------------------------------------------
# Results
# ----------------------------------------------------------------------------

set cell_area 0.0
set cells     0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock]} continue
  incr cells
  set cell_area [expr {$cell_area + [um [$master getWidth]] * [um [$master getHeight]]}]
}
set row_area 0.0
foreach row [$block getRows] {
  set box [$row getBBox]
  set row_area [expr {$row_area + [um [$box dx]] * [um [$box dy]]}]
}
puts [format "floorplan: %d cells with taps, %.1f um2 on %.1f um2 of rows, utilization %.1f%%" \
  $cells $cell_area $row_area [expr {100.0 * $cell_area / $row_area}]]

write_db $build/scan.odb
write_def $build/scan.def
