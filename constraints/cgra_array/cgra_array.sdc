# ============================================================================
# cgra_array.sdc : top-level constraints shared by every mode
# ============================================================================
# The mode file sets ::cgra_mode (func, shift, capture or mbist) and sources
# this file from the project root, with ::cgra_period, the core clock period
# of the speed grade (1111 at 900 MHz, 1000 at 1,000 MHz). Units are ps and fF.

set shift_mode [expr {$::cgra_mode eq "shift"}]

# ----------------------------------------------------------------------------
# Clocks
# ----------------------------------------------------------------------------

if {$shift_mode} {
  set core_period 10000
  create_clock -name clk -period $core_period [get_ports clk]
  # The tester drives both scan clocks from one source in shift
  create_clock -name axi_clk -period $core_period [get_ports axi_clk]
} else {
  set core_period $::cgra_period
  create_clock -name clk -period $core_period [get_ports clk]
  create_generated_clock -name axi_clk -source [get_ports clk] -divide_by 2 [get_ports axi_clk]
}
create_clock -name jtag_tck -period 20000 [get_ports jtag_tck]

set_clock_uncertainty -setup 30 [all_clocks]
set_clock_uncertainty -hold 8 [all_clocks]

# The processor may skew the clk and axi_clk ports by up to 30 ps
set_clock_uncertainty -setup 60 -from [get_clocks clk] -to [get_clocks axi_clk]
set_clock_uncertainty -setup 60 -from [get_clocks axi_clk] -to [get_clocks clk]
set_clock_uncertainty -hold 38 -from [get_clocks clk] -to [get_clocks axi_clk]
set_clock_uncertainty -hold 38 -from [get_clocks axi_clk] -to [get_clocks clk]

set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# The SRAM has a typical view only, which every corner reads, so its own
# arcs take twice the derate
set_timing_derate -early 0.90 -cell_delay [get_lib_cells */fakeram_256x64]
set_timing_derate -late 1.10 -cell_delay [get_lib_cells */fakeram_256x64]

# ----------------------------------------------------------------------------
# Mode
# ----------------------------------------------------------------------------

switch $::cgra_mode {
  func    { set test_mode_value 0; set scan_en_value 0 }
  shift   { set test_mode_value 1; set scan_en_value 1 }
  capture { set test_mode_value 1; set scan_en_value 0 }
  mbist   { set test_mode_value 0; set scan_en_value 0 }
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

# While March C- runs, the controller's run flag (u_mbist.active) holds every
# SRAM wrapper on its BIST port, so mbist mode times only that port. The
# flag's register is found by its RTL name, and its output is set to the
# level that a run gives it (0 on QN, 1 on Q).
if {$::cgra_mode eq "mbist"} {
  set run_flag [get_cells -quiet {u_mbist.active*}]
  if {[llength $run_flag] != 1} {
    error "mbist mode: [llength $run_flag] registers match u_mbist.active*, one expected"
  }
  foreach pin [get_pins -of_objects $run_flag -filter "direction == output"] {
    set pin_name [get_property $pin lib_pin_name]
    set_case_analysis [expr {$pin_name eq "QN" ? 0 : 1}] $pin
  }
}

# ----------------------------------------------------------------------------
# Port electrical environment
# ----------------------------------------------------------------------------

set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [all_inputs]
set_load 10 [all_outputs]

source /opt/signoff/sdc.tcl

# ----------------------------------------------------------------------------
# clk: load and result ports
# ----------------------------------------------------------------------------

set core_outside [at_mean_arrival clk]

set load_inputs    [get_ports {load_valid load_data[*]}]
set load_outputs   [get_ports load_ready]
set result_inputs  [get_ports result_ready]
set result_outputs [get_ports {result_valid result_data[*]}]

set_input_delay {*}$core_outside -max 500 $load_inputs
set_input_delay {*}$core_outside -min 0 $load_inputs
set_output_delay {*}$core_outside -max 500 $load_outputs
set_output_delay {*}$core_outside -min 0 $load_outputs

set_output_delay {*}$core_outside -max 450 $result_outputs
set_output_delay {*}$core_outside -min 0 $result_outputs
set_input_delay {*}$core_outside -max 450 $result_inputs
set_input_delay {*}$core_outside -min 0 $result_inputs

# ----------------------------------------------------------------------------
# axi_clk: AXI4-Lite port and interrupt
# ----------------------------------------------------------------------------

set axi_outside [at_mean_arrival axi_clk]

set axi_inputs  [get_ports {axi_awaddr[*] axi_awprot[*] axi_awvalid axi_wdata[*] axi_wstrb[*] axi_wvalid
                            axi_bready axi_araddr[*] axi_arprot[*] axi_arvalid axi_rready}]
set axi_outputs [get_ports {axi_awready axi_wready axi_bresp[*] axi_bvalid axi_arready axi_rdata[*]
                            axi_rresp[*] axi_rvalid irq}]

set_input_delay {*}$axi_outside -max 1000 $axi_inputs
set_input_delay {*}$axi_outside -min 0 $axi_inputs
set_output_delay {*}$axi_outside -max 1000 $axi_outputs
set_output_delay {*}$axi_outside -min 0 $axi_outputs

# ----------------------------------------------------------------------------
# jtag_tck: TAP
# ----------------------------------------------------------------------------

set tap_outside [at_mean_arrival jtag_tck]

set tap_inputs  [get_ports {jtag_tms jtag_tdi}]
set tap_outputs [get_ports jtag_tdo]

set_input_delay {*}$tap_outside -max 8000 $tap_inputs
set_input_delay {*}$tap_outside -min 0 $tap_inputs
set_output_delay {*}$tap_outside -max 8000 $tap_outputs
set_output_delay {*}$tap_outside -min 0 $tap_outputs

# ----------------------------------------------------------------------------
# Scan ports
# ----------------------------------------------------------------------------

# Only shift mode drives and samples the chains at the ports. Elsewhere the
# scan ports idle, and take the budget of the load port.
set scan_budget  [expr {$shift_mode ? 4000 : 500}]
set scan_inputs  [get_ports {scan_in[*]}]
set scan_outputs [get_ports {scan_out[*]}]
set_input_delay {*}$core_outside -max $scan_budget $scan_inputs
set_input_delay {*}$core_outside -min 0 $scan_inputs
set_output_delay {*}$core_outside -max $scan_budget $scan_outputs
set_output_delay {*}$core_outside -min 0 $scan_outputs

# In shift, scan_en is held on the scan flops only, so from its port it
# reaches the clock gates' test enables and takes the budget of scan_in
if {$shift_mode} {
  set_input_delay {*}$core_outside -max $scan_budget [get_ports scan_en]
  set_input_delay {*}$core_outside -min 0 [get_ports scan_en]
}

# ----------------------------------------------------------------------------
# Asynchronous inputs and crossings
# ----------------------------------------------------------------------------

# Reset ports are asynchronous levels that only reach the reset synchronizers
# outside test mode; one core cycle bounds their skew to the first stage.
set_max_delay -ignore_clock_latency $core_period -from [get_ports {rst_n axi_rst_n}]
set_false_path -hold -from [get_ports {rst_n axi_rst_n}]

# The TAP reset is asynchronous to every clock and acts on the TAP flops
# directly; bound it to one TCK period.
set_max_delay -ignore_clock_latency 20000 -from [get_ports jtag_trst_n]
set_false_path -hold -from [get_ports jtag_trst_n]

# TAP to core and back crosses only through two-flop synchronizers or through
# fail flags held stable behind a synchronized done; one core period bounds
# the data skew at the first stage.
set_max_delay -ignore_clock_latency $core_period -from [get_clocks jtag_tck] -to [get_clocks {clk axi_clk}]
set_max_delay -ignore_clock_latency $core_period -from [get_clocks {clk axi_clk}] -to [get_clocks jtag_tck]
set_false_path -hold -from [get_clocks jtag_tck] -to [get_clocks {clk axi_clk}]
set_false_path -hold -from [get_clocks {clk axi_clk}] -to [get_clocks jtag_tck]
