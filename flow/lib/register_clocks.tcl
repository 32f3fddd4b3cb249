# ============================================================================
# register_clocks.tcl : scan enable held on the flops, clock check
# ============================================================================

# An ICG whose SE is held at 1 passes only the falling edge of its clock in
# the timer, and the registers behind it go untimed without a message. In
# shift the constraints hold scan_en at the port, which reaches the gates' SE
# as well, so the case analysis is moved to the scan flops' SE pins and the
# gates' test enables are left free. Returns the number of pins held.
proc hold_scan_enable_on_flops {} {
  unset_case_analysis [get_ports scan_en]
  set flops [concat [get_cells -quiet -hierarchical -filter "ref_name =~ SDFH*"] \
                    [get_cells -quiet -hierarchical -filter "ref_name =~ SDFL*"]]
  if {![llength $flops]} { error "no scan flops to hold scan_en on" }
  set pins [get_pins -of_objects $flops -filter "lib_pin_name == SE"]
  set_case_analysis 1 $pins
  return [llength $pins]
}

# The shift mode files hold scan_en at 1 on the scan flops' SE pins and leave
# the port free. Returns the number of SE pins held, and fails where a scan
# flop's SE is not at 1 or where a clock gate's SE is held at 1.
proc scan_enable_held_on_flops {} {
  set flops [concat [get_cells -quiet -hierarchical -filter "ref_name =~ SDFH*"] \
                    [get_cells -quiet -hierarchical -filter "ref_name =~ SDFL*"]]
  if {![llength $flops]} { error "no scan flops to hold scan_en on" }
  set pins [get_pins -of_objects $flops -filter "lib_pin_name == SE"]
  set loose {}
  foreach pin $pins {
    if {[sta::pin_sim_logic_value $pin] ne "1"} { lappend loose [get_full_name $pin] }
  }
  if {[llength $loose]} {
    error "[llength $loose] of [llength $pins] scan flop SE pins are not held at 1, [lindex $loose 0] first"
  }
  foreach gate [get_cells -quiet -hierarchical -filter "ref_name =~ ICG*"] {
    set pin [get_pins -of_objects $gate -filter "lib_pin_name == SE"]
    if {[sta::pin_sim_logic_value $pin] eq "1"} {
      error "clock gate test enable [get_full_name $pin] is held at 1, which stops its clock"
    }
  }
  return [llength $pins]
}

# Clock edges that a register's launch and checks use at its clock pin
proc register_edges {vertex} {
  set edges {}
  set iterator [$vertex out_edge_iterator]
  while {[$iterator has_next]} {
    set edge [$iterator next]
    if {[$edge role] ni {"Reg Clk to Q" "Latch En to Q" setup hold}} continue
    lappend edges [[lindex [$edge timing_arcs] 0] from_edge_name]
  }
  $iterator finish
  return [lsort -unique $edges]
}

proc clock_arrives {vertex edge} {
  set paths [$vertex path_iterator $edge max]
  set found 0
  while {!$found && [$paths has_next]} {
    set found [regexp {\(clock (prop|ideal)\)} [[$paths next] tag]]
  }
  $paths finish
  return $found
}

# {checked {clock pins}}: every register and latch clock pin outside the
# macros, and those where one of the edges that the register uses arrives
# from no clock
proc registers_without_clock {} {
  sta::worst_slack_cmd max
  set checked 0
  set missing {}
  foreach pin [all_registers -clock_pins] {
    set instance [$pin instance]
    if {[get_property $instance is_memory] || [get_property $instance is_macro]} continue
    incr checked
    set vertex [lindex [$pin vertices] 0]
    foreach edge [register_edges $vertex] {
      if {![clock_arrives $vertex $edge]} {
        lappend missing [get_full_name $pin]
        break
      }
    }
  }
  return [list $checked $missing]
}

# A clock gate whose enable pin holds a constant passes no clock in the
# timer, whatever its test enable: the arc from CLK to GCLK is disabled by
# the constant, at 0 as at 1. In the array, tile 0's chain_in_valid is tied
# low, which holds the enable of one gate in that tile's input chain at 0;
# in shift the part clocks the registers behind it through the gate's test
# enable, which the timer can't show (see hold_scan_enable_on_flops). Such
# enables are taken off their nets in the session, so that the gate passes
# the clock as one with a free enable and the registers behind it are timed
# in every mode. In func those registers are never clocked in the part, so
# their checks there are extra ones, never fewer. In tile 7 of the array,
# chain_out_ready is tied high, which holds the enables of two gates of its
# output chain at 1.
#
# The timer updates its constants incrementally when a pin is taken off its
# net, and a gate whose enable had been 1 kept passing only the falling edge
# of its clock after it (36 registers of tile 7's output chain in R31's flat
# timing, and f2 of tests/register_clocks). A case analysis set and taken
# off again on a freed pin makes it propagate every constant again, which
# clears that. Returns the pins freed.
proc free_constant_gate_enables {} {
  set freed {}
  foreach gate [get_cells -quiet -hierarchical -filter "ref_name =~ ICG*"] {
    set pin [get_pins -of_objects $gate -filter "lib_pin_name == ENA"]
    if {[llength $pin] != 1} { error "clock gate [get_full_name $gate] has no single ENA pin" }
    if {[sta::pin_sim_logic_value $pin] in {0 1}} {
      lappend freed $pin
      sta::disconnect_pin_cmd $pin
    }
  }
  if {[llength $freed]} {
    set pin [lindex $freed 0]
    set_case_analysis 0 $pin
    unset_case_analysis $pin
  }
  foreach pin $freed {
    if {[sta::pin_sim_logic_value $pin] ne "X"} {
      error "clock gate enable [get_full_name $pin] still reads [sta::pin_sim_logic_value $pin] after it was freed"
    }
  }
  return [lmap pin $freed { get_full_name $pin }]
}
