# ============================================================================
# checks.mk : flat timing, mutant proofs and target checks
# ============================================================================

.PHONY: flat-timing flat-timing-negative flat-timing-untimed-negative register-clocks-cases mutant-proofs mutant-proofs-negative \
        check-targets check-view-timing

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

# With scan_en held at the port in shift, the clock gates pass no rising edge
# and the registers behind them go untimed. The shift session must then fail
# on its clock check, and on nothing in its inputs. The registers that it
# leaves without an edge are counted by unit.
flat-timing-untimed-negative:
	@mkdir -p $(CHECKS)
	@log=$(CHECKS)/flat_untimed_negative.log; status=0; \
	MODE=shift CORNER=slow SCAN_EN_CASE=port FLAT_SDC=$(TOP_SDC_DIR)/shift.sdc $(FLAT_INPUTS) \
	  UNCLOCKED_LIST=$(CHECKS)/flat_untimed_negative.pins \
	  sta -no_splash -threads $(THREADS) -exit scripts/flat_timing.tcl > $$log 2>&1; \
	grep -A6 '^register clock pins' $$log; \
	python3 scripts/untimed_units.py $(CHECKS)/flat_untimed_negative.pins || status=1; \
	grep -Eq '^FAIL  register clocks: [1-9][0-9]* of [0-9]+ get no clock edge$$' $$log \
	  || { echo "flat timing missed the registers without a clock edge, see $$log"; status=1; }; \
	tail -1 $$log | grep -qx FAIL || { echo "flat timing did not fail, see $$log"; status=1; }; \
	if grep -Eq 'does not exist|^FAIL  constraint' $$log; then echo "flat timing failed on its inputs, see $$log"; status=1; fi; \
	test $$status = 0 && echo "flat timing rejected scan_en held at the port in shift"; exit $$status

# The register clock check on a two-gate netlist in shift
# (tests/register_clocks): with scan_en held at the port it must report both
# flops, with scan_en held on the flops it must report the flop behind the
# gate whose enable is tied low, and with constant enables freed it must
# report none and time that flop's scan input. The check of the mode files'
# scan enable must count the flops' SE pins held, and refuse a clock gate's
# test enable held at 1.
.PHONY: register-clocks-cases
register-clocks-cases:
	@mkdir -p build/checks
	@status=0; for case in port flops freed held leaky; do \
	  log=build/checks/register_clocks_$$case.log; \
	  CASE=$$case sta -no_splash -exit tests/register_clocks/check.tcl > $$log 2>&1; \
	  printf "%-6s %s, %s\n" $$case "$$(grep '^unclocked:' $$log)" "$$(grep '^si to' $$log | paste -sd ' ')"; \
	  tail -1 $$log | grep -qx PASS || { echo "register clock case $$case: see $$log"; status=1; }; \
	done; exit $$status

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
	  --top-report build/signoff/cgra_array$(GRADE_SUFFIX)$(ECO_SUFFIX)/report.json $(TARGETS_900)

# At 900 MHz both levels keep 10 ps of setup at SS in every mode, and the
# top's paths that touch an SRAM pin keep at least their release 1.2 slack,
# since the SRAM's timing is a typical-only estimate
TARGETS_900 := $(if $(GRADE_SUFFIX),,--setup-floor-ps 10 --top-run build/signoff/cgra_array$(ECO_SUFFIX) \
                 --sram-reference tests/targets/sram_slack_cgra_array$(ECO_SUFFIX).tsv)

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

# ----------------------------------------------------------------------------
# Power by group, kind and unit, from the sign-off runs' power checks
# ----------------------------------------------------------------------------

# The registers' clock pins are counted with the clock network: a session of
# the timer gives each register's internal power with only its clock pin
# moving, at the activity that sign-off annotated. The tables add up to
# sign-off's power_mw, or the breakdown fails.
.PHONY: power-breakdown power-breakdown-negative

POWER_TABLES := build/power$(GRADE_SUFFIX)$(ECO_SUFFIX)
TILE_RUN     := build/signoff/cgra_tile$(GRADE_SUFFIX)
TOP_RUN      := build/signoff/cgra_array$(GRADE_SUFFIX)$(ECO_SUFFIX)
TYPICAL_LIBS := $(shell echo 'source flow/lib/cells.tcl; puts [concat $$libraries(typical,LVT) $$libraries(typical,SLVT) $$libraries(typical,RVT)]' | tclsh)
BREAKDOWN_LEFS := $(TECH_LEF) $(CELL_LEFS)

# $(call power_breakdown,level,name,run,libraries,extra arguments)
define power_breakdown
	RUN=$(3) LIBS="$(4)" OUT=$(POWER_TABLES)/$(2).clock_pins.tsv \
	  openroad -no_splash -no_init -threads 1 -exit scripts/clock_pin_power.tcl > $(POWER_TABLES)/$(2).clock_pins.log 2>&1 \
	  || (tail -5 $(POWER_TABLES)/$(2).clock_pins.log; exit 1)
	python3 scripts/power_breakdown.py --level $(1) --name $(2) --run $(3) \
	  --clock-pins $(POWER_TABLES)/$(2).clock_pins.tsv --output $(POWER_TABLES)/$(2).rst --json $(POWER_TABLES)/$(2).json $(5)
endef

power-breakdown:
	@mkdir -p $(POWER_TABLES)
	$(call power_breakdown,tile,cgra_tile$(GRADE_SUFFIX),$(TILE_RUN),$(TYPICAL_LIBS),--lef $(BREAKDOWN_LEFS))
	$(call power_breakdown,top,cgra_array$(GRADE_SUFFIX)$(ECO_SUFFIX),$(TOP_RUN),$(TYPICAL_LIBS) \
	  $(TILE_VIEWS)/cgra_tile.typical.lib $(SRAM_LIB),--tile-run $(TILE_RUN) \
	  --lef $(BREAKDOWN_LEFS) $(TILE_VIEWS)/cgra_tile.lef $(SRAM_LEF))

# Two bad inputs, each made from the tile's run: an instance left out of the
# power table, and a register left out of the clock pin table. The breakdown
# must reject both.
POWER_NEGATIVE := $(POWER_TABLES)/negative

power-breakdown-negative:
	@rm -rf $(POWER_NEGATIVE) && mkdir -p $(POWER_NEGATIVE)/run/power
	@ln -s $(abspath $(TILE_RUN))/layout $(POWER_NEGATIVE)/run/layout
	@cp $(TILE_RUN)/report.json $(POWER_NEGATIVE)/run/
	@awk 'NR == 1 || !/\$$_DFF_P_\t/ || dropped++' $(TILE_RUN)/power/instances.tsv > $(POWER_NEGATIVE)/run/power/instances.tsv
	@awk 'NR == 1 || !/\$$_DFF_P_\t/ || dropped++' $(POWER_TABLES)/cgra_tile$(GRADE_SUFFIX).clock_pins.tsv \
	  > $(POWER_NEGATIVE)/clock_pins_short.tsv
	@status=0; \
	python3 scripts/power_breakdown.py --level tile --name dropped_instance --run $(POWER_NEGATIVE)/run \
	  --clock-pins $(POWER_TABLES)/cgra_tile$(GRADE_SUFFIX).clock_pins.tsv --lef $(BREAKDOWN_LEFS) \
	  > $(POWER_NEGATIVE)/dropped_instance.log 2>&1 && { echo "a dropped instance passed"; status=1; }; \
	grep -Eq "the groups add up to|over the instances' sum" $(POWER_NEGATIVE)/dropped_instance.log || { echo "no sum error for a dropped instance"; status=1; }; \
	cp $(TILE_RUN)/power/instances.tsv $(POWER_NEGATIVE)/run/power/instances.tsv; \
	python3 scripts/power_breakdown.py --level tile --name dropped_clock_pin --run $(POWER_NEGATIVE)/run \
	  --clock-pins $(POWER_NEGATIVE)/clock_pins_short.tsv --lef $(BREAKDOWN_LEFS) \
	  > $(POWER_NEGATIVE)/dropped_clock_pin.log 2>&1 && { echo "a dropped clock pin passed"; status=1; }; \
	grep -q "has no clock pin share" $(POWER_NEGATIVE)/dropped_clock_pin.log || { echo "no error for a dropped clock pin"; status=1; }; \
	tail -n 1 $(POWER_NEGATIVE)/dropped_instance.log $(POWER_NEGATIVE)/dropped_clock_pin.log; \
	test $$status = 0 && echo "the power breakdown rejected both bad inputs"; exit $$status

# Worst setup at SS and hold at FF into the tile's clock gate enables, in
# each of the tile's modes, on its routed netlist. A session that can't read
# its inputs or times no path fails, as the bad mode of the negative shows.
.PHONY: gate-enable-paths gate-enable-paths-negative
GATE_MODES := func shift capture

gate-enable-paths:
	@mkdir -p $(CHECKS)
	@status=0; for mode in $(GATE_MODES); do for corner in slow fast; do \
	  log=$(CHECKS)/gate_enables_$${mode}_$$corner.log; \
	  MODE=$$mode CORNER=$$corner GRADE_SUFFIX=$(GRADE_SUFFIX) sta -no_splash -exit scripts/gate_enable_paths.tcl > $$log 2>&1; \
	  grep '^gate enables' $$log; tail -1 $$log | grep -qx PASS || { echo "gate enables $$mode $$corner: see $$log"; status=1; }; \
	done; done; exit $$status

gate-enable-paths-negative:
	@mkdir -p $(CHECKS)
	@MODE=no_such_mode CORNER=slow GRADE_SUFFIX=$(GRADE_SUFFIX) sta -no_splash -exit scripts/gate_enable_paths.tcl \
	  > $(CHECKS)/gate_enables_negative.log 2>&1; \
	tail -1 $(CHECKS)/gate_enables_negative.log | grep -qx FAIL || { echo "a missing mode passed"; exit 1; }; \
	echo "gate enable paths: a missing mode fails"

# Each level of the grade against release 1.3 (R29), by group and unit. R29's
# breakdowns were kept as the tables of its run record, so the before side
# is read from them (power_compare.py --before-record). Run after make
# power-breakdown of the same grade, with and without ECO=1.
.PHONY: power-compare power-compare-negative

R29_RECORD      := runs/R29_release_1_3.rst
R29_TILE_TABLE  := $(if $(GRADE_SUFFIX),Table 7.,Table 4.)
R29_TOP_TABLE   := $(if $(GRADE_SUFFIX),$(if $(ECO_SUFFIX),Table 9.,Table 8.),$(if $(ECO_SUFFIX),Table 6.,Table 5.))
GRADE_LABEL     := $(if $(GRADE_SUFFIX),1$(comma)000 MHz,900 MHz)
comma           := ,

power-compare:
	python3 scripts/power_compare.py --before-record $(R29_RECORD) --before-table "$(R29_TILE_TABLE)" \
	  $(POWER_TABLES)/cgra_tile$(GRADE_SUFFIX).json \
	  --title "Power of the $(GRADE_LABEL) tile (cgra_tile$(GRADE_SUFFIX)) in mW, R29 and this run" \
	  > $(POWER_TABLES)/compare_cgra_tile$(GRADE_SUFFIX).rst
	python3 scripts/power_compare.py --before-record $(R29_RECORD) --before-table "$(R29_TOP_TABLE)" \
	  $(POWER_TABLES)/cgra_array$(GRADE_SUFFIX)$(ECO_SUFFIX).json \
	  --title "Power of the $(GRADE_LABEL) top (cgra_array$(GRADE_SUFFIX)$(ECO_SUFFIX)) in mW, R29 and this run" \
	  > $(POWER_TABLES)/compare_cgra_array$(GRADE_SUFFIX)$(ECO_SUFFIX).rst
	@grep -h "^   total" $(POWER_TABLES)/compare_cgra_tile$(GRADE_SUFFIX).rst \
	  $(POWER_TABLES)/compare_cgra_array$(GRADE_SUFFIX)$(ECO_SUFFIX).rst

# A copy of R29's record with one group of its 900 MHz tile raised by
# 0.1 mW, and a table title that is not there: both must be refused.
power-compare-negative:
	@mkdir -p build/power/negative
	@sed 's/^   group: registers         1.476      1.511 /   group: registers         1.476      1.611 /' $(R29_RECORD) \
	  > build/power/negative/R29_altered.rst
	@! cmp -s $(R29_RECORD) build/power/negative/R29_altered.rst || { echo "the altered copy is unchanged"; exit 1; }
	@status=0; \
	python3 scripts/power_compare.py --before-record $(R29_RECORD) --before-table "Table 4." tests/power_compare/after.json \
	  --title good > build/power/negative/good.log 2>&1 || { echo "R29's own table was refused"; cat build/power/negative/good.log; status=1; }; \
	python3 scripts/power_compare.py --before-record build/power/negative/R29_altered.rst --before-table "Table 4." \
	  tests/power_compare/after.json --title altered > build/power/negative/altered.log 2>&1 \
	  && { echo "an altered table passed"; status=1; }; \
	grep -q "the groups add up to" build/power/negative/altered.log || { echo "no sum error for the altered table"; status=1; }; \
	python3 scripts/power_compare.py --before-record $(R29_RECORD) --before-table "Table 99." tests/power_compare/after.json \
	  --title missing > build/power/negative/missing.log 2>&1 && { echo "a missing table passed"; status=1; }; \
	grep -q "0 tables titled" build/power/negative/missing.log || { echo "no error for a missing table"; status=1; }; \
	tail -q -n 1 build/power/negative/altered.log build/power/negative/missing.log; \
	test $$status = 0 && echo "the power comparison read R29's table and refused both bad inputs"; exit $$status

# The tile's power at the head of the sum chain (g_tile[0]), beside the
# signed-off copy (g_tile[7]): a copy of the tile's configuration and design
# file that names the head, run for the power check alone
.PHONY: power-tile-head

HEAD_DIR := build/power$(GRADE_SUFFIX)/head

power-tile-head:
	@mkdir -p $(HEAD_DIR)
	sed 's/dut\.g_tile\[7\]\.u_tile/dut.g_tile[0].u_tile/' designs/cgra_tile$(GRADE_SUFFIX).json > $(HEAD_DIR)/cgra_tile$(GRADE_SUFFIX).json
	grep -q 'dut.g_tile\[0\].u_tile' $(HEAD_DIR)/cgra_tile$(GRADE_SUFFIX).json
	sed 's|^design *=.*|design  = "$(HEAD_DIR)/cgra_tile$(GRADE_SUFFIX).json"|' signoff/cgra_tile$(GRADE_SUFFIX).toml \
	  > $(HEAD_DIR)/cgra_tile$(GRADE_SUFFIX).toml
	signoff run $(HEAD_DIR)/cgra_tile$(GRADE_SUFFIX).toml --only power --out build/signoff/cgra_tile$(GRADE_SUFFIX).head \
	  -j $(THREADS) > $(HEAD_DIR)/signoff.log 2>&1 || (tail -5 $(HEAD_DIR)/signoff.log; exit 1)
	grep '^figures:' $(HEAD_DIR)/signoff.log

# ----------------------------------------------------------------------------
# The ECO configuration's frozen exceptions against the ECO stage's record
# ----------------------------------------------------------------------------

.PHONY: eco-frozen eco-frozen-write eco-frozen-negative

ECO_RECORD := build/cgra_array$(GRADE_SUFFIX)_eco/reports/eco_changes.rpt
ECO_CONFIG := signoff/cgra_array$(GRADE_SUFFIX)_eco.toml

# Fails unless the configuration lists what the grade's ECO record removed
# and the registers that it added
eco-frozen:
	python3 scripts/eco_frozen.py $(ECO_RECORD) $(ECO_CONFIG) --check

# Rewrites the list from the record, after an ECO on a new start layout
eco-frozen-write:
	python3 scripts/eco_frozen.py $(ECO_RECORD) $(ECO_CONFIG) --write

# Two bad inputs made from the grade's record: a configuration with one name
# left out, and a record with an unparsed row. Both must fail.
ECO_NEGATIVE := build/eco_frozen_negative$(GRADE_SUFFIX)
eco-frozen-negative:
	@rm -rf $(ECO_NEGATIVE) && mkdir -p $(ECO_NEGATIVE)
	@python3 scripts/eco_frozen.py $(ECO_RECORD) $(ECO_CONFIG) --check > /dev/null
	@sed '/^except = \[/{n;s/ "[^"]*",//}' $(ECO_CONFIG) > $(ECO_NEGATIVE)/short.toml
	@cmp -s $(ECO_CONFIG) $(ECO_NEGATIVE)/short.toml && { echo "no name was dropped"; exit 1; } || true
	@{ cat $(ECO_RECORD); echo "swapped  _1_ INVx1_ASAP7_75t_L"; } > $(ECO_NEGATIVE)/bad_row.rpt
	@status=0; \
	python3 scripts/eco_frozen.py $(ECO_RECORD) $(ECO_NEGATIVE)/short.toml --check > $(ECO_NEGATIVE)/short.log 2>&1 \
	  && { echo "a configuration with a name left out passed"; status=1; }; \
	grep -q "not listed \['" $(ECO_NEGATIVE)/short.log || { echo "no missing name reported"; status=1; }; \
	python3 scripts/eco_frozen.py $(ECO_NEGATIVE)/bad_row.rpt $(ECO_CONFIG) --check > $(ECO_NEGATIVE)/bad_row.log 2>&1 \
	  && { echo "a record with an unparsed row passed"; status=1; }; \
	grep -q "unparsed row" $(ECO_NEGATIVE)/bad_row.log || { echo "no unparsed row reported"; status=1; }; \
	test $$status -eq 0 && echo "eco-frozen-negative: both bad inputs rejected"

# ----------------------------------------------------------------------------
# Supply sources of the top's configurations against the top's grid
# ----------------------------------------------------------------------------

.PHONY: power-sources power-sources-write power-sources-negative

POWER_GRID    := $(BASE_TOP)/power_sources.toml
POWER_CONFIGS := signoff/cgra_array$(GRADE_SUFFIX).toml signoff/cgra_array$(GRADE_SUFFIX)_eco.toml

# Fails unless both configurations of the grade feed each rail at the
# points that the grid stage found under the bumps
power-sources: $(BASE_TOP)/scan.odb
	python3 scripts/power_sources.py check $(POWER_GRID) $(POWER_CONFIGS)

# Rewrites the sources from the grid, after a change of the top's outline
power-sources-write: $(BASE_TOP)/scan.odb
	python3 scripts/power_sources.py write $(POWER_GRID) $(POWER_CONFIGS)

# A configuration with one VDD point moved off the grid must fail
POWER_NEGATIVE := build/power_sources_negative$(GRADE_SUFFIX)
power-sources-negative: $(BASE_TOP)/scan.odb
	@rm -rf $(POWER_NEGATIVE) && mkdir -p $(POWER_NEGATIVE)
	@python3 scripts/power_sources.py check $(POWER_GRID) $(firstword $(POWER_CONFIGS)) > /dev/null
	@sed '/^sources.VDD = \[/{n;s/\["M9", *\([0-9.]*\), *\([0-9]*\)\.\([0-9]*\)\]/["M9", \1, 5\2.\3]/}' \
	  $(firstword $(POWER_CONFIGS)) > $(POWER_NEGATIVE)/moved.toml
	@cmp -s $(firstword $(POWER_CONFIGS)) $(POWER_NEGATIVE)/moved.toml && { echo "no point was moved"; exit 1; } || true
	@python3 scripts/power_sources.py check $(POWER_GRID) $(POWER_NEGATIVE)/moved.toml > $(POWER_NEGATIVE)/moved.log 2>&1 \
	  && { echo "a configuration with a moved point passed"; exit 1; } || true
	@grep -q "^FAIL .*sources.VDD" $(POWER_NEGATIVE)/moved.log || { echo "no moved point reported"; exit 1; }
	@echo "power-sources-negative: a moved source point rejected"

# ----------------------------------------------------------------------------
# Registers without a clock edge, counted by unit
# ----------------------------------------------------------------------------

# A short list must give its expected counts, and a list with a line that is
# not a clock pin (a register's name with no pin) must be refused.
.PHONY: untimed-units-negative
untimed-units-negative:
	@mkdir -p build/untimed_units
	@python3 scripts/untimed_units.py tests/untimed_units/good.pins > build/untimed_units/good.txt
	@diff tests/untimed_units/good.expected build/untimed_units/good.txt
	@if python3 scripts/untimed_units.py tests/untimed_units/bad.pins > build/untimed_units/bad.txt 2>&1; then \
	  echo "a list with an unparsed line passed"; exit 1; fi
	@grep -q "line 3 unparsed" build/untimed_units/bad.txt || { echo "no unparsed line reported"; exit 1; }
	@echo "untimed-units-negative: the counts match and the bad list is refused"
