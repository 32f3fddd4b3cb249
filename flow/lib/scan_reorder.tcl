# ============================================================================
# scan_reorder.tcl : top chains reordered by clock arrival
# ============================================================================

source flow/lib/clock_arrivals.tcl

set block      [ord::get_db_block]
set stitched   $::env(BUILD)/scan_chains_stitched.txt
set chain_file $::env(BUILD)/scan_chains.txt

# ----------------------------------------------------------------------------
# Chain definition
# ----------------------------------------------------------------------------

# Lines as written by the stitch, kept in order; runs of flop lines between
# a tile, a latch or the chain's ends are the segments that may be reordered
set header {}
set chains {}
set handle [open $stitched r]
while {[gets $handle line] >= 0} {
  if {[string match #* $line]} {
    lappend header $line
  } elseif {[string match {chain *} $line]} {
    lappend chains [list $line {}]
  } else {
    set last [lindex $chains end]
    lset chains end [list [lindex $last 0] [concat [lindex $last 1] [list $line]]]
  }
}
close $handle

proc find_instance {name} {
  set block [ord::get_db_block]
  set inst [$block findInst $name]
  if {$inst eq "NULL"} {
    set inst [$block findInst [string map {[ \\[ ] \\]} $name]]
  }
  if {$inst eq "NULL"} {
    error "scan reorder: $name is not in the layout"
  }
  return $inst
}

# ----------------------------------------------------------------------------
# Consumer of a segment
# ----------------------------------------------------------------------------

# The pin that takes a segment's last bit: the latch's D, or at scan_out the
# first of the buffers that serve the port alone
proc segment_consumer {next_line chain_index} {
  set block [ord::get_db_block]
  switch [lindex $next_line 0] {
    lockup { return [[find_instance [lindex $next_line 1]] findITerm D] }
    tile   { return [[find_instance [lindex $next_line 2]] findITerm "scan_in\[[lindex $next_line 3]\]"] }
  }
  set port [$block findBTerm "scan_out\[$chain_index\]"]
  set net [$port getNet]
  set consumer $port
  for {set depth 0} {$depth < 16} {incr depth} {
    set driver NULL
    foreach pin [$net getITerms] {
      if {[$pin isOutputSignal]} {
        set driver $pin
      }
    }
    if {$driver eq "NULL" || ![string match BUF* [[[$driver getInst] getMaster] getName]]} break
    set input [[$driver getInst] findITerm A]
    set readers 0
    foreach pin [[$input getNet] getITerms] {
      if {[$pin isInputSignal]} {
        incr readers
      }
    }
    set consumer $input
    if {$readers > 1 || [llength [[$input getNet] getBTerms]]} break
    set net [$input getNet]
  }
  return $consumer
}

# ----------------------------------------------------------------------------
# Order
# ----------------------------------------------------------------------------

# Within a segment, flops go in falling order of their clock arrival at the
# fast corner, one leaf net at a time, so that no flop captures on a later
# edge than the one that launches its bit. Leaves within 3 ps of each other
# keep the placement order, which keeps the wires short (lsort is stable).
set bin 3.0
set moved 0
set new_chains {}
foreach chain $chains {
  lassign $chain chain_line lines
  set chain_index [lindex $chain_line 1]
  set segments {}
  set current {}
  foreach line $lines {
    if {[string is integer -strict [lindex $line 0]]} {
      lappend current $line
    } else {
      lappend segments [list flops $current] [list other $line]
      set current {}
    }
  }
  lappend segments [list flops $current]

  set new_lines {}
  for {set index 0} {$index < [llength $segments]} {incr index} {
    lassign [lindex $segments $index] kind content
    if {$kind eq "other"} {
      lappend new_lines $content
      continue
    }
    if {![llength $content]} continue

    set leaves [dict create]
    set first_seen [dict create]
    set position 0
    foreach line $content {
      set inst [find_instance [lindex $line 1]]
      set clock_pin [$inst findITerm CLK]
      set leaf [[$clock_pin getNet] getName]
      set pattern "[string map {[ \\[ ] \\]} [$inst getName]]/CLK"
      set arrival [pin_arrival [get_pins $pattern] [lindex $line 4] fast]
      if {$arrival eq ""} {
        error "scan reorder: no clock arrival at [$inst getName]/CLK"
      }
      dict lappend leaves $leaf [list $line $inst $arrival]
      if {![dict exists $first_seen $leaf]} {
        dict set first_seen $leaf $position
      }
      incr position
    }
    set groups {}
    dict for {leaf members} $leaves {
      set sum 0.0
      foreach member $members {
        set sum [expr {$sum + [lindex $member 2]}]
      }
      set mean [expr {$sum / [llength $members]}]
      lappend groups [list [expr {-int(floor($mean / $bin))}] [dict get $first_seen $leaf] $members]
    }
    set groups [lsort -integer -index 1 $groups]
    set groups [lsort -integer -index 0 $groups]

    # Rewire the segment from the net that fed its first flop
    set first_inst [find_instance [lindex [lindex $content 0] 1]]
    set source [[$first_inst findITerm SI] getNet]
    if {$index > 0} {
      set before [lindex [lindex $segments [expr {$index - 1}]] 1]
      switch [lindex $before 0] {
        lockup { set source [[[find_instance [lindex $before 1]] findITerm Q] getNet] }
        tile   { set source [[[find_instance [lindex $before 2]] findITerm "scan_out\[[lindex $before 3]\]"] getNet] }
      }
    }
    set next_line [expr {$index + 1 < [llength $segments] ? [lindex [lindex $segments [expr {$index + 1}]] 1] : ""}]
    set consumer [segment_consumer $next_line $chain_index]

    set previous $source
    set order {}
    foreach group $groups {
      foreach member [lindex $group 2] {
        lassign $member line inst arrival
        set si [$inst findITerm SI]
        if {[$si getNet] ne $previous} {
          incr moved
          $si connect $previous
        }
        set previous [[$inst findITerm QN] getNet]
        lappend order $line
      }
    }
    if {[$consumer getNet] ne $previous} {
      $consumer disconnect
      $consumer connect $previous
    }
    lappend new_lines {*}$order
  }
  lappend new_chains [list $chain_line $new_lines]
}

# ----------------------------------------------------------------------------
# Buffers left without a reader
# ----------------------------------------------------------------------------

set removed 0
set found 1
while {$found} {
  set found 0
  foreach inst [$block getInsts] {
    if {![string match BUF* [[$inst getMaster] getName]]} continue
    set output [[$inst findITerm Y] getNet]
    if {$output eq "NULL"} continue
    if {[llength [$output getBTerms]]} continue
    set readers 0
    foreach pin [$output getITerms] {
      if {[$pin isInputSignal]} {
        incr readers
      }
    }
    if {$readers} continue
    odb::dbInst_destroy $inst
    odb::dbNet_destroy $output
    incr removed
    set found 1
  }
}

# ----------------------------------------------------------------------------
# Definition, with positions and inversions renumbered
# ----------------------------------------------------------------------------

set handle [open $chain_file w]
foreach line $header {
  puts $handle $line
}
foreach chain $new_chains {
  lassign $chain chain_line lines
  puts $handle $chain_line
  set position 0
  foreach line $lines {
    switch -regexp -- [lindex $line 0] {
      {^lockup$} {
        puts $handle $line
      }
      {^tile$} {
        lassign $line kind first name tile_chain length offset definition
        puts $handle "tile [expr {$position + 1}] $name $tile_chain $length [expr {$position % 2}] $definition"
        incr position $length
      }
      default {
        incr position
        lassign $line old_position name cell inverted clock
        puts $handle "$position $name $cell [expr {($position - 1) % 2}] $clock"
      }
    }
  }
}
close $handle

puts "scan reorder: $moved scan inputs moved, $removed unread buffers removed"
