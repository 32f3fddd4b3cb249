# ============================================================================
# scan_swap.tcl : registers swapped for their mux-D scan twins
# ============================================================================

# The scan twin has two more pins than the register, which swapMaster
# refuses, so each register is rebuilt as a new instance under its own name.
# First stages of synchronizers stay plain, so that no chain ends on one.

set block       [ord::get_db_block]
set scan_enable [[$block findBTerm scan_en] getNet]
set swapped     0
set kept        {}

# A level may name more registers to keep plain
if {![info exists scan_keep]} {
  set scan_keep {*sync*stage1*}
}

foreach register [$block getInsts] {
  set cell [[$register getMaster] getName]
  if {![dict exists $scan_twins $cell]} continue
  set name [$register getName]
  set keep 0
  foreach pattern $scan_keep {
    if {[string match $pattern $name]} {
      set keep 1
    }
  }
  if {$keep} {
    lappend kept $name
    continue
  }

  set twin [odb::dbInst_create $block [[ord::get_db] findMaster [dict get $scan_twins $cell]] $name.scan]
  foreach pin [$register getITerms] {
    set net [$pin getNet]
    if {$net eq "NULL" || [$pin isSpecial]} continue
    [$twin findITerm [[$pin getMTerm] getName]] connect $net
  }
  odb::dbInst_destroy $register
  $twin rename $name
  [$twin findITerm SE] connect $scan_enable
  incr swapped
}

puts "scan swap: $swapped registers swapped, [llength $kept] synchronizer first stages kept"
foreach name $kept {
  puts "  kept $name"
}

# Clock gates that synthesis inferred come with their test enable tied low.
# In scan shift each gate must pass the clock, as the RTL's own gates do, so
# their test enable takes scan_en.
set opened 0
foreach gate [$block getInsts] {
  if {![string match {clockgate$*} [$gate getName]]} continue
  if {![string match ICG* [[$gate getMaster] getName]]} continue
  set test_enable [$gate findITerm SE]
  set tie [$test_enable getNet]
  if {$tie ne "NULL" && $tie ne $scan_enable} {
    set driver ""
    foreach pin [$tie getITerms] {
      if {[$pin isOutputSignal]} {
        set driver [[$pin getInst] getMaster]
      }
    }
    if {$driver eq "" || ![string match TIELO* [$driver getName]]} {
      error "scan swap: the test enable of [$gate getName] is driven by [$tie getName], not tied low"
    }
    $test_enable disconnect
  }
  $test_enable connect $scan_enable
  incr opened
}
puts "scan swap: $opened inferred clock gates take scan_en as test enable"
