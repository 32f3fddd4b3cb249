# ============================================================================
# func.sdc : cgra_tile constraints in func mode
# ============================================================================

set ::cgra_mode func
set ::cgra_period 1111
source constraints/cgra_tile/cgra_tile.sdc
