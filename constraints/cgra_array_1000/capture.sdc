# ============================================================================
# capture.sdc : cgra_array constraints in capture mode, 1,000 MHz grade
# ============================================================================

set ::cgra_mode capture
set ::cgra_period 1000
source constraints/cgra_array/cgra_array.sdc
