# ============================================================================
# scan_check.tcl : scan chains traced against their definition
# ============================================================================

read_db $::env(BUILD)/final.odb
set block [ord::get_db_block]

# Parity of the inverters between a net and a pin or port that it reaches
# through buffers (delay buffers too) and inverters alone, or -1 where it
# does not reach it
proc reaches {net target} {
  set visited {}
  set pending [list [list $net 0]]
  while {[llength $pending]} {
    lassign [lindex $pending 0] net parity
    set pending [lrange $pending 1 end]
    if {[dict exists $visited [$net getName]]} continue
    dict set visited [$net getName] 1
    foreach term [$net getBTerms] {
      if {$term eq $target} {
        return $parity
      }
    }
    foreach pin [$net getITerms] {
      if {![$pin isInputSignal]} continue
      if {$pin eq $target} {
        return $parity
      }
      set cell [[[$pin getInst] getMaster] getName]
      if {[string match BUF* $cell] || [string match HB* $cell] || [string match INV* $cell]} {
        set output [[[$pin getInst] findITerm Y] getNet]
        if {$output ne "NULL"} {
          lappend pending [list $output [expr {[string match INV* $cell] ? !$parity : $parity}]]
        }
      }
    }
  }
  return -1
}

# ----------------------------------------------------------------------------
# Definition
# ----------------------------------------------------------------------------

set expected {}
set handle [open $::env(BUILD)/scan_chains.txt r]
while {[gets $handle line] >= 0} {
  if {[regexp {^chain (\d+) \S+ \S+ (\d+)} $line -> chain length]} {
    set current $chain
    continue
  }
  if {[string match #* $line]} continue
  lassign $line first second third
  switch -regexp -- $first {
    {^lockup$} { dict lappend expected $current [list lockup $second] }
    {^tile$}   { dict lappend expected $current [list tile $third [lindex $line 3]] }
    default    { dict lappend expected $current [list flop $second] }
  }
}
close $handle

# ----------------------------------------------------------------------------
# Trace
# ----------------------------------------------------------------------------

set faults 0
dict for {chain elements} $expected {
  set net [[$block findBTerm "scan_in\[$chain\]"] getNet]
  set inversions 0
  foreach element $elements {
    lassign $element kind name detail
    set inst [$block findInst $name]
    if {$inst eq "NULL"} {
      set inst [$block findInst [string map {[ \\[ ] \\]} $name]]
    }
    if {$inst eq "NULL"} {
      puts "scan check: chain $chain names $name, which is not in the layout"
      incr faults
      break
    }
    switch $kind {
      flop   { set input SI; set output QN }
      lockup { set input D; set output Q }
      tile   { set input "scan_in\[$detail\]"; set output "scan_out\[$detail\]" }
    }
    set parity [reaches $net [$inst findITerm $input]]
    if {$parity < 0} {
      puts "scan check: chain $chain does not reach $name/$input"
      incr faults
      break
    }
    set inversions [expr {$inversions ^ $parity}]
    set net [[$inst findITerm $output] getNet]
  }
  set parity [reaches $net [$block findBTerm "scan_out\[$chain\]"]]
  if {$parity < 0} {
    puts "scan check: chain $chain does not end at scan_out\[$chain\]"
    incr faults
  } elseif {$inversions ^ $parity} {
    puts "scan check: chain $chain has an odd count of inverters outside its cells"
    incr faults
  }
}
puts "scan check: [dict size $expected] chains traced, $faults faults"
if {$faults} {
  exit 1
}
