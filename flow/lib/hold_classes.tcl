# ============================================================================
# hold_classes.tcl : hold misses and hold buffers by endpoint class
# ============================================================================

# Class of a timing endpoint or of the pin that a hold buffer serves
proc hold_class {pin_name} {
  regsub {.*/} $pin_name {} pin
  regsub {/[^/]*$} $pin_name {} inst
  if {$pin eq "SI"} {
    return "scan SI"
  }
  if {[string match {*u_ram} $inst]} {
    return "SRAM input"
  }
  if {[string match {g_tile*u_tile} $inst]} {
    regsub {\[.*} $pin {} pin
    return "tile $pin"
  }
  if {[string match scan_lockup* $inst]} {
    return "lockup latch"
  }
  if {![string match */* $pin_name]} {
    return "output port"
  }
  regsub -all {\\} $inst {} inst
  regsub {\..*} $inst {} unit
  regsub {\[.*} $unit {} unit
  regsub {\$.*} $unit {} unit
  return "$unit D"
}

# Endpoints below a hold slack (ps) at one corner, counted by class
proc hold_misses {corner limit} {
  set counts [dict create]
  foreach path_end [find_timing_paths -path_delay min -corner $corner -group_path_count 100000 \
                      -endpoint_path_count 1 -slack_max $limit] {
    set class [hold_class [get_full_name [$path_end pin]]]
    set slack [expr {[$path_end slack] * 1e12}]
    dict lappend counts $class $slack
  }
  return $counts
}

# Hold buffers counted by the class of the first endpoint that they lead
# to, through buffers and logic
proc hold_buffers {} {
  set block [ord::get_db_block]
  set counts [dict create]
  foreach inst [$block getInsts] {
    if {![string match hold* [$inst getName]]} continue
    set class "unknown"
    set pending [list [[$inst findITerm Y] getNet]]
    for {set step 0} {$step < 200 && [llength $pending] && $class eq "unknown"} {incr step} {
      set net [lindex $pending 0]
      set pending [lrange $pending 1 end]
      if {$net eq "NULL"} continue
      if {[llength [$net getBTerms]]} {
        set class "output port"
        break
      }
      foreach pin [$net getITerms] {
        if {![$pin isInputSignal]} continue
        set reader [$pin getInst]
        set master [$reader getMaster]
        if {[$master isSequential] || [$master isBlock]} {
          set class [hold_class "[$reader getName]/[[$pin getMTerm] getName]"]
          break
        }
        foreach output [$reader getITerms] {
          if {[$output isOutputSignal]} {
            lappend pending [$output getNet]
          }
        }
      }
    }
    dict incr counts $class
  }
  return $counts
}

# Both tables into one report
proc report_hold_classes {file limit} {
  set handle [open $file w]
  foreach corner {fast slow} {
    set misses [hold_misses $corner $limit]
    puts $handle "Endpoints below $limit ps of hold slack at the $corner corner"
    puts $handle [format "  %-24s %6s %8s %8s" class count worst median]
    set total 0
    foreach class [lsort [dict keys $misses]] {
      set slacks [lsort -real [dict get $misses $class]]
      incr total [llength $slacks]
      puts $handle [format "  %-24s %6d %8.1f %8.1f" $class [llength $slacks] [lindex $slacks 0] \
                      [lindex $slacks [expr {[llength $slacks] / 2}]]]
    }
    puts $handle [format "  %-24s %6d" total $total]
  }
  set buffers [hold_buffers]
  puts $handle "Hold buffers by the endpoint that they lead to"
  set total 0
  foreach class [lsort [dict keys $buffers]] {
    incr total [dict get $buffers $class]
    puts $handle [format "  %-24s %6d" $class [dict get $buffers $class]]
  }
  puts $handle [format "  %-24s %6d" total $total]
  close $handle
  set handle [open $file r]
  puts -nonewline [read $handle]
  close $handle
}

# The worst few hold paths of each class at one corner, in full
proc report_hold_examples {file limit corner count} {
  set shown [dict create]
  set handle [open $file w]
  foreach path_end [find_timing_paths -path_delay min -corner $corner -group_path_count 100000 \
                      -endpoint_path_count 1 -slack_max $limit] {
    set pin [$path_end pin]
    set class [hold_class [get_full_name $pin]]
    dict incr shown $class
    if {[dict get $shown $class] > $count} continue
    puts $handle "Class $class, example [dict get $shown $class]"
    with_output_to_variable text \
      [list report_checks -path_delay min -corner $corner -to $pin -fields {slew cap} -digits 1]
    puts $handle $text
  }
  close $handle
}
