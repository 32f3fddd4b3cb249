# ============================================================================
# checks.mk : flat timing and target checks across levels
# ============================================================================

.PHONY: flat-timing flat-timing-negative check-targets

CHECKS       := build/checks
FLAT_MODES   ?= func shift capture mbist
LATENCY_RUN  := $(CHECKS)/latency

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
# Targets that sign-off does not measure
# ----------------------------------------------------------------------------

$(LATENCY_RUN)/Vlatency_tb: $(TOP_RTL) tb/fakeram_256x64.v tb/cells/asap7_cells.v tests/latency/latency_tb.sv
	@mkdir -p $(@D)
	verilator --binary --timing -j $(THREADS) -Wno-fatal -Wno-lint -Wno-style --top-module latency_tb \
	  -Mdir $(@D) $^ > $(@D)/build.log 2>&1 || (tail -30 $(@D)/build.log; exit 1)

check-targets: $(LATENCY_RUN)/Vlatency_tb
	python3 scripts/check_targets.py --latency-bench $<
