# ============================================================================
# flat_func_tight.sdc : func constraints no layout can meet
# ============================================================================

# A deliberate bad input, on which scripts/flat_timing.tcl must fail. The
# margins grow by 570 ps for setup and 192 ps for hold, more than the slack of
# any path or link between tiles in the routed array.
source constraints/cgra_array/func.sdc

set_clock_uncertainty -setup 600 [all_clocks]
set_clock_uncertainty -hold 200 [all_clocks]
