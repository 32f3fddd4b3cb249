# ============================================================================
# checks.mk : flat timing and target checks across levels
# ============================================================================

.PHONY: flat-timing check-targets check-view-timing

CHECKS       := build/checks
FLAT_MODES   ?= func shift capture mbist
LATENCY_RUN  := $(CHECKS)/latency

# ----------------------------------------------------------------------------
# Flat timing, one session a mode with both corners
# ----------------------------------------------------------------------------

# One session a mode, so that make -j runs the modes side by side. A mode's
# log is written whatever its verdict, and the summary reads every log.
FLAT_LOGS := $(FLAT_MODES:%=$(CHECKS)/flat_%.log)

flat-timing: $(FLAT_LOGS)
	@status=0; for mode in $(FLAT_MODES); do \
	  sed -n '/^Flat timing/,$$p' $(CHECKS)/flat_$$mode.log | grep -v '^Warning'; \
	  tail -1 $(CHECKS)/flat_$$mode.log | grep -qx PASS || { echo "flat timing $$mode: see $(CHECKS)/flat_$$mode.log"; status=1; }; \
	done; exit $$status

$(CHECKS)/flat_%.log: FORCE
	@mkdir -p $(CHECKS)
	-@MODE=$* sta -no_splash -threads $(THREADS) -exit scripts/flat_timing.tcl > $@ 2>&1

# ----------------------------------------------------------------------------
# Targets that sign-off does not measure
# ----------------------------------------------------------------------------

$(LATENCY_RUN)/Vlatency_tb: $(TOP_RTL) tb/fakeram_256x64.v tb/cells/asap7_cells.v tests/latency/latency_tb.sv
	@mkdir -p $(@D)
	verilator --binary --timing -j $(THREADS) -Wno-fatal -Wno-lint -Wno-style --top-module latency_tb \
	  -Mdir $(@D) $^ > $(@D)/build.log 2>&1 || (tail -30 $(@D)/build.log; exit 1)

check-targets: $(LATENCY_RUN)/Vlatency_tb
	python3 scripts/check_targets.py --latency-bench $<

# ----------------------------------------------------------------------------
# Tile timing view against flat timing, port by port
# ----------------------------------------------------------------------------

VIEW_TIMING := $(CHECKS)/view_timing
VIEW_TIMING_INPUTS := build/cgra_tile/final/cgra_tile.v build/cgra_tile/final/cgra_tile.spef \
                      build/cgra_array/final/cgra_array.v build/cgra_array/final/cgra_array.spef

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
$(VIEW_TIMING)/%.tsv: $(VIEW_TIMING)/inputs.stamp
	$(call layout,scripts/view_timing.tcl,view_timing_$(subst /,_,$*),,,$(VIEW_TIMING))

# The bad input times the slow corner through the tile's fast view
$(VIEW_TIMING)/rejects/abstract_slow.tsv: export TILE_LIB = $(TILE_VIEWS)/cgra_tile.fast.lib

check-view-timing: $(addprefix $(VIEW_TIMING)/,flat_slow.tsv flat_fast.tsv abstract_slow.tsv abstract_fast.tsv) \
                   $(VIEW_TIMING)/rejects/abstract_slow.tsv
	python3 scripts/view_timing.py $(VIEW_TIMING) | tee $(VIEW_TIMING)/report.txt
	cp $(VIEW_TIMING)/flat_slow.tsv $(VIEW_TIMING)/rejects/flat_slow.tsv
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
