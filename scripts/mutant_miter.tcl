# ============================================================================
# mutant_miter.tcl : miter of the RTL and a mutated copy
# ============================================================================

set top    $::env(PROOF_TOP)
set folder $::env(PROOF_FOLDER)

# Both designs flattened under their own names
foreach {design files} [list golden $::env(GOLDEN_FILES) mutant $::env(MUTANT_FILES)] {
  yosys design -reset
  yosys read_slang --top $top {*}$files
  yosys hierarchy -top $top
  yosys proc
  yosys memory -nomap
  yosys memory_map
  yosys flatten
  yosys opt_clean
  yosys rename $top $design
  yosys design -stash $design
}

yosys design -reset
yosys design -copy-from golden -as golden golden
yosys design -copy-from mutant -as mutant mutant

yosys miter -equiv -flatten golden mutant miter
yosys hierarchy -top miter
yosys opt -fast

# Every register starts at zero, and the one output is 1 where the designs differ.
# Gated clocks and latches become logic on one global clock, which makes clk an
# ordinary input.
yosys clk2fflogic
yosys dffunmap
yosys techmap
yosys setundef -undriven -init -zero
yosys opt_clean
yosys aigmap
yosys write_aiger -zinit -map $folder/miter.map $folder/miter.aig
yosys stat
