# ============================================================================
# sim.mk : simulations of netlists and the latency bench
# ============================================================================

SIMULATOR      := poppy
SIMULATOR_WALL ?= 900
SIM_ARGS       ?=

TOP ?= build/cgra_array

.PHONY: scan-tile scan-top xcheck-tile xcheck-top mbist-netlist eco-bench-rtl eco-bench-netlist

# ----------------------------------------------------------------------------
# Inputs
# ----------------------------------------------------------------------------

# The routed netlist when it exists, else the stitched one from placement.
# Until the top's flow writes a netlist, one is written from its latest
# database.
TILE_SIM_NETLIST ?= $(firstword $(wildcard $(TILE)/final/cgra_tile.v) $(TILE)/gplace.v)
TOP_SIM_DATABASE ?= $(firstword $(wildcard $(TOP)/route.odb) $(wildcard $(TOP)/clock.odb) $(TOP)/place.odb)
TOP_DATABASE_NETLIST = $(TOP)/sim/$(basename $(notdir $(TOP_SIM_DATABASE))).v
TOP_SIM_NETLIST  ?= $(firstword $(wildcard $(TOP)/final/cgra_array.v) $(TOP_DATABASE_NETLIST))
TILE_SCAN_CHAINS ?= $(TILE)/scan_chains.txt
TOP_SCAN_CHAINS  ?= $(TOP)/scan_chains.txt
SRAM_MODEL       ?= tb/fakeram_256x64.v

TILE_SIM_FILES = $(SIM_CELLS) $(TILE_SIM_NETLIST)
TOP_SIM_FILES  = $(SIM_CELLS) $(SRAM_MODEL) $(TILE_SIM_NETLIST) $(TOP_SIM_NETLIST)

# The kit's models are RVT only. The copy renames every cell for each
# threshold voltage, and the kit's primitives are guarded by ifdef, so their
# repeats are skipped.
KIT_MODELS := $(wildcard $(FLOW_HOME)/platforms/asap7/verilog/stdcell/asap7sc7p5t_*.v) \
              $(FLOW_HOME)/platforms/asap7/verilog/stdcell/empty.v
SIM_CELLS  := build/sim/asap7_cells.v

$(SIM_CELLS): $(KIT_MODELS) tools/sim.mk
	@mkdir -p $(@D)
	@for vt in R L SL; do sed "s/_ASAP7_75t_R\b/_ASAP7_75t_$$vt/g" $(KIT_MODELS); done > $@

$(TOP_DATABASE_NETLIST): FORCE
	@test -f $(TOP_SIM_DATABASE) || { echo "$(TOP_SIM_DATABASE) does not exist"; echo "0 passed, 1 failed"; exit 1; }
	@mkdir -p $(@D)
	@if [ ! -f $@ ] || [ $(TOP_SIM_DATABASE) -nt $@ ]; then \
	  printf 'read_db %s\nwrite_verilog %s\n' $(TOP_SIM_DATABASE) $@ > $(@D)/write_netlist.tcl; \
	  $(LAYOUT_TOOL) -threads $(THREADS) -no_splash -exit $(@D)/write_netlist.tcl > $(@D)/write_netlist.log 2>&1 \
	    || { tail -20 $(@D)/write_netlist.log; echo "0 passed, 1 failed"; exit 1; }; \
	fi

# ----------------------------------------------------------------------------
# Run and verdict
# ----------------------------------------------------------------------------

# $(call require,files)
define require
	@for file in $(1); do \
	  test -f $$file || { echo "$$file does not exist"; echo "0 passed, 1 failed"; exit 1; }; \
	done
endef

# The bench prints its count last. A run without it, a time-out or a
# nonzero exit counts as one more failure.
# $(call simulate,run folder,bench module,files,options)
define simulate
	@mkdir -p $(1)
	@echo "$(SIMULATOR): $(3)"
	@cd $(1) && timeout $(SIMULATOR_WALL) $(SIMULATOR) sim --threads $(THREADS) -nospecify --top $(2) \
	  $(abspath $(3)) $(4) $(SIM_ARGS) > simulation.log 2>&1; echo $$? > simulation.status
	@grep -v '^ *Time: ' $(1)/simulation.log | grep -Ev '^[0-9]+ passed, [0-9]+ failed$$' | tail -40 || true
	@status=$$(cat $(1)/simulation.status); \
	line=$$(grep -E '^[0-9]+ passed, [0-9]+ failed$$' $(1)/simulation.log | tail -1); \
	if [ -z "$$line" ]; then \
	  echo "no count from the bench, exit status $$status"; echo "0 passed, 1 failed"; exit 1; \
	fi; \
	set -- $$line; \
	if [ "$$status" != 0 ] && [ "$$3" = 0 ]; then \
	  echo "exit status $$status"; echo "$$1 passed, 1 failed"; exit 1; \
	fi; \
	echo "$$line"; test "$$status" = 0 -a "$$3" = 0
endef

# ----------------------------------------------------------------------------
# Scan shift through every chain
# ----------------------------------------------------------------------------

scan-tile: $(SIM_CELLS)
	$(call require,$(TILE_SIM_NETLIST) $(TILE_SCAN_CHAINS))
	@mkdir -p $(TILE)/sim/scan
	@python3 tests/scan/scan_patterns.py $(TILE_SCAN_CHAINS) $(TILE)/sim/scan || { echo "0 passed, 1 failed"; exit 1; }
	$(call simulate,$(TILE)/sim/scan,scan_shift_tb,$(TILE_SIM_FILES) tests/scan/scan_shift_tb.sv,-I .)

scan-top: $(SIM_CELLS) $(filter $(TOP_DATABASE_NETLIST),$(TOP_SIM_NETLIST))
	$(call require,$(TILE_SIM_NETLIST) $(TOP_SIM_NETLIST) $(TOP_SCAN_CHAINS) $(SRAM_MODEL))
	@mkdir -p $(TOP)/sim/scan
	@python3 tests/scan/scan_patterns.py $(TOP_SCAN_CHAINS) $(TOP)/sim/scan || { echo "0 passed, 1 failed"; exit 1; }
	$(call simulate,$(TOP)/sim/scan,scan_shift_tb,$(TOP_SIM_FILES) tests/scan/scan_shift_tb.sv,-I . +define+SCAN_ARRAY)

# ----------------------------------------------------------------------------
# Four-state reset
# ----------------------------------------------------------------------------

xcheck-tile: $(SIM_CELLS)
	$(call require,$(TILE_SIM_NETLIST))
	$(call simulate,$(TILE)/sim/xcheck,xcheck_tb,$(TILE_SIM_FILES) tests/xcheck/xcheck_tb.sv)

xcheck-top: $(SIM_CELLS) $(filter $(TOP_DATABASE_NETLIST),$(TOP_SIM_NETLIST))
	$(call require,$(TILE_SIM_NETLIST) $(TOP_SIM_NETLIST) $(SRAM_MODEL))
	$(call simulate,$(TOP)/sim/xcheck,xcheck_tb,$(TOP_SIM_FILES) tests/xcheck/xcheck_tb.sv,+define+XCHECK_ARRAY)

# ----------------------------------------------------------------------------
# MBIST through the TAP
# ----------------------------------------------------------------------------

# March C- runs at the core clock of the grade
CORE_PERIOD_NS := $(if $(GRADE_SUFFIX),1.000,1.111)

mbist-netlist: $(SIM_CELLS) $(filter $(TOP_DATABASE_NETLIST),$(TOP_SIM_NETLIST))
	$(call require,$(TILE_SIM_NETLIST) $(TOP_SIM_NETLIST) $(SRAM_MODEL))
	$(call simulate,$(TOP)/sim/mbist,mbist_tap_tb,$(TOP_SIM_FILES) tests/mbist_netlist/mbist_tap_tb.sv,+define+CORE_PERIOD_NS=$(CORE_PERIOD_NS))

# ----------------------------------------------------------------------------
# Bank read to operand on the RTL
# ----------------------------------------------------------------------------

# Built as a program, which check-targets runs with its own cycle limit
LATENCY_BENCH := build/checks$(GRADE_SUFFIX)$(ECO_SUFFIX)/latency/Vlatency_tb

$(LATENCY_BENCH): $(TOP_RTL) tb/fakeram_256x64.v tb/cells/asap7_cells.v tests/latency/latency_tb.sv
	@mkdir -p $(@D)
	$(SIMULATOR) verilate --binary --timing -j $(THREADS) -Wno-fatal -Wno-lint -Wno-style --top-module latency_tb \
	  -Mdir $(@D) $^ > $(@D)/build.log 2>&1 || (tail -30 $(@D)/build.log; exit 1)

# ----------------------------------------------------------------------------
# MBIST against a clean and a stuck-bit SRAM model, on the RTL
# ----------------------------------------------------------------------------

MBIST_FAULT_RTL := rtl/cgra_pkg.sv $(filter-out rtl/cgra_pkg.sv,$(wildcard rtl/*.sv)) tb/cells/asap7_cells.v

# Every fail flag must rise with the stuck bit, and none with the clean model
mbist-fault:
	$(call simulate,build/checks/mbist_fault/clean,mbist_fault_tb,$(MBIST_FAULT_RTL) tb/fakeram_256x64.v tests/mbist_fault/mbist_fault_tb.sv,+expect_fail=00)
	$(call simulate,build/checks/mbist_fault/stuck,mbist_fault_tb,$(MBIST_FAULT_RTL) tests/mbist_fault/fakeram_256x64_stuck.v tests/mbist_fault/mbist_fault_tb.sv,+expect_fail=ff)

# ----------------------------------------------------------------------------
# One tile off the chain head, on the RTL and on the merge_quiet mutant
# ----------------------------------------------------------------------------

# The bench holds each upstream chain word back to the last cycle that the
# pending-sum rule allows (specification, section 3.4), so the next job's
# words are ready in the second cycle of the chain addition in flight.
TILE_MERGE        := build/checks/tile_merge
TILE_MERGE_RTL    := $(shell python3 scripts/rtl_files.py cgra_tile 2>/dev/null) tb/cells/asap7_cells.v
TILE_MERGE_BENCH  := tb/cgra_tb_fp.sv tests/tile_merge/tile_merge_tb.sv
TILE_MERGE_MUTANT := $(subst rtl/cgra_merge.sv,tests/mutants/merge_quiet.sv,$(TILE_MERGE_RTL)) $(TILE_MERGE_BENCH)

.PHONY: tile-merge tile-merge-mutant

tile-merge:
	$(call simulate,$(TILE_MERGE)/rtl,tile_merge_tb,$(TILE_MERGE_RTL) $(TILE_MERGE_BENCH))

# Passes only if the same bench fails with the mutant in place of the merge:
# a count with failures and a nonzero exit, no watchdog, a failed chain check
# in both limit scenarios (order, and a lost chain word), and the array-like
# scenario still passing.
tile-merge-mutant:
	@mkdir -p $(TILE_MERGE)/merge_quiet
	@echo "$(SIMULATOR): $(TILE_MERGE_MUTANT)"
	@cd $(TILE_MERGE)/merge_quiet && timeout $(SIMULATOR_WALL) $(SIMULATOR) sim --threads $(THREADS) -nospecify --top tile_merge_tb \
	  $(abspath $(TILE_MERGE_MUTANT)) $(SIM_ARGS) > simulation.log 2>&1; echo $$? > simulation.status
	@log=$(TILE_MERGE)/merge_quiet/simulation.log; status=$$(cat $(TILE_MERGE)/merge_quiet/simulation.status); \
	grep -E '^(FAIL|  missing)' $$log | sort -u || true; \
	line=$$(grep -E '^[0-9]+ passed, [0-9]+ failed$$' $$log | tail -1); \
	echo "mutant run: $${line:-no count from the bench}, exit status $$status"; \
	set -- $$line; ok=1; \
	{ [ -n "$$line" ] && [ "$$3" -gt 0 ] && [ "$$status" != 0 ] && [ "$$status" != 124 ]; } || ok=0; \
	! grep -q 'watchdog' $$log || ok=0; \
	for scenario in 'RC d=-?[0-9]+ limit' 'RRS d=-?[0-9]+ limit'; do \
	  grep -Eq "^(FAIL cycle [0-9]+|  missing): $$scenario " $$log || { echo "no failed check in $$scenario"; ok=0; }; \
	done; \
	grep -Eq '^PASS cycle [0-9]+: RC d=-19 ' $$log || { echo "the array-like scenario did not pass"; ok=0; }; \
	if [ $$ok = 1 ]; then echo "merge_quiet rejected by the tile merge bench"; echo "1 passed, 0 failed"; \
	else echo "merge_quiet was not rejected as expected, see $$log"; echo "0 passed, 1 failed"; exit 1; fi

# ----------------------------------------------------------------------------
# The ECO's runs of the patched bench, on the patched RTL and the final netlist
# ----------------------------------------------------------------------------

# Each run passes on its last line, BENCH PASS. The stuck-bit runs use the
# patched bench's copy of the SRAM model, which the sign-off bench does not.
ECO_BENCH      := $(ECO_SOURCES)/tb/cgra_tb_fp.sv $(ECO_SOURCES)/tb/cgra_array_tb.sv
ECO_SRAM_MODEL := $(ECO_SOURCES)/tb/fakeram_256x64.v
ECO_BENCH_RUNS ?= mbist_cpu mbist_meet mbist_cpu+stuck_bank=3 mbist_meet+stuck_bank=6 mbist axi resets
ECO_RTL_FILES   = $(BASE_RTL:%=$(ECO_SOURCES)/%) tb/cells/asap7_cells.v
ECO_SIM        := build/checks$(GRADE_SUFFIX)_eco/bench

# $(call eco_bench,label,design files)
define eco_bench
	@status=0; for run in $(ECO_BENCH_RUNS); do \
	  folder=$(ECO_SIM)/$(1)/$$run; mkdir -p $$folder; ln -sfn $(CURDIR)/tests $$folder/tests; \
	  plusargs="+test=$$(echo $$run | sed 's/+/ +/g')"; \
	  ( cd $$folder && timeout $(SIMULATOR_WALL) $(SIMULATOR) sim --threads $(THREADS) -nospecify --top cgra_array_tb \
	    $(abspath $(2) $(ECO_SRAM_MODEL) $(ECO_BENCH)) $$plusargs +period_ns=$(CORE_PERIOD_NS) > simulation.log 2>&1 ); \
	  line=$$(tail -1 $$folder/simulation.log); \
	  if [ "$$line" = "BENCH PASS" ] && ! grep -q 'BENCH FAIL' $$folder/simulation.log; then echo "$(1) $$run: BENCH PASS"; \
	  else echo "$(1) $$run: $${line:-no verdict}, see $$folder/simulation.log"; status=1; fi; \
	done; exit $$status
endef

eco-bench-rtl: eco-sources
	$(call eco_bench,rtl,$(ECO_RTL_FILES))

eco-bench-netlist: eco-sources $(SIM_CELLS)
	$(call require,$(TILE_SIM_NETLIST) $(TOP_SIM_NETLIST))
	$(call eco_bench,netlist,$(ECO_SOURCES)/rtl/cgra_pkg.sv $(SIM_CELLS) $(TILE_SIM_NETLIST) $(TOP_SIM_NETLIST))
