# ============================================================================
# axi_clock.tcl : axi_clk root delay against clk in the AXI slave
# ============================================================================

source flow/lib/clock_arrivals.tcl

# clk and axi_clk registers of the AXI slave exchange data every cycle, so a
# chain of buffers at the axi_clk port delays its tree until its registers
# meet the slave's clk registers at the slow corner. Stages are added or
# taken off at the port end until the two means lie within half a stage.
proc balance_axi_clock {estimate} {
  set block [ord::get_db_block]
  set control_pins {}
  foreach pin [register_clock_pins clk] {
    if {[string match u_axi_slave.* [get_full_name [$pin instance]]]} {
      lappend control_pins $pin
    }
  }
  set axi_pins [register_clock_pins axi_clk]
  set port_net [[$block findBTerm axi_clk] getNet]
  set stage_delay 24.0

  for {set round 0} {$round < 40} {incr round} {
    set lag [expr {[lindex [arrival_spread $control_pins clk slow] 1] \
                 - [lindex [arrival_spread $axi_pins axi_clk slow] 1]}]
    puts [format "axi clock: axi_clk %.1f ps ahead of clk in the AXI slave" $lag]
    if {abs($lag) < $stage_delay / 2.0} break

    if {$lag > 0} {
      insert_buffer -net [$port_net getName] -buffer_cell BUFx4_ASAP7_75t_L \
        -buffer_name axi_clk_delay -net_name axi_clk_delay
    } else {
      # The stage next to the port goes, and its loads move to the port net
      set stage NULL
      foreach pin [$port_net getITerms] {
        if {[string match axi_clk_delay* [[$pin getInst] getName]]} {
          set stage [$pin getInst]
        }
      }
      if {$stage eq "NULL"} break
      set stage_net [[$stage findITerm Y] getNet]
      foreach pin [$stage_net getITerms] {
        if {[$pin getInst] eq $stage} continue
        $pin disconnect
        $pin connect $port_net
      }
      odb::dbInst_destroy $stage
      odb::dbNet_destroy $stage_net
    }
    eval $estimate
    set stage_delay [expr {max(10.0, abs($lag - ([lindex [arrival_spread $control_pins clk slow] 1] \
                                              - [lindex [arrival_spread $axi_pins axi_clk slow] 1])))}]
  }
}
