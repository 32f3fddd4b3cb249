# ============================================================================
# sram_budgets.tcl : the layout's slack budgets for paths into the SRAMs
# ============================================================================
#
# Sourced by the placement, clock and routing stages after the constraints,
# never by sign-off. At 900 MHz the target checks ask the paths that end at
# an SRAM pin to keep at least their release 1.2 slack at SS, since the
# SRAM's timing is a typical-only estimate. Those paths otherwise have some
# 270 to 400 ps to spare in the layout, so repair trades it for area: in
# release 1.3 the MBIST write data (u_mbist.data_value into 512 wd_in pins)
# lost 47 ps that way, through a deeper buffer tree.
#
# Each budget is a set_max_delay of (period - budget) over the same clock
# edges, so the layout sees these paths with their slack less the budget and
# repairs them when it falls short. The budgets are the release 1.2 slack at
# SS (tests/targets/sram_slack_cgra_array.tsv) plus 15 ps, which covers the
# layout's estimate, measured 14 to 24 ps under sign-off's on these paths
# (run R28). The 1,000 MHz grade has no such target and gets no budget.
#
# Reason for the exceptions: they only tighten, and only in the layout.

set sram_budget_end   285
set sram_budget_write 421

if {$::cgra_period == 1111} {
  set sram_cells [get_cells -filter "ref_name == fakeram_256x64" *]
  if {[llength $sram_cells] != 8} {
    error "sram_budgets: [llength $sram_cells] SRAMs, 8 expected"
  }
  set sram_inputs {}
  foreach pin [get_pins -of_objects $sram_cells -filter "direction == input"] {
    if {[get_property $pin lib_pin_name] ne "clk"} {
      lappend sram_inputs $pin
    }
  }
  set write_data {}
  foreach pin $sram_inputs {
    if {[string match "wd_in*" [get_property $pin lib_pin_name]]} {
      lappend write_data $pin
    }
  }
  set data_value [get_cells {u_mbist.data_value*}]
  if {[llength $data_value] != 1 || [llength $write_data] != 512} {
    error "sram_budgets: [llength $data_value] MBIST data registers and [llength $write_data] write data pins, 1 and 512 expected"
  }
  # Every path from clk into an SRAM's inputs, at the func slack of release 1.2
  set_max_delay [expr {$::cgra_period - $sram_budget_end}] -from [get_clocks clk] -to $sram_inputs
  # The MBIST write data, at its mbist slack of release 1.2
  set_max_delay [expr {$::cgra_period - $sram_budget_write}] -from $data_value -to $write_data
  puts "sram budgets: [llength $sram_inputs] SRAM inputs at $sram_budget_end ps, the MBIST write data at $sram_budget_write ps"
}
