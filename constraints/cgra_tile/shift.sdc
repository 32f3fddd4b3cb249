# ============================================================================
# shift.sdc : cgra_tile constraints in shift mode
# ============================================================================

set ::cgra_mode shift
source constraints/cgra_tile/cgra_tile.sdc
