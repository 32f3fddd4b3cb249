# ============================================================================
# exception_counts.tcl : endpoints that each timing exception covers
# ============================================================================

suppress_msg 1212
source flow/lib/cells.tcl
source flow/lib/register_clocks.tcl

set level $::env(LEVEL)
set mode  $::env(MODE)
set out   $::env(OUT)

proc fail {message} {
  puts "exception counts: $message"
  puts "FAIL"
  exit 1
}

# ----------------------------------------------------------------------------
# Netlist and libraries
# ----------------------------------------------------------------------------

set sdc     [expr {[info exists ::env(SDC)] ? $::env(SDC) : "constraints/$level/$mode.sdc"}]
set netlist [expr {[info exists ::env(NETLIST)] ? $::env(NETLIST) : "build/$level/final/$level.v"}]

# The top reads the tile as its timing view, as sign-off does
set corners {slow fast}
foreach corner $corners {
  set macro_libs($corner) {}
  if {$level eq "cgra_array"} {
    set macro_libs($corner) [list build/cgra_tile/views/cgra_tile.$corner.lib $lib_dir/fakeram_256x64.lib]
  }
}

foreach file [concat $netlist $sdc $macro_libs(slow) $macro_libs(fast)] {
  if {![file exists $file]} { fail "$file does not exist" }
}

define_corners {*}$corners
foreach corner $corners {
  foreach file [concat $libraries($corner,LVT) $libraries($corner,SLVT) $libraries($corner,RVT) $macro_libs($corner)] {
    read_liberty -corner $corner $file
  }
}
read_verilog $netlist
link_design $level

# ----------------------------------------------------------------------------
# Exceptions as the constraints set them
# ----------------------------------------------------------------------------

set exceptions {}

# The file and line that a command stands on
proc source_line {} {
  for {set level [expr {[info frame] - 1}]} {$level > 0} {incr level -1} {
    set frame [info frame $level]
    if {[dict exists $frame file] && [dict get $frame type] eq "source"} {
      return [list [dict get $frame file] [dict get $frame line]]
    }
  }
  # read_sdc runs the mode file line by line, outside any source frame
  if {[info exists ::sta::include_line]} { return [list [info script] $::sta::include_line] }
  return {}
}

# Objects by their names, with the bits of a bus folded into one name
proc object_names {objects} {
  set type [lindex [split [lindex $objects 0] _] end]
  set names {}
  foreach object $objects {
    set name [expr {$type eq "Clock" ? [get_name $object] : [get_full_name $object]}]
    regsub {\[\d+\]$} $name {[*]} name
    if {$name ni $names} { lappend names $name }
  }
  set query [dict get {Port get_ports Pin get_pins Clock get_clocks Instance get_cells Net get_nets} $type]
  if {[llength $names] == 1 && ![string match {*\[*} $names]} { return "\[$query $names\]" }
  return "\[$query {[join $names]}\]"
}

proc is_objects {value} {
  expr {[llength $value] > 0 && [regexp {^_[0-9a-f]+_p_[A-Za-z]+$} [lindex $value 0]]}
}

proc command_text {command arguments} {
  set words [list $command]
  foreach argument $arguments {
    lappend words [expr {[is_objects $argument] ? [object_names $argument] : $argument}]
  }
  join $words " "
}

# The comment block that heads the paragraph holding the line
proc reason {file line} {
  set stream [open $file]
  set lines [split [read $stream] \n]
  close $stream
  set comment {}
  for {set index [expr {$line - 2}]} {$index >= 0} {incr index -1} {
    set text [string trim [lindex $lines $index]]
    if {[string match "#*" $text]} {
      set comment [linsert $comment 0 [string trim [string range $text 1 end]]]
    } elseif {[llength $comment] || $text eq ""} {
      break
    }
  }
  join $comment " "
}

foreach command {set_false_path set_multicycle_path set_max_delay set_min_delay set_case_analysis} {
  rename $command ::original_$command
  proc $command {args} [string map [list COMMAND $command] {
    lassign [source_line] file line
    lappend ::exceptions [dict create command COMMAND arguments $args file $file line $line]
    tailcall ::original_COMMAND {*}$args
  }]
}

sta::redirect_string_begin
set status [catch {read_sdc $sdc} message]
set sdc_messages [sta::redirect_string_end]
puts -nonewline $sdc_messages
if {$status} { fail "$sdc: $message" }
foreach text [split $sdc_messages \n] {
  if {[regexp {not found|matches nothing|does nothing|ignored} $text]} { fail "$sdc: $text" }
}

# Only what the constraints set is counted
foreach command {set_false_path set_multicycle_path set_max_delay set_min_delay set_case_analysis} {
  rename $command {}
  rename ::original_$command $command
}

# ----------------------------------------------------------------------------
# Scan enable in shift and registers without a clock edge
# ----------------------------------------------------------------------------

if {$mode eq "shift"} {
  if {[catch { scan_enable_held_on_flops } held]} { fail "$sdc: $held" }
  puts "shift: scan_en held at 1 on $held scan flop SE pins, clock gates free"
}
set freed_enables [free_constant_gate_enables]
puts "clock gate enables held constant, taken off their nets: [llength $freed_enables]"
foreach pin $freed_enables { puts "  $pin" }

lassign [registers_without_clock] register_pins unclocked
puts "register clock pins: $register_pins, [llength $unclocked] without a clock edge"
foreach pin [lrange $unclocked 0 4] { puts "  no clock edge at $pin" }
if {[llength $unclocked]} { fail "[llength $unclocked] of $register_pins register clock pins get no clock edge in $mode" }

# ----------------------------------------------------------------------------
# Endpoints of each exception
# ----------------------------------------------------------------------------

# A false path for one check is counted on the paths of the other check
proc checked_side {command arguments} {
  set setup [expr {"-setup" in $arguments}]
  set hold  [expr {"-hold" in $arguments}]
  switch $command {
    set_max_delay       { return max }
    set_min_delay       { return min }
    set_multicycle_path { return [expr {$hold && !$setup ? "min" : "max"}] }
    set_false_path {
      if {$setup && !$hold} { return min }
      if {$hold && !$setup} { return max }
      return ""
    }
  }
}

proc path_keys {arguments} {
  set keys {}
  foreach index [lsearch -all -regexp $arguments {^-(rise_|fall_)?(from|to|through)$}] {
    lappend keys [lindex $arguments $index] [lindex $arguments $index+1]
  }
  return $keys
}

set stream [open $out w]
foreach corner $corners { set excepted($corner) [dict create] }
foreach exception $exceptions {
  dict with exception {}
  if {$file eq "" || $line eq ""} { fail "$command has no source line" }
  set place "[file tail $file]:$line"
  set why [reason $file $line]
  if {$why eq ""} { fail "$place: $command has no comment above it" }

  if {$command eq "set_case_analysis"} {
    lassign $arguments value objects
    puts $stream [join [list case $place [object_names $objects] $why $value] \t]
    continue
  }

  set text [command_text $command $arguments]
  set side [checked_side $command $arguments]
  if {$side eq ""} { fail "$place: $text removes both checks, so no path shows what it covers" }
  set endpoints [dict create]
  foreach corner $corners {
    set ends [find_timing_paths {*}[path_keys $arguments] -path_delay $side -scenes $corner \
                -group_path_count 10000000 -endpoint_path_count 1 -unique_paths_to_endpoint]
    foreach end $ends {
      set name [get_full_name [get_property $end endpoint]]
      dict set endpoints $name 1
      dict set excepted($corner) $name 1
    }
  }
  if {![dict size $endpoints]} { fail "$place: $text matches no endpoint in $mode" }
  puts $stream [join [list path $place $text $why [dict size $endpoints]] \t]
}
foreach corner $corners {
  puts $stream [join [list endpoints $corner "" "" [dict size $excepted($corner)]] \t]
}
close $stream
puts "PASS"
