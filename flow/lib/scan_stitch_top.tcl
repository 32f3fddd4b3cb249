# ============================================================================
# scan_stitch_top.tcl : top chains through the tiles' chains
# ============================================================================

set block       [ord::get_db_block]
set dbu         [$block getDbUnitsPerMicron]
set chain_file  $::env(BUILD)/scan_chains_stitched.txt
set tile_chains $::env(TILE_CHAINS)

# Center of a placed instance, port or pin, in database units
proc center {object} {
  set box [$object getBBox]
  list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

# Clock port behind a register clock pin, through buffers and clock gates
proc clock_port {pin} {
  set net [$pin getNet]
  for {set depth 0} {$depth < 32 && $net ne "NULL"} {incr depth} {
    foreach term [$net getBTerms] {
      return [$term getName]
    }
    set driver NULL
    foreach candidate [$net getITerms] {
      if {[$candidate isOutputSignal]} {
        set driver $candidate
      }
    }
    if {$driver eq "NULL"} {
      return ""
    }
    set inputs {}
    foreach input [[$driver getInst] getITerms] {
      if {[$input isInputSignal] && [$input getNet] ne "NULL"} {
        lappend inputs $input
      }
    }
    set next NULL
    foreach input $inputs {
      if {[[$input getMTerm] getName] in {CLK A}} {
        set next $input
      }
    }
    if {$next eq "NULL"} {
      return ""
    }
    set net [$next getNet]
  }
  return ""
}

# ----------------------------------------------------------------------------
# Tile chains
# ----------------------------------------------------------------------------

# Chain i of every tile has the length that the tile's definition gives
set tile_length {}
set handle [open $tile_chains r]
while {[gets $handle line] >= 0} {
  if {[regexp {^chain (\d+) \S+ \S+ (\d+)} $line -> index length]} {
    dict set tile_length $index $length
  }
}
close $handle

set tiles {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq "cgra_tile"} {
    lappend tiles [$inst getName]
  }
}
set tiles [lsort -dictionary $tiles]
set tile_count [llength $tiles]
set tile_chain_count [dict size $tile_length]
set chain_count [expr {$tile_count * $tile_chain_count}]

# ----------------------------------------------------------------------------
# Top scan flops by clock
# ----------------------------------------------------------------------------

set flops {}
set axi_total 0
foreach inst [$block getInsts] {
  if {![string match SDFH* [[$inst getMaster] getName]]} continue
  set port [clock_port [$inst findITerm CLK]]
  if {$port ni {clk axi_clk}} {
    error "scan stitch: [$inst getName] is clocked from '$port', not clk or axi_clk"
  }
  if {$port eq "axi_clk"} {
    incr axi_total
  }
  lappend flops [list $inst {*}[center $inst] $port]
}
set total [llength $flops]

# ----------------------------------------------------------------------------
# Shares
# ----------------------------------------------------------------------------

# Chain 2t+i takes chain i of tile t and then the top's share. The shares
# make every chain the same length, to within one flop.
set tile_flops 0
dict for {index length} $tile_length {
  incr tile_flops [expr {$tile_count * $length}]
}
set target [expr {($total + $tile_flops) / double($chain_count)}]
set shares {}
set given 0
for {set chain 0} {$chain < $chain_count} {incr chain} {
  set tile_chain [expr {$chain % $tile_chain_count}]
  set share [expr {int(floor($target * ($chain + 1) + 0.5)) - int(floor($target * $chain + 0.5)) \
                   - [dict get $tile_length $tile_chain]}]
  lappend shares $share
  incr given $share
}
lset shares end [expr {[lindex $shares end] + $total - $given}]

# ----------------------------------------------------------------------------
# Assignment by column and row
# ----------------------------------------------------------------------------

# Tiles t and 7 - t share column t of the floorplan. The top's flops are
# split west to east into the four columns, then low and high between the
# lower and upper tile, then west and east between that tile's two chains.
proc take {entries count index} {
  set sorted [lsort -integer -index $index $entries]
  list [lrange $sorted 0 [expr {$count - 1}]] [lrange $sorted $count end]
}

set columns [expr {$tile_count / 2}]
set remaining $flops
set assigned {}
for {set column 0} {$column < $columns} {incr column} {
  set lower $column
  set upper [expr {$tile_count - 1 - $column}]
  set lower_count 0
  set upper_count 0
  for {set index 0} {$index < $tile_chain_count} {incr index} {
    incr lower_count [lindex $shares [expr {$lower * $tile_chain_count + $index}]]
    incr upper_count [lindex $shares [expr {$upper * $tile_chain_count + $index}]]
  }
  lassign [take $remaining [expr {$lower_count + $upper_count}] 1] group remaining
  lassign [take $group $lower_count 2] lower_group upper_group
  foreach tile [list $lower $upper] group [list $lower_group $upper_group] {
    for {set index 0} {$index < $tile_chain_count} {incr index} {
      set chain [expr {$tile * $tile_chain_count + $index}]
      lassign [take $group [lindex $shares $chain] 1] share group
      dict set assigned $chain $share
    }
  }
}

# ----------------------------------------------------------------------------
# Order within a chain
# ----------------------------------------------------------------------------

# Flops run in vertical strips of equal count from west to east, up one strip
# and down the next. The axi_clk flops come first as a block of their own, so
# that a chain crosses between the clocks once.
set strip_width 6.0
proc serpentine {entries strip_width dbu} {
  if {[llength $entries] == 0} {
    return {}
  }
  set entries [lsort -integer -index 1 $entries]
  set span   [expr {([lindex $entries end 1] - [lindex $entries 0 1]) / double($dbu)}]
  set strips [expr {max(1, min([llength $entries], round($span / $strip_width)))}]
  set order {}
  set upward 1
  for {set strip 0} {$strip < $strips} {incr strip} {
    set begin [expr {$strip * [llength $entries] / $strips}]
    set end   [expr {($strip + 1) * [llength $entries] / $strips - 1}]
    set column [lsort -integer -index 2 [lrange $entries $begin $end]]
    if {!$upward} {
      set column [lreverse $column]
    }
    lappend order {*}$column
    set upward [expr {!$upward}]
  }
  return $order
}

set orders {}
for {set chain 0} {$chain < $chain_count} {incr chain} {
  set axi_part {}
  set core_part {}
  foreach entry [dict get $assigned $chain] {
    if {[lindex $entry 3] eq "axi_clk"} {
      lappend axi_part $entry
    } else {
      lappend core_part $entry
    }
  }
  dict set orders $chain [concat [serpentine $axi_part $strip_width $dbu] \
                                 [serpentine $core_part $strip_width $dbu]]
}

# ----------------------------------------------------------------------------
# Stitch
# ----------------------------------------------------------------------------

# A lockup latch is open while its clock is low, so the bit that it passes on
# is held for half a cycle after the launching edge. The tile's chain ends in
# one, ahead of the axi_clk flops, and one sits wherever the chain leaves
# them. Latches take the clock at its port, ahead of any clock gate.
proc add_lockup {name data clock location} {
  set block [ord::get_db_block]
  set latch [odb::dbInst_create $block [[ord::get_db] findMaster $::lockup_latch] $name]
  [$latch findITerm D] connect $data
  [$latch findITerm CLK] connect [[$block findBTerm $clock] getNet]
  $latch setLocation {*}$location
  $latch setPlacementStatus PLACED
  set output [odb::dbNet_create $block "${name}_q"]
  [$latch findITerm Q] connect $output
  list $latch $output
}

# The RTL ties scan_out low. The constant that drove a port (a tie cell,
# perhaps behind a buffer) goes once nothing else reads it.
proc free_output {port} {
  set block [ord::get_db_block]
  set unread [list [$port getNet]]
  $port disconnect
  while {[llength $unread]} {
    set net [lindex $unread 0]
    set unread [lrange $unread 1 end]
    if {$net eq "NULL"} continue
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
      if {$outputs > 1 || [[$driver getMaster] isSequential] || [[$driver getMaster] isBlock]} continue
      foreach input [$driver getITerms] {
        if {[$input isInputSignal] && [$input getNet] ne "NULL"} {
          lappend unread [$input getNet]
        }
      }
      odb::dbInst_destroy $driver
    }
    odb::dbNet_destroy $net
  }
}

set chains {}
for {set chain 0} {$chain < $chain_count} {incr chain} {
  set tile_index [expr {$chain / $tile_chain_count}]
  set tile_chain [expr {$chain % $tile_chain_count}]
  set tile [$block findInst [lindex $tiles $tile_index]]
  set tile_out [$tile findITerm "scan_out\[$tile_chain\]"]

  # The port drives the tile's scan_in pin straight, as the RTL wires it,
  # and the top's share follows the latch at the end of the tile's chain
  set items [list [list tile $tile $tile_chain]]
  set previous [$tile_out getNet]
  if {$previous eq "NULL"} {
    set previous [odb::dbNet_create $block "scan_tile_${chain}_out"]
    $tile_out connect $previous
  }
  set domain clk
  foreach entry [dict get $orders $chain] {
    lassign $entry flop x y port
    if {$domain eq "axi_clk" && $port ne "axi_clk"} {
      lassign [add_lockup scan_lockup_axi_$chain $previous axi_clk [list $last_x $last_y]] latch previous
      lappend items [list lockup $latch axi_clk]
    }
    [$flop findITerm SI] connect $previous
    set output [$flop findITerm QN]
    set previous [$output getNet]
    if {$previous eq "NULL"} {
      set previous [odb::dbNet_create $block "[$flop getName].scan_qn"]
      $output connect $previous
    }
    lappend items [list flop $flop $port]
    set domain $port
    set last_x $x
    set last_y $y
  }

  set out_port [$block findBTerm "scan_out\[$chain\]"]
  free_output $out_port
  $out_port connect $previous

  lappend chains [list $chain $items]
}
global_connect

# ----------------------------------------------------------------------------
# Chain definitions
# ----------------------------------------------------------------------------

# One line per element in shift order from scan_in. A flop's last column is 1
# where it holds the complement of the bit shifted in at scan_in. Latches take
# no shift position. A tile line stands for that tile's chain, whose cells are
# listed in the tile's own definition, at the positions that follow and with
# their inversion flipped when OFFSET is 1.
set lengths {}
set handle [open $chain_file w]
puts $handle "# [$block getName] scan chains"
puts $handle "# chain INDEX SCAN_IN SCAN_OUT LENGTH INVERTED_AT_SCAN_OUT"
puts $handle "# POSITION INSTANCE CELL INVERTED CLOCK"
puts $handle "# lockup INSTANCE CELL CLOCK"
puts $handle "# tile FIRST_POSITION INSTANCE CHAIN LENGTH OFFSET DEFINITION"
foreach entry $chains {
  lassign $entry chain items
  set length 0
  foreach item $items {
    switch [lindex $item 0] {
      flop { incr length }
      tile { incr length [dict get $tile_length [lindex $item 2]] }
    }
  }
  lappend lengths $length
  puts $handle "chain $chain scan_in\[$chain\] scan_out\[$chain\] $length [expr {$length % 2}]"
  set position 0
  foreach item $items {
    lassign $item kind object detail
    set name [string map {\\ {}} [$object getName]]
    switch $kind {
      flop {
        incr position
        puts $handle "$position $name [[$object getMaster] getName] [expr {($position - 1) % 2}] $detail"
      }
      lockup {
        puts $handle "lockup $name [[$object getMaster] getName] $detail"
      }
      tile {
        set tile_flops [dict get $tile_length $detail]
        puts $handle "tile [expr {$position + 1}] $name $detail $tile_flops [expr {$position % 2}] $tile_chains"
        incr position $tile_flops
      }
    }
  }
}
close $handle

set longest  [tcl::mathfunc::max {*}$lengths]
set shortest [tcl::mathfunc::min {*}$lengths]
puts [format "scan stitch: %d top flops (%d on axi_clk) in %d chains of %s, %.2f%% apart" \
  $total $axi_total $chain_count [join $lengths ", "] [expr {100.0 * ($longest - $shortest) / $longest}]]
