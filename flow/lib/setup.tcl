# ============================================================================
# setup.tcl : corners, libraries, parasitics and routing layers
# ============================================================================

source flow/lib/cells.tcl

# ----------------------------------------------------------------------------
# Corners
# ----------------------------------------------------------------------------

define_corners slow fast
foreach corner {slow fast} {
  foreach file [concat $libraries($corner,LVT) $libraries($corner,SLVT) $libraries($corner,RVT)] {
    read_liberty -corner $corner $file
  }
}

set_dont_use [concat $dont_use_cells $slvt_cells]

# ----------------------------------------------------------------------------
# Parasitics
# ----------------------------------------------------------------------------

source $platform_dir/setRC.tcl

# ----------------------------------------------------------------------------
# Routing layers
# ----------------------------------------------------------------------------

# M1 carries the cell pins and rails, so signal wires start on M2. Nothing
# above M6 is routed inside the tile, to leave M7 to the supply pins. Each
# stage sets them once the tracks exist.
set routing_layers M2-M6
