# ============================================================================
# clock_pin_power.tcl : power that each register's clock pin draws
# ============================================================================
#
# Run by openroad. Reads the final database of a sign-off run, its typical
# parasitics and the activity that its power check annotated, keeps only the
# activity of the registers' and clock gates' clock pins (every other pin is
# held still), and writes the internal power of each register and latch as
# it then stands: the power that its clock pin draws while its data does not
# move. power_breakdown.py counts that share with the clock network.
#
# Environment:
#   RUN   the sign-off run's folder (layout/final.odb, parasitics/TT.spef,
#         activity/activity.tcl)
#   LIBS  the typical corner's Liberty files, macros' views last
#   OUT   the table to write: instance, cell, clock_internal_w

set run $::env(RUN)
foreach file [list $run/layout/final.odb $run/parasitics/TT.spef $run/activity/activity.tcl] {
  if {![file exists $file]} {
    puts "Error: $file is missing"
    exit 1
  }
}

foreach lib $::env(LIBS) {
  read_liberty $lib
}
read_db $run/layout/final.odb
read_spef $run/parasitics/TT.spef
set_cmd_units -time ns -capacitance pF -resistance kOhm

# The inputs still, then on each register the clock pin at its annotated
# toggle density and every other pin still (a global setting would override
# the pins' own)
set_power_activity -input -density 0 -duty 0.5

set densities [dict create]
set stream [open $run/activity/activity.tcl]
while {[gets $stream line] >= 0} {
  if {[regexp {^set "::so::activity\((.*)\.CLK\)" \{(\S+) (\S+)\}$} $line -> name density duty]} {
    dict set densities [string map {\\ {}} $name] [list $density $duty]
  }
}
close $stream
if {[dict size $densities] == 0} {
  puts "Error: no clock pin activity in $run/activity/activity.tcl"
  exit 1
}

set registers {}
set annotated 0
foreach inst [sta::network_leaf_instances] {
  if {![regexp {^(DFF|SDF|DHL|DLL|ICG)} [get_property $inst ref_name]]} continue
  set name [string map {\\ {} / .} [get_full_name $inst]]
  if {![dict exists $densities $name]} {
    puts "Error: no activity for the clock pin of $name"
    exit 1
  }
  set pin [sta::find_pin [get_full_name $inst]/CLK]
  if {$pin eq "NULL"} {
    puts "Error: $name has no pin CLK"
    exit 1
  }
  foreach other [get_pins -of_objects $inst] {
    sta::set_power_pin_activity $other 0 0.5
  }
  sta::set_power_pin_activity $pin {*}[dict get $densities $name]
  lappend registers $inst
  incr annotated
}

set table [open $::env(OUT) w]
puts $table "instance\tcell\tclock_internal_w"
foreach inst $registers {
  set power [sta::instance_power $inst [sta::cmd_scene]]
  puts $table [join [list [string map {\\ {}} [get_full_name $inst]] [get_property $inst ref_name] [lindex $power 0]] \t]
}
close $table
puts "clock pins: $annotated registers and latches"
