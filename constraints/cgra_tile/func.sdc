# ============================================================================
# func.sdc : cgra_tile constraints in func mode
# ============================================================================

set ::cgra_mode func
source constraints/cgra_tile/cgra_tile.sdc
