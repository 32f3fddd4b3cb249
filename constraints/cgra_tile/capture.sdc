# ============================================================================
# capture.sdc : cgra_tile constraints in capture mode
# ============================================================================

set ::cgra_mode capture
set ::cgra_period 1111
source constraints/cgra_tile/cgra_tile.sdc
