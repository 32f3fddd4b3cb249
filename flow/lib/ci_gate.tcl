# ============================================================================
# ci_gate.tcl : constraint, macro and supply gate on a placed level
# ============================================================================

set build $::env(BUILD)
set stage $::env(STAGE)
set mode  $::env(MODE)

read_db $build/$stage.odb
source flow/lib/setup.tcl
read_sdc $::env(SDC)

set failures 0

# ----------------------------------------------------------------------------
# Unconstrained endpoints, unclocked registers, loops
# ----------------------------------------------------------------------------

set report $build/reports/gate_setup_$mode.rpt
sta::redirect_file_begin $report
check_setup -verbose -unconstrained_endpoints -no_clock -loops -generated_clocks -multiple_clock
sta::redirect_file_end
set handle [open $report]
set findings [string trim [read $handle]]
close $handle
if {$findings ne ""} {
  puts "gate: check_setup in $mode reports:"
  puts [join [lrange [split $findings \n] 0 20] \n]
  incr failures
}

# ----------------------------------------------------------------------------
# Macros
# ----------------------------------------------------------------------------

set block [ord::get_db_block]
set core  [$block getCoreArea]
set macros {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    lappend macros $inst
  }
}

foreach inst $macros {
  set name [$inst getName]
  set box  [$inst getBBox]
  if {[$inst getPlacementStatus] ni {FIRM LOCKED COVER}} {
    puts "gate: macro $name is [$inst getPlacementStatus], not fixed"
    incr failures
  }
  if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] ||
      [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
    puts "gate: macro $name lies outside the core"
    incr failures
  }
  if {[$inst getOrient] ni {R0 MX MY R180}} {
    puts "gate: macro $name has orientation [$inst getOrient]"
    incr failures
  }
}

foreach first $macros {
  foreach second $macros {
    if {[$first getName] >= [$second getName]} {
      continue
    }
    set a [$first getBBox]
    set b [$second getBBox]
    if {[$a xMin] < [$b xMax] && [$b xMin] < [$a xMax] &&
        [$a yMin] < [$b yMax] && [$b yMin] < [$a yMax]} {
      puts "gate: macros [$first getName] and [$second getName] overlap"
      incr failures
    }
  }
}

# ----------------------------------------------------------------------------
# Supplies
# ----------------------------------------------------------------------------

set open 0
foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    set type [[$iterm getMTerm] getSigType]
    if {$type in {POWER GROUND} && [$iterm getNet] eq "NULL"} {
      incr open
      if {$open <= 10} {
        puts "gate: supply pin [$inst getName]/[[$iterm getMTerm] getName] is unconnected"
      }
    }
  }
}
if {$open > 0} {
  puts "gate: $open supply pins unconnected"
  incr failures
}

foreach net [$block getNets] {
  if {[$net getSigType] in {POWER GROUND} && [llength [$net getSWires]] == 0} {
    puts "gate: supply net [$net getName] has no grid"
    incr failures
  }
}

puts "gate: $mode, [llength $macros] macros, $failures failures"
if {$failures > 0} {
  error "gate failed in $mode"
}
