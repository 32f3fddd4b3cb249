# ============================================================================
# clock_arrivals.tcl : clock arrival at register pins by corner
# ============================================================================

# Register clock pins of a clock, rising edge, macros left out
proc register_clock_pins {clock} {
  set pins {}
  foreach pin [all_registers -rise_clock [get_clocks $clock] -edge_triggered -clock_pins] {
    set instance [$pin instance]
    if {[get_property $instance is_macro] || [string match fakeram* [get_property $instance ref_name]]} continue
    lappend pins $pin
  }
  return $pins
}

# Arrival of a clock's rising edge at a pin, midway between early and late
proc pin_arrival {pin clock corner} {
  with_output_to_variable text [list report_arrival -scene $corner -digits 4 $pin]
  set head "($clock ^) r "
  set at [string first $head $text]
  if {$at < 0} {
    return ""
  }
  if {[scan [string range $text [expr {$at + [string length $head]}] end] %f:%f early late] != 2} {
    return ""
  }
  expr {($early + $late) / 2.0}
}

# Least, mean and most arrival over pins, and the count that was timed
proc arrival_spread {pins clock corner} {
  set times {}
  foreach pin $pins {
    set time [pin_arrival $pin $clock $corner]
    if {$time ne ""} {
      lappend times $time
    }
  }
  if {![llength $times]} {
    return {0 0 0 0}
  }
  list [tcl::mathfunc::min {*}$times] [expr {[tcl::mathop::+ {*}$times] / [llength $times]}] \
       [tcl::mathfunc::max {*}$times] [llength $times]
}
