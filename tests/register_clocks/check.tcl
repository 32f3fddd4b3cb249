# ============================================================================
# check.tcl : the register clock check of the flat timing sessions on a
# three-gate netlist in shift
# ============================================================================
#
# CASE=port    scan_en held at the port, as the sessions of releases 1.0 to
#              1.3 had it: all three flops must be reported without a clock
#              edge
# CASE=flops   scan_en held on the flops' SE pins, the gates' enables left
#              as they are: f0 and f2, behind the enables tied low and high,
#              must be reported
# CASE=freed   as flops, with the constant enables taken off their nets:
#              no flop may be reported, and the scan inputs of f0 and f2
#              must be timed
# CASE=held    as flops, and the mode files' check of the SE pins must
#              count all three flops
# CASE=leaky   SE pins held and the port held too: that check must refuse
#              the gates' test enables at 1
# Prints "unclocked: PINS", "si to f0: SLACK" and "si to f2: SLACK", and
# PASS or FAIL on what the case expects.

suppress_msg 1212
source flow/lib/cells.tcl
source flow/lib/register_clocks.tcl
foreach file [concat $libraries(slow,LVT)] { read_liberty $file }
read_verilog tests/register_clocks/gate_tied.v
link_design gate_tied
create_clock -period 1000 -name clk [get_ports clk]
set_input_delay 100 -clock clk [get_ports {d si scan_en}]
set_case_analysis 1 [get_ports scan_en]

set case $::env(CASE)
switch $case {
  port   { set expected {f0/CLK f1/CLK f2/CLK} }
  flops  { hold_scan_enable_on_flops; set expected {f0/CLK f2/CLK} }
  freed  { hold_scan_enable_on_flops; puts "freed: [free_constant_gate_enables]"; set expected {} }
  held   { hold_scan_enable_on_flops; set expected {f0/CLK f2/CLK} }
  leaky  { set_case_analysis 1 [get_pins {f0/SE f1/SE f2/SE}]; set expected {f0/CLK f1/CLK f2/CLK} }
  default { puts "CASE is port, flops, freed, held or leaky, not $case"; puts FAIL; exit 1 }
}
set refused [catch { scan_enable_held_on_flops } held]
puts "held: $held"
set held_ok [switch $case {
  held    { expr {!$refused && $held == 3} }
  leaky   { expr {$refused && [string match "clock gate test enable * is held at 1*" $held]} }
  default { expr 1 }
}]
lassign [registers_without_clock] checked unclocked
set unclocked [lsort $unclocked]
puts "checked: $checked"
puts "unclocked: $unclocked"
set ok [expr {$held_ok && $checked == 3 && $unclocked eq $expected}]
foreach flop {f0 f2} {
  set path [lindex [find_timing_paths -to [get_pins $flop/SI] -path_delay max] 0]
  set slack [expr {$path eq "" ? "none" : [format %.1f [get_property $path slack]]}]
  puts "si to $flop: $slack"
  if {$case eq "freed" && $slack eq "none"} { set ok 0 }
}
puts [expr {$ok ? "PASS" : "FAIL"}]
