# ============================================================================
# checks.mk : flat timing, mutant proofs and target checks
# ============================================================================

.PHONY: flat-timing flat-timing-negative mutant-proofs mutant-proofs-negative check-targets

CHECKS       := build/checks
FLAT_MODES   ?= func shift capture mbist

# ----------------------------------------------------------------------------
# Flat timing, one session a mode with both corners
# ----------------------------------------------------------------------------

# Each mode runs to the end, so that one report holds every mode's table
flat-timing:
	@mkdir -p $(CHECKS)
	@status=0; for mode in $(FLAT_MODES); do \
	  MODE=$$mode sta -no_splash -threads $(THREADS) -exit scripts/flat_timing.tcl > $(CHECKS)/flat_$$mode.log 2>&1; \
	  sed -n '/^Flat timing/,$$p' $(CHECKS)/flat_$$mode.log | grep -v '^Warning'; \
	  tail -1 $(CHECKS)/flat_$$mode.log | grep -qx PASS || { echo "flat timing $$mode: see $(CHECKS)/flat_$$mode.log"; status=1; }; \
	done; exit $$status

# The same script on func constraints that no path meets must fail on setup
# and hold, over the whole array and on the links between tiles.
FLAT_NEGATIVE_SDC ?= tests/cases/flat_func_tight.sdc

flat-timing-negative:
	@mkdir -p $(CHECKS)
	@MODE=func FLAT_SDC=$(FLAT_NEGATIVE_SDC) sta -no_splash -threads $(THREADS) -exit scripts/flat_timing.tcl \
	  > $(CHECKS)/flat_negative.log 2>&1; \
	log=$(CHECKS)/flat_negative.log; status=0; \
	grep '^FAIL ' $$log | head -8; \
	for expected in 'all paths: slow max' 'all paths: fast min' '(chain|nbr|ready) .*: max slack' '(chain|nbr|ready) .*: min slack'; do \
	  grep -Eq "^FAIL  $$expected" $$log || { echo "flat timing missed: $$expected"; status=1; }; \
	done; \
	tail -1 $$log | grep -qx FAIL || { echo "flat timing did not fail, see $$log"; status=1; }; \
	if grep -Eq 'does not exist|^FAIL  constraint' $$log; then echo "flat timing failed on its inputs, see $$log"; status=1; fi; \
	test $$status = 0 && echo "flat timing rejected $(FLAT_NEGATIVE_SDC)"; exit $$status

# ----------------------------------------------------------------------------
# Mutants that change no output where the design reads it
# ----------------------------------------------------------------------------

MUTANTS     := $(CHECKS)/mutants
PROOF_WALL  ?= 900
FP_ADD_RTL  := rtl/cgra_fp_classify.sv rtl/cgra_fp_round.sv rtl/cgra_fp_add.sv
MERGE_RTL   := rtl/cgra_fp_classify.sv rtl/cgra_fp_normalize.sv rtl/cgra_fp_round.sv rtl/cgra_fp_add.sv
SPINE_RTL   := tb/cells/asap7_cells.v rtl/cgra_pkg.sv rtl/cgra_clock_gate.sv rtl/cgra_delay.sv

# The equivalence checker gave no answer on the spine and adder mutants
# (Tools, section 3), so Yosys builds a miter from zeros and ABC proves it.
# Only a proof counts as equivalent. A time-out or an undecided end is
# neither verdict.
# $(call prove_mutant,name,top,golden files,mutant files,expected verdict)
define prove_mutant
	@rm -rf $(MUTANTS)/$(1) && mkdir -p $(MUTANTS)/$(1)
	@PROOF_TOP=$(2) PROOF_FOLDER=$(MUTANTS)/$(1) GOLDEN_FILES="$(3)" MUTANT_FILES="$(4)" \
	  yosys -q -c scripts/mutant_miter.tcl > $(MUTANTS)/$(1)/miter.log 2>&1 \
	  || { grep -v '^Warning' $(MUTANTS)/$(1)/miter.log | tail -20; echo "$(1): no miter"; exit 1; }
	@cd $(MUTANTS)/$(1) && timeout $(PROOF_WALL) yosys-abc -c 'read_aiger miter.aig; strash; dprove' > proof.log 2>&1; \
	if grep -q '^Networks are equivalent' proof.log; then verdict=equivalent; \
	elif grep -qi '^Networks are not equivalent' proof.log; then verdict=different; \
	else verdict=undecided; fi; \
	echo "$(1): $$verdict, $(5) expected"; test $$verdict = $(5)
endef

mutant-proofs:
	$(call prove_mutant,centre_valid,spine_bcast_seen,$(SPINE_RTL) rtl/cgra_spine.sv tests/mutants/spine_bcast_seen.sv,$(SPINE_RTL) tests/mutants/spine_centre_valid.sv tests/mutants/spine_bcast_seen.sv,equivalent)
	$(call prove_mutant,normalize_index1,cgra_fp_add,rtl/cgra_fp_normalize.sv $(FP_ADD_RTL),tests/mutants/normalize_index1.sv $(FP_ADD_RTL),equivalent)
	$(call mutant_equivalence,cgra_merge,$(MERGE_RTL) rtl/cgra_merge.sv,$(MERGE_RTL) tests/mutants/merge_quiet.sv,{chain_head: 1},$(MUTANTS)/merge_quiet,equivalent)

# The same proofs must find a mutant that the adder shows, and the merge's
# mutant wherever chain_head is not tied high
mutant-proofs-negative:
	$(call prove_mutant,normalize_index2,cgra_fp_add,rtl/cgra_fp_normalize.sv $(FP_ADD_RTL),tests/mutants/normalize_index2.sv $(FP_ADD_RTL),different)
	$(call mutant_equivalence,cgra_merge,$(MERGE_RTL) rtl/cgra_merge.sv,$(MERGE_RTL) tests/mutants/merge_quiet.sv,{},$(MUTANTS)/merge_quiet_free,different)

# ----------------------------------------------------------------------------
# Targets that sign-off does not measure
# ----------------------------------------------------------------------------

check-targets: $(LATENCY_BENCH)
	python3 scripts/check_targets.py --latency-bench $<
