# ============================================================================
# mbist.sdc : cgra_array constraints in mbist mode
# ============================================================================

set ::cgra_mode mbist
source constraints/cgra_array/cgra_array.sdc
