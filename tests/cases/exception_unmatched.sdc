# ============================================================================
# exception_unmatched.sdc : a top exception that no path takes
# ============================================================================

set ::cgra_mode func
source constraints/cgra_array/cgra_array.sdc

# The TAP data input never reaches the result port
set_max_delay 500 -from [get_ports jtag_tdi] -to [get_ports result_valid]
