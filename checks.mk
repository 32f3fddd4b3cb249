# ============================================================================
# checks.mk : flat timing, mutant proofs and target checks
# ============================================================================

.PHONY: flat-timing flat-timing-negative mutant-proofs mutant-proofs-negative check-targets check-view-timing

CHECKS       := build/checks$(GRADE_SUFFIX)$(ECO_SUFFIX)
FLAT_MODES   ?= func shift capture mbist

# ----------------------------------------------------------------------------
# Flat timing, one session a mode and corner
# ----------------------------------------------------------------------------

# One session a mode and corner, so that make -j runs them side by side. A
# session's log is written whatever its verdict, and the summary reads every
# log.
FLAT_CORNERS := slow fast
FLAT_LOGS    := $(foreach mode,$(FLAT_MODES),$(FLAT_CORNERS:%=$(CHECKS)/flat_$(mode)_%.log))

flat-timing: $(FLAT_LOGS)
	@status=0; for log in $(FLAT_LOGS); do \
	  sed -n '/^Flat timing/,$$p' $$log | grep -v '^Warning'; \
	  tail -1 $$log | grep -qx PASS || { echo "flat timing: see $$log"; status=1; }; \
	done; exit $$status

# The grade's final netlists, parasitics and mode files
FLAT_INPUTS = TILE_NETLIST=$(TILE_FINAL)/cgra_tile.v TILE_SPEF=$(TILE_FINAL)/cgra_tile.spef \
              TOP_NETLIST=$(TOP)/final/cgra_array.v TOP_SPEF=$(TOP)/final/cgra_array.spef

# flat_MODE_CORNER.log
$(CHECKS)/flat_%.log: FORCE
	@mkdir -p $(CHECKS)
	-@MODE=$(firstword $(subst _, ,$*)) CORNER=$(lastword $(subst _, ,$*)) \
	  FLAT_SDC=$(TOP_SDC_DIR)/$(firstword $(subst _, ,$*)).sdc $(FLAT_INPUTS) \
	  sta -no_splash -threads $(THREADS) -exit scripts/flat_timing.tcl > $@ 2>&1

# The same script on func constraints that no path meets must fail on setup
# at SS and on hold at FF, over the whole array and on the links between
# tiles.
FLAT_NEGATIVE_SDC ?= tests/cases/flat_func_tight.sdc

flat-timing-negative:
	@mkdir -p $(CHECKS)
	@status=0; for check in slow:max fast:min; do \
	  corner=$${check%:*}; side=$${check#*:}; log=$(CHECKS)/flat_negative_$$corner.log; \
	  MODE=func CORNER=$$corner FLAT_SDC=$(FLAT_NEGATIVE_SDC) $(FLAT_INPUTS) \
	    sta -no_splash -threads $(THREADS) -exit scripts/flat_timing.tcl > $$log 2>&1; \
	  grep '^FAIL ' $$log | head -4; \
	  for expected in "all paths: $$corner $$side" "(chain|nbr|ready) .*: $$side slack"; do \
	    grep -Eq "^FAIL  $$expected" $$log || { echo "flat timing missed: $$expected"; status=1; }; \
	  done; \
	  tail -1 $$log | grep -qx FAIL || { echo "flat timing did not fail, see $$log"; status=1; }; \
	  if grep -Eq 'does not exist|^FAIL  constraint' $$log; then echo "flat timing failed on its inputs, see $$log"; status=1; fi; \
	done; \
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
	python3 scripts/check_targets.py --latency-bench $< \
	  --tile-def $(TILE_FINAL)/cgra_tile.def --tile-floorplan $(TILE)/floorplan.def \
	  --top-def $(TOP)/final/cgra_array.def --tile-lef $(TILE_VIEWS)/cgra_tile.lef \
	  --tile-chains $(TILE)/scan_chains.txt --top-chains $(TOP)/scan_chains.txt \
	  --tile-report build/signoff/cgra_tile$(GRADE_SUFFIX)/report.json \
	  --top-report build/signoff/cgra_array$(GRADE_SUFFIX)$(ECO_SUFFIX)/report.json

# ----------------------------------------------------------------------------
# Tile timing view against flat timing, port by port
# ----------------------------------------------------------------------------

VIEW_TIMING := $(CHECKS)/view_timing
VIEW_TIMING_INPUTS := $(TILE_FINAL)/cgra_tile.v $(TILE_FINAL)/cgra_tile.spef \
                      $(TOP)/final/cgra_array.v $(TOP)/final/cgra_array.spef

# $(call rejects,command,log) passes only when the command fails with FAIL
define rejects
	@mkdir -p $(dir $(2))
	@$(1) > $(2) 2>&1; status=$$?; \
	if [ $$status -eq 1 ] && grep -q FAIL $(2); then echo "refused as it should be: $(2)"; \
	else cat $(2); echo "exit status $$status on a bad input, see $(2)"; exit 1; fi
endef

$(VIEW_TIMING)/inputs.stamp: scripts/view_timing.tcl flow/lib/cells.tcl $(TOP_CONSTRAINTS) \
                             $(TILE_VIEWS)/cgra_tile.slow.lib $(TILE_VIEWS)/cgra_tile.fast.lib FORCE
	@mkdir -p $(@D)
	@for file in $(VIEW_TIMING_INPUTS); do test -f $$file || { echo "$$file does not exist"; exit 1; }; done
	@sha256sum $(filter-out FORCE,$^) $(VIEW_TIMING_INPUTS) | sha256sum > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi

# One session for each model and corner, named MODEL_CORNER.tsv
$(VIEW_TIMING)/%.tsv: export PORT_SLACKS = $@
$(VIEW_TIMING)/%.tsv: export MODEL       = $(word 1,$(subst _, ,$(notdir $*)))
$(VIEW_TIMING)/%.tsv: export CORNER      = $(word 2,$(subst _, ,$(notdir $*)))
$(VIEW_TIMING)/%.tsv: export TILE_BUILD  = $(TILE)
$(VIEW_TIMING)/%.tsv: export TOP_BUILD   = $(TOP)
$(VIEW_TIMING)/%.tsv: export VIEW_SDC    = $(TOP_SDC)
$(VIEW_TIMING)/%.tsv: $(VIEW_TIMING)/inputs.stamp
	$(call layout,scripts/view_timing.tcl,view_timing_$(subst /,_,$*),,,$(VIEW_TIMING))

# The bad input times the slow corner through the tile's fast view
$(VIEW_TIMING)/rejects/abstract_slow.tsv: export TILE_LIB = $(TILE_VIEWS)/cgra_tile.fast.lib

check-view-timing: $(addprefix $(VIEW_TIMING)/,flat_slow.tsv flat_fast.tsv abstract_slow.tsv abstract_fast.tsv) \
                   $(VIEW_TIMING)/rejects/abstract_slow.tsv
	python3 scripts/view_timing.py $(VIEW_TIMING) | tee $(VIEW_TIMING)/report.txt
	cp $(VIEW_TIMING)/flat_slow.tsv $(VIEW_TIMING)/flat_slow.references $(VIEW_TIMING)/rejects/
	$(call rejects,python3 scripts/view_timing.py $(VIEW_TIMING)/rejects --corners slow,$(VIEW_TIMING)/rejects/report.txt)

# ----------------------------------------------------------------------------
# Timing exceptions and the endpoints they cover
# ----------------------------------------------------------------------------

.PHONY: exception-table

EXCEPTIONS       := $(CHECKS)/exceptions
EXCEPTION_LEVELS := cgra_tile cgra_array

# $(call count_exceptions,level,mode,out,extra environment)
define count_exceptions
$(4) LEVEL=$(1) MODE=$(2) OUT=$(3).tsv sta -no_splash -threads $(THREADS) -exit scripts/exception_counts.tcl > $(3).log 2>&1
endef

# RUN names the run that built the final netlists, and goes into the table.
# The counter must first reject an exception that matches no path.
exception-table:
	@test -n "$(RUN)" || { echo "exception-table: name the run of the final netlists, as in RUN=R09"; exit 1; }
	@rm -rf $(EXCEPTIONS) && mkdir -p $(EXCEPTIONS)
	@$(call count_exceptions,cgra_array,func,$(EXCEPTIONS)/unmatched,SDC=tests/cases/exception_unmatched.sdc); \
	  test $$? -eq 1 && grep -q "matches no endpoint" $(EXCEPTIONS)/unmatched.log \
	  || { echo "exception counts accepted tests/cases/exception_unmatched.sdc"; exit 1; }
	@for level in $(EXCEPTION_LEVELS); do \
	  for sdc in constraints/$$level/*.sdc; do \
	    mode=$$(basename $$sdc .sdc); [ $$mode = $$level ] && continue; \
	    $(call count_exceptions,$$level,$$mode,$(EXCEPTIONS)/$${level}_$$mode); \
	    tail -1 $(EXCEPTIONS)/$${level}_$$mode.log | grep -qx PASS \
	      || { grep "^exception counts" $(EXCEPTIONS)/$${level}_$$mode.log; echo "see $(EXCEPTIONS)/$${level}_$$mode.log"; exit 1; }; \
	    echo "$$level $$mode counted"; \
	  done; \
	done
	python3 scripts/exception_table.py --counts $(EXCEPTIONS) --run $(RUN) \
	  --exceptions doc/generated/exceptions.inc --cases doc/generated/case_analysis.inc
