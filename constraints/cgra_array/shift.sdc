# ============================================================================
# shift.sdc : cgra_array constraints in shift mode
# ============================================================================

set ::cgra_mode shift
set ::cgra_period 1111
source constraints/cgra_array/cgra_array.sdc
