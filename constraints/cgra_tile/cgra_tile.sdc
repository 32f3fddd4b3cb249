# ============================================================================
# cgra_tile.sdc : tile constraints common to every mode
# ============================================================================

# The mode file sets ::cgra_mode (func, shift or capture) and ::cgra_period,
# the core clock period of the speed grade in ps (1111 at 900 MHz, 1000 at
# 1,000 MHz). Times are in ps and loads in fF.
set shift_mode [expr {$::cgra_mode eq "shift"}]
set func_period $::cgra_period

# ----------------------------------------------------------------------------
# Clock
# ----------------------------------------------------------------------------

set core_period [expr {$shift_mode ? 10000 : $func_period}]
create_clock -name clk -period $core_period [get_ports clk]

set_clock_uncertainty -setup 30 [get_clocks clk]
set_clock_uncertainty -hold 8 [get_clocks clk]

set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# ----------------------------------------------------------------------------
# Mode
# ----------------------------------------------------------------------------

switch $::cgra_mode {
  func    { set test_mode_value 0; set scan_en_value 0 }
  shift   { set test_mode_value 1; set scan_en_value 1 }
  capture { set test_mode_value 1; set scan_en_value 0 }
}
# The tester holds test_mode for the whole of a mode
set_case_analysis $test_mode_value [get_ports test_mode]

# The tester holds scan_en high to shift and low to capture. In shift the
# level is set on the scan flops' SE pins and not at the port, because an ICG
# whose SE is held at 1 passes no rising edge in the timer and would leave
# every register behind a clock gate unclocked. The gates' test enables, which
# hold the gates open in the part, are left free. A netlist from before the
# layout's scan swap has no scan flops, and nothing is held.
if {$shift_mode} {
  set scan_flops [concat [get_cells -quiet -hierarchical -filter "ref_name =~ SDFH*"] \
                         [get_cells -quiet -hierarchical -filter "ref_name =~ SDFL*"]]
  if {[llength $scan_flops]} {
    set_case_analysis 1 [get_pins -of_objects $scan_flops -filter "lib_pin_name == SE"]
  }
} else {
  set_case_analysis $scan_en_value [get_ports scan_en]
}

# ----------------------------------------------------------------------------
# Port electrical environment
# ----------------------------------------------------------------------------

set link_inputs [get_ports {chain_in_valid chain_in_last chain_in_data[*] chain_in_flags[*]
                            nbr_in_valid nbr_in_data[*] chain_out_ready}]
set link_outputs [get_ports {chain_out_valid chain_out_last chain_out_data[*] chain_out_flags[*]
                             nbr_out_valid nbr_out_data[*] chain_in_ready}]
set south_inputs [get_ports {rst_n chain_head bank_data[*] bcast_data[*]
                             issue_valid issue_first issue_last issue_context[*] issue_mode[*] issue_count[*]
                             cfg_valid cfg_write cfg_addr[*] cfg_wdata[*]}]
set south_outputs [get_ports {cfg_rdata[*] cfg_rvalid status_flags[*]}]

set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [all_inputs]
set_load 10 [get_ports {cfg_rdata[*] cfg_rvalid status_flags[*] scan_out[*]}]
# The link budgets below are set for the channel and repeater load at an east pin
set_load 25 $link_outputs

source /opt/signoff/sdc.tcl
set core_outside [at_mean_arrival clk]

# ----------------------------------------------------------------------------
# clk: tile-to-tile links (west and east edges)
# ----------------------------------------------------------------------------

# A link has one cycle less the setup uncertainty. The source tile gets a
# share from its register to the east pin, the channel or the corridor 150 ps
# at most, and the destination tile a share from the west pin to its
# register. What is left over covers 20 ps of skew between tile clock pins
# and the derate on both tile trees.
#   900 MHz:   1111 - 30 = 1081 = 250 + 150 + 550 + 131 left over
#              output max = 1111 - 30 - 250 = 831
#              input max  = 1111 - 30 - 550 = 531
#   1,000 MHz: 1000 - 30 =  970 = 230 + 150 + 500 +  90 left over
#              output max = 1000 - 30 - 230 = 720
#              input max  = 1000 - 30 - 500 = 470
# The input delay holds the inside of the tile to its share, rather than to
# what the source and the corridor leave, so that the link keeps its margin.
# The ready signals run the other way and take the same budgets.
switch $func_period {
  1111    { set source_share 250; set destination_share 550 }
  1000    { set source_share 230; set destination_share 500 }
  default { error "cgra_tile.sdc: no link shares for a $func_period ps clock" }
}
set link_output_max [expr {$func_period - 30 - $source_share}]
set link_input_max  [expr {$func_period - 30 - $destination_share}]
set_input_delay {*}$core_outside -max $link_input_max $link_inputs
set_output_delay {*}$core_outside -max $link_output_max $link_outputs

# The channels hold no cells, so the tile pads link hold paths itself. The
# -30 ps cover 20 ps of skew between tile clock pins and 10 ps of derate on
# two trees of about 100 ps at FF. The timer adds the 8 ps of uncertainty.
set_input_delay {*}$core_outside -min -30 $link_inputs
set_output_delay {*}$core_outside -min -30 $link_outputs

# ----------------------------------------------------------------------------
# clk: south edge (operands, issue, configuration, status)
# ----------------------------------------------------------------------------

# South ports face registers of the central row, which get the other half of
# the cycle: 555 ps at 900 MHz, 500 at 1,000 MHz. chain_head is static but is
# registered like every other input, so it is timed with them.
set south_budget [expr {$func_period / 2}]
set_input_delay {*}$core_outside -max $south_budget $south_inputs
set_input_delay {*}$core_outside -min 0 $south_inputs
set_output_delay {*}$core_outside -max $south_budget $south_outputs
set_output_delay {*}$core_outside -min 0 $south_outputs

# ----------------------------------------------------------------------------
# Scan ports
# ----------------------------------------------------------------------------

# Only shift mode samples the chains at the ports, with 4 ns outside. In func
# and capture they get 100 ps, since the lockup latch before scan_out already
# takes half of the cycle. scan_en and test_mode take the same budget, which
# times the scan enable tree where a flow leaves scan_en free.
set scan_budget [expr {$shift_mode ? 4000 : 100}]
set scan_inputs [get_ports {scan_in[*] scan_en test_mode}]
set_input_delay {*}$core_outside -max $scan_budget $scan_inputs
set_input_delay {*}$core_outside -min 0 $scan_inputs
set_output_delay {*}$core_outside -max $scan_budget [get_ports {scan_out[*]}]
set_output_delay {*}$core_outside -min 0 [get_ports {scan_out[*]}]
