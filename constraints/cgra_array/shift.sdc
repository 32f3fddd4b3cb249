# ============================================================================
# shift.sdc : cgra_array constraints in shift mode
# ============================================================================

set ::cgra_mode shift
source constraints/cgra_array/cgra_array.sdc
