# ============================================================================
# setup.tcl : cgra_array macro views and routing layers
# ============================================================================

source flow/lib/setup.tcl

set tile_views $::env(TILE_VIEWS)
set tile_lef   $tile_views/cgra_tile.lef
set sram_lef   $lef_dir/fakeram_256x64.lef

# ----------------------------------------------------------------------------
# Macro timing views
# ----------------------------------------------------------------------------

# The SRAM has one typical view, read for both corners and derated by the
# constraints
foreach corner {slow fast} {
  read_liberty -corner $corner $tile_views/cgra_tile.$corner.lib
  read_liberty -corner $corner $lib_dir/fakeram_256x64.lib
}

# ----------------------------------------------------------------------------
# Parasitics and routing layers
# ----------------------------------------------------------------------------

# The platform gives M8 and M9 no resistance, which the supply straps need
set_layer_rc -layer M8 -resistance 8.4e-3
set_layer_rc -layer M9 -resistance 8.9e-3

# Estimates follow the extraction rules, so that the trees are balanced and
# paths repaired on the wire values that sign-off extracts. Without them the
# long clk trunks came out 40 ps slower than extracted at the slow corner.
set_extraction_rules_file $platform_dir/rcx_patterns.rules

# M8 and M9 carry only the supply straps
set routing_layers M2-M7
