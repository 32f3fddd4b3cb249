# ============================================================================
# port_buffers.tcl : ports that lost their buffer in repair
# ============================================================================

# Where the timing-driven placement had already buffered a port's net,
# buffer_ports leaves that net alone, and a later repair can remove the
# placement's buffer, so the port meets logic directly (axi_rst_n of the
# 1,000 MHz top in R32). Each such port gets a buffer beside its pin again.
# Clock inputs are left to the tree, and an output port in that state stops
# the flow. Returns the ports mended.
proc restore_port_buffers {buffer_cell} {
  set block [ord::get_db_block]
  set clock_ports {}
  foreach clock [all_clocks] {
    foreach pin [get_property $clock sources] { lappend clock_ports [get_full_name $pin] }
  }
  set mended {}
  foreach bterm [$block getBTerms] {
    set name [$bterm getName]
    set net [$bterm getNet]
    if {$net eq "NULL" || [$net getSigType] ne "SIGNAL" || $name in $clock_ports} continue
    set direction [$bterm getIoType]
    if {$direction ni {INPUT OUTPUT}} continue
    set bare 0
    foreach iterm [$net getITerms] {
      if {![[[$iterm getInst] getMaster] isCore]} continue
      if {![string match BUF* [[[$iterm getInst] getMaster] getName]]} { set bare 1 }
    }
    if {!$bare} continue
    set box [$bterm getBBox]
    set location [list [ord::dbu_to_microns [expr {([$box xMin] + [$box xMax]) / 2}]] \
                       [ord::dbu_to_microns [expr {([$box yMin] + [$box yMax]) / 2}]]]
    if {$direction eq "OUTPUT"} { error "output port $name is driven by logic with no buffer" }
    insert_buffer -net [$net getName] -buffer_cell $buffer_cell -location $location \
      -buffer_name port_buffer -net_name port_net
    lappend mended $name
  }
  return $mended
}
