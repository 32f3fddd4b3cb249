# ============================================================================
# capture.sdc : cgra_tile constraints in capture mode
# ============================================================================

set ::cgra_mode capture
source constraints/cgra_tile/cgra_tile.sdc
