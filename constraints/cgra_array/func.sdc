# ============================================================================
# func.sdc : cgra_array constraints in func mode
# ============================================================================

set ::cgra_mode func
source constraints/cgra_array/cgra_array.sdc
