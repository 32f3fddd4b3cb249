# ============================================================================
# capture.sdc : cgra_array constraints in capture mode
# ============================================================================

set ::cgra_mode capture
source constraints/cgra_array/cgra_array.sdc
