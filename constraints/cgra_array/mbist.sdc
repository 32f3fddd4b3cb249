# ============================================================================
# mbist.sdc : cgra_array constraints in mbist mode
# ============================================================================

set ::cgra_mode mbist
set ::cgra_period 1111
source constraints/cgra_array/cgra_array.sdc
