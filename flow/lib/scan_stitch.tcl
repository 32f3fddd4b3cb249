# ============================================================================
# scan_stitch.tcl : scan chains by placement with lockup latches
# ============================================================================

set block      [ord::get_db_block]
set chain_file $::env(BUILD)/scan_chains.txt

# One chain for each scan_in port
set chain_count 0
foreach term [$block getBTerms] {
  if {[string match {scan_in\[*\]} [$term getName]]} {
    incr chain_count
  }
}

# Center of a placed instance or port, in database units
proc center {object} {
  set box [$object getBBox]
  list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

# Clock gate that drives a flop's clock pin, or nothing for a free flop
proc clock_gate_of {flop} {
  set net [[$flop findITerm CLK] getNet]
  foreach pin [$net getITerms] {
    if {[$pin isOutputSignal] && [string match ICG* [[[$pin getInst] getMaster] getName]]} {
      return [[$pin getInst] getName]
    }
  }
  return ""
}

# ----------------------------------------------------------------------------
# Scan flops by place
# ----------------------------------------------------------------------------

set flops {}
foreach inst [$block getInsts] {
  if {[string match SDFH* [[$inst getMaster] getName]]} {
    lappend flops [list $inst {*}[center $inst]]
  }
}
set flops [lsort -integer -index 1 $flops]
set total [llength $flops]

# ----------------------------------------------------------------------------
# Chain order
# ----------------------------------------------------------------------------

# Each chain takes an equal share of the flops from west to east and runs
# through them in vertical strips of equal count, up one strip and down the
# next. An even strip count brings the chain back to the south edge, and the
# strips are taken from the end nearer scan_in.
set strip_width 6.0
set dbu [$block getDbUnitsPerMicron]
set orders {}
for {set chain 0} {$chain < $chain_count} {incr chain} {
  set first [expr {$chain * $total / $chain_count}]
  set last  [expr {($chain + 1) * $total / $chain_count - 1}]
  set share [lrange $flops $first $last]

  set span   [expr {([lindex $share end 1] - [lindex $share 0 1]) / double($dbu)}]
  set strips [expr {max(2, 2 * round($span / $strip_width / 2.0))}]
  set scan_in_x  [lindex [center [$block findBTerm "scan_in\[$chain\]"]] 0]
  set scan_out_x [lindex [center [$block findBTerm "scan_out\[$chain\]"]] 0]
  set strip_order {}
  for {set strip 0} {$strip < $strips} {incr strip} {
    lappend strip_order $strip
  }
  if {$scan_in_x > $scan_out_x} {
    set strip_order [lreverse $strip_order]
  }

  set order {}
  set upward 1
  foreach strip $strip_order {
    set begin [expr {$strip * [llength $share] / $strips}]
    set end   [expr {($strip + 1) * [llength $share] / $strips - 1}]
    set column [lsort -integer -index 2 [lrange $share $begin $end]]
    if {!$upward} {
      set column [lreverse $column]
    }
    foreach entry $column {
      lappend order [lindex $entry 0]
    }
    set upward [expr {!$upward}]
  }

  # The registers behind one clock gate follow each other, from where the
  # strips first reach one of them. Their clock branches part only below the
  # gate, so a shift path between two of them sees little skew. A hop between
  # two gates' branches parts two levels below the root, and by location
  # alone nine in ten of those hops missed the 10 ps hold margin at FF.
  set members [dict create]
  foreach flop $order {
    dict lappend members [clock_gate_of $flop] $flop
  }
  set grouped {}
  set done [dict create]
  foreach flop $order {
    set gate [clock_gate_of $flop]
    if {$gate eq ""} {
      lappend grouped $flop
    } elseif {![dict exists $done $gate]} {
      dict set done $gate 1
      lappend grouped {*}[dict get $members $gate]
    }
  }
  lappend orders $grouped
}

# ----------------------------------------------------------------------------
# Stitch
# ----------------------------------------------------------------------------

# SDFH has only QN, so every stage inverts. Each chain ends in a latch that is
# open while the clock is low, which holds the last bit for half a cycle
# beyond the launching edge before scan_out.
set latch_master [[ord::get_db] findMaster $lockup_latch]
set chains {}
for {set chain 0} {$chain < $chain_count} {incr chain} {
  set order [lindex $orders $chain]
  set previous [[$block findBTerm "scan_in\[$chain\]"] getNet]
  foreach flop $order {
    [$flop findITerm SI] connect $previous
    set output [$flop findITerm QN]
    set previous [$output getNet]
    if {$previous eq "NULL"} {
      set previous [odb::dbNet_create $block "[$flop getName].scan_qn"]
      $output connect $previous
    }
  }

  set last  [lindex $order end]
  set latch [odb::dbInst_create $block $latch_master scan_lockup_$chain]
  [$latch findITerm D] connect $previous
  [$latch findITerm CLK] connect [[$last findITerm CLK] getNet]
  $latch setLocation {*}[lrange [center $last] 0 1]
  $latch setPlacementStatus PLACED

  # The RTL ties scan_out low. The port moves to the latch, and the constant
  # that drove it (a tie cell, perhaps behind a buffer) goes once nothing
  # else reads it.
  set port [$block findBTerm "scan_out\[$chain\]"]
  set unread [list [$port getNet]]
  $port disconnect
  while {[llength $unread]} {
    set net [lindex $unread 0]
    set unread [lrange $unread 1 end]
    set readers [llength [$net getBTerms]]
    foreach pin [$net getITerms] {
      if {[$pin isInputSignal]} {
        incr readers
      }
    }
    if {$readers} continue
    foreach pin [$net getITerms] {
      set driver [$pin getInst]
      set outputs 0
      foreach output [$driver getITerms] {
        if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
          incr outputs
        }
      }
      if {$outputs > 1 || [[$driver getMaster] isSequential]} continue
      foreach input [$driver getITerms] {
        if {[$input isInputSignal] && [$input getNet] ne "NULL"} {
          lappend unread [$input getNet]
        }
      }
      odb::dbInst_destroy $driver
    }
    odb::dbNet_destroy $net
  }
  set output_net [odb::dbNet_create $block "scan_out\[$chain\]"]
  if {$output_net eq "NULL"} {
    set output_net [odb::dbNet_create $block "scan_lockup_${chain}_q"]
  }
  $port connect $output_net
  [$latch findITerm Q] connect $output_net

  lappend chains [list $chain $order $latch]
}
global_connect

# ----------------------------------------------------------------------------
# Chain definitions
# ----------------------------------------------------------------------------

# One line per cell in shift order from scan_in. The last column is 1 where
# the cell holds the complement of the bit shifted in at scan_in.
set lengths {}
set file [open $chain_file w]
puts $file "# [$block getName] scan chains"
puts $file "# chain INDEX SCAN_IN SCAN_OUT LENGTH INVERTED_AT_SCAN_OUT"
puts $file "# POSITION INSTANCE CELL INVERTED"
foreach entry $chains {
  lassign $entry chain order latch
  set length [llength $order]
  lappend lengths $length
  puts $file "chain $chain scan_in\[$chain\] scan_out\[$chain\] $length [expr {$length % 2}]"
  set position 0
  foreach flop $order {
    incr position
    puts $file "$position [string map {\\ {}} [$flop getName]] [[$flop getMaster] getName] [expr {($position - 1) % 2}]"
  }
  puts $file "lockup [$latch getName] [[$latch getMaster] getName]"
}
close $file

set longest  [tcl::mathfunc::max {*}$lengths]
set shortest [tcl::mathfunc::min {*}$lengths]
puts [format "scan stitch: %d chains of %s flops, %.2f%% apart" \
  $chain_count [join $lengths ", "] [expr {100.0 * ($longest - $shortest) / $longest}]]
