# ============================================================================
# shift.sdc : cgra_array constraints in shift mode, 1,000 MHz grade
# ============================================================================

set ::cgra_mode shift
set ::cgra_period 1000
source constraints/cgra_array/cgra_array.sdc
