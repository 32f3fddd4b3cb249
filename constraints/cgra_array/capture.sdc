# ============================================================================
# capture.sdc : cgra_array constraints in capture mode
# ============================================================================

set ::cgra_mode capture
set ::cgra_period 1111
source constraints/cgra_array/cgra_array.sdc
