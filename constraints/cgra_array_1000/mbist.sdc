# ============================================================================
# mbist.sdc : cgra_array constraints in mbist mode, 1,000 MHz grade
# ============================================================================

set ::cgra_mode mbist
set ::cgra_period 1000
source constraints/cgra_array/cgra_array.sdc
