# ============================================================================
# func.sdc : cgra_array constraints in func mode
# ============================================================================

set ::cgra_mode func
set ::cgra_period 1111
source constraints/cgra_array/cgra_array.sdc
