# ============================================================================
# macros.tcl : tile and SRAM placement by column
# ============================================================================

# Instances of one master, in the order of their names
proc instances_of {master} {
  set found {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] getName] eq $master} {
      lappend found [$inst getName]
    }
  }
  return [lsort -dictionary $found]
}

# Place a macro with its pins on the tracks, one M4 pitch back inside the
# core where snapping to the tracks pushed it past the top or right edge
proc place_on_tracks {name x y orientation} {
  set block [ord::get_db_block]
  set core  [$block getCoreArea]
  set step  $::track_step
  place_macro -macro_name $name -location [list $x $y] -orientation $orientation
  set box [[$block findInst $name] getBBox]
  set x [um [$box xMin]]
  set y [um [$box yMin]]
  if {[$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
    if {[$box xMax] > [$core xMax]} {
      set x [expr {$x - $step}]
    }
    if {[$box yMax] > [$core yMax]} {
      set y [expr {$y - $step}]
    }
    [$block findInst $name] setPlacementStatus PLACED
    place_macro -macro_name $name -location [list $x $y] -orientation $orientation -exact
  }
}

set core [$block getCoreArea]
set core_left   [um [$core xMin]]
set core_bottom [um [$core yMin]]
set core_top    [um [$core yMax]]

# place_macro moves each macro onto the M4 track grid (0.048 um), so a column
# pitch off that grid gives channels that differ by up to one step (10.008
# to 10.056 um in R31). The pitch is taken to the nearest whole number of
# steps from a 10 um channel, so that every tile moves by the same amount
# and every channel has one width.
set track_step   0.048
set column_pitch [expr {round(($tile_width + 10.0) / $track_step) * $track_step}]
set first_column [expr {$core_left + $west_strip}]

# ----------------------------------------------------------------------------
# Tiles
# ----------------------------------------------------------------------------

# Tiles 0 to 3 run west to east in the lower row, flipped about x (MX) so that
# their south edge faces the central row. Tiles 4 to 7 return east to west in
# the upper row, mirrored (MY) so that their south edge faces down and their
# chain runs west. Column c thus holds tiles c and 7 - c.
set tiles [instances_of cgra_tile]
if {[llength $tiles] != 8} {
  error "macros: [llength $tiles] tiles found, 8 expected"
}

for {set tile 0} {$tile < 8} {incr tile} {
  if {$tile < 4} {
    set column $tile
    set y $core_bottom
    set orientation MX
  } else {
    set column [expr {7 - $tile}]
    set y [expr {$core_top - $tile_height}]
    set orientation MY
  }
  set x [expr {$first_column + $column * $column_pitch}]
  place_on_tracks [lindex $tiles $tile] $x $y $orientation
}

# ----------------------------------------------------------------------------
# SRAMs
# ----------------------------------------------------------------------------

# The two SRAMs of a column stand back to back at its middle, centred in the
# height of the central row. The bank of the lower tile faces its pins (the
# west edge) west and the bank of the upper tile east, each toward its own
# address generator and bank register.
set banks [instances_of fakeram_256x64]
if {[llength $banks] != 8} {
  error "macros: [llength $banks] SRAMs found, 8 expected"
}

set sram_y [expr {$core_bottom + $tile_height + $spine_band}]
for {set bank 0} {$bank < 8} {incr bank} {
  set column [expr {$bank < 4 ? $bank : 7 - $bank}]
  set middle [expr {$first_column + $column * $column_pitch + $tile_width / 2.0}]
  if {$bank < 4} {
    set x [expr {$middle - $sram_width}]
    set orientation R0
  } else {
    set x $middle
    set orientation MY
  }
  place_on_tracks [lindex $banks $bank] $x $sram_y $orientation
}

# ----------------------------------------------------------------------------
# Keep-outs
# ----------------------------------------------------------------------------

# The channels between the tiles of a row, and the east strip beyond the
# last one, hold no cells. The central row stays open, as the chain corridor
# needs its repeaters there.
foreach row [list [lrange $tiles 0 3] [lreverse [lrange $tiles 4 7]]] {
  set edges {}
  foreach name $row {
    set box [[$block findInst $name] getBBox]
    lappend edges [um [$box xMin]] [um [$box xMax]]
  }
  lappend edges [um [$core xMax]]
  set bottom [um [$box yMin]]
  set top    [um [$box yMax]]
  foreach {left right} [lrange $edges 1 end] {
    create_blockage -region [list $left $bottom $right $top]
  }
}

# ----------------------------------------------------------------------------
# Report
# ----------------------------------------------------------------------------

foreach name [concat $tiles $banks] {
  set inst [$block findInst $name]
  set box [$inst getBBox]
  puts [format "macros: %-26s %-4s %8.3f %8.3f" $name [$inst getOrient] [um [$box xMin]] [um [$box yMin]]]
}
