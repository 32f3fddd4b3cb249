# ============================================================================
# clock_tree_power.tcl : a placed top's clock tree, count and power
# ============================================================================
#
# Run by openroad on the DEF of the top's clock stage. Environment:
#   DEF       the stage's DEF (build/cgra_array*/clock.def)
#   LEFS      technology, cells, tile and SRAM LEF
#   LIBS      the typical corner's Liberty files, macros' views last
#   SDC       the grade's func constraints
#   ACTIVITY  activity.tcl of a sign-off run of the same grade

foreach lef $::env(LEFS) {
  read_lef $lef
}
foreach lib $::env(LIBS) {
  read_liberty $lib
}
read_def $::env(DEF)
read_sdc $::env(SDC)
set_propagated_clock [all_clocks]
source $::env(FLOW_HOME)/platforms/asap7/setRC.tcl
set_layer_rc -layer M8 -resistance 8.4e-3
set_layer_rc -layer M9 -resistance 8.9e-3
estimate_parasitics -placement
set_cmd_units -time ns -capacitance pF -resistance kOhm

# ----------------------------------------------------------------------------
# Activity
# ----------------------------------------------------------------------------

# The sign-off file names the buffers of its own tree, which are not these.
# Registers, clock gates and ports take its figures, and every buffer of
# the tree takes those of the clock port or gate output at its head.
namespace eval ::so {}
source $::env(ACTIVITY)
foreach pin [get_pins -hierarchical *] {
  set name [string map {\\ {} / .} [get_full_name $pin]]
  if {[info exists ::so::activity($name)]} {
    sta::set_power_pin_activity $pin {*}$::so::activity($name)
  }
}
foreach port [get_ports *] {
  set name [get_full_name $port]
  if {[info exists ::so::activity($name)]} {
    sta::set_power_input_port_activity $port {*}$::so::activity($name)
  }
}

# ----------------------------------------------------------------------------
# Tree from each clock port
# ----------------------------------------------------------------------------

set block [ord::get_db_block]
set buffers {}
set gates {}
foreach clock {clk axi_clk jtag_tck} {
  set pending [list [list [[$block findBTerm $clock] getNet] $::so::activity($clock) $clock]]
  while {[llength $pending]} {
    set pending [lassign $pending head]
    lassign $head net activity branch
    foreach pin [$net getITerms] {
      if {[$pin isOutputSignal]} continue
      set inst [$pin getInst]
      set master [[$inst getMaster] getName]
      if {[string match ICG* $master]} {
        lappend gates $inst
        set output [$inst findITerm GCLK]
        set name [string map {\\ {}} [$inst getName]].GCLK
        set gated [expr {[info exists ::so::activity($name)] ? $::so::activity($name) : $activity}]
        lappend pending [list [$output getNet] $gated gated]
      } elseif {[string match BUF* $master] || [string match INV* $master]} {
        set output [$inst findITerm Y]
        foreach term [list [$inst findITerm A] $output] {
          sta::set_power_pin_activity [sta::find_pin [$inst getName]/[[$term getMTerm] getName]] {*}$activity
        }
        lappend buffers [list $inst $clock $branch]
        lappend pending [list [$output getNet] $activity $branch]
      }
    }
  }
}

# ----------------------------------------------------------------------------
# Report
# ----------------------------------------------------------------------------

proc instance_mw {inst} {
  set power [sta::instance_power [sta::find_instance [$inst getName]] [sta::cmd_scene]]
  expr {([lindex $power 0] + [lindex $power 1] + [lindex $power 2]) * 1e3}
}

set counts {}
set power {}
foreach entry $buffers {
  lassign $entry inst clock branch
  set key "$clock [expr {$branch eq "gated" ? "gated" : "ungated"}]"
  if {![dict exists $counts $key]} {
    dict set counts $key 0
    dict set power $key 0.0
  }
  dict incr counts $key
  dict set power $key [expr {[dict get $power $key] + [instance_mw $inst]}]
}
set gate_mw 0.0
foreach inst $gates {
  set gate_mw [expr {$gate_mw + [instance_mw $inst]}]
}

puts [format "%-18s %7s %9s" group count mW]
set total_mw $gate_mw
set total_count 0
foreach key [lsort [dict keys $counts]] {
  puts [format "%-18s %7d %9.3f" $key [dict get $counts $key] [dict get $power $key]]
  set total_mw [expr {$total_mw + [dict get $power $key]}]
  incr total_count [dict get $counts $key]
}
puts [format "%-18s %7d %9.3f" "clock gates" [llength $gates] $gate_mw]
puts [format "%-18s %7d %9.3f" "clock tree" $total_count $total_mw]
