# ============================================================================
# shift.sdc : cgra_tile constraints in shift mode
# ============================================================================

set ::cgra_mode shift
set ::cgra_period 1111
source constraints/cgra_tile/cgra_tile.sdc
