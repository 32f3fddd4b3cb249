# ============================================================================
# ci.mk : continuous-integration targets
# ============================================================================

.PHONY: ci ci-quick ci-model ci-docs ci-gate-tile ci-signoff-tile ci-signoff-array \
        ci-early-tile ci-early-array ci-grade-1000 ci-signoff-eco ci-signoff-eco-1000

CI_OUT   := build/signoff/ci
CI_CORES ?= 5

# ----------------------------------------------------------------------------
# Model and documents
# ----------------------------------------------------------------------------

ci-model:
	python3 -m pytest tests/model -q

ci-docs:
	@for file in doc/specification.rst doc/interface.rst doc/integration.rst doc/design_review.rst runs/*.rst README.rst tools/README.rst; do \
	  python3 -m docutils --halt=warning --report=2 $$file > /dev/null || { echo "$$file does not parse"; exit 1; }; \
	done
	@echo "documents parse"

# ----------------------------------------------------------------------------
# Tile flow gate: every mode's constraints against the placed tile
# ----------------------------------------------------------------------------

GATE_MODES := func shift capture
GATE_MESSAGES := STA-[0-9]+\] .*(not found|does nothing|matches nothing)

define gate_mode
$(TILE)/gate_$(1).pass: export STAGE := gplace
$(TILE)/gate_$(1).pass: export MODE := $(1)
$(TILE)/gate_$(1).pass: $(TILE)/gplace.odb flow/lib/ci_gate.tcl constraints/cgra_tile/$(1).sdc $(TILE_CONSTRAINTS)
	$$(call layout,flow/lib/ci_gate.tcl,gate_$(1),$(TILE_NETLIST),constraints/cgra_tile/$(1).sdc,$(TILE))
	@! grep -E "$(GATE_MESSAGES)" $(TILE)/logs/gate_$(1).log || (echo "gate: a constraint in $(1) matches nothing"; exit 1)
	@touch $$@
endef
$(foreach mode,$(GATE_MODES),$(eval $(call gate_mode,$(mode))))

ci-gate-tile: $(foreach mode,$(GATE_MODES),$(TILE)/gate_$(mode).pass)

# ----------------------------------------------------------------------------
# Sign-off groups that CI runs
# ----------------------------------------------------------------------------

ci-signoff-array:
	signoff run signoff/cgra_array.toml --only lock,design,bench,mutants,coverage --out $(CI_OUT)/cgra_array -j $(CI_CORES)

ci-signoff-tile:
	signoff run signoff/cgra_tile.toml --only lock,design,bench,mutants,coverage --out $(CI_OUT)/cgra_tile -j $(CI_CORES)

# The 1,000 MHz grade's configurations and design files, which share the
# bench and RTL of the 900 MHz grade
ci-grade-1000:
	signoff run signoff/cgra_tile_1000.toml --only lock,design --out $(CI_OUT)/cgra_tile_1000 -j 2
	signoff run signoff/cgra_array_1000.toml --only lock,design --out $(CI_OUT)/cgra_array_1000 -j 2

# The ECO's configurations read the patched copies of the RTL and bench
ci-signoff-eco: eco-sources
	signoff run signoff/cgra_array_eco.toml --only lock,design,bench,mutants --out $(CI_OUT)/cgra_array_eco -j $(CI_CORES)

ci-signoff-eco-1000: eco-sources
	signoff run signoff/cgra_array_1000_eco.toml --only lock,design,bench,mutants --out $(CI_OUT)/cgra_array_1000_eco \
	  -j $(CI_CORES)

ci-early-tile: $(TILE)/gplace.odb
	signoff run signoff/cgra_tile.toml --early $(TILE)/gplace.def --out $(CI_OUT)/cgra_tile.early -j 2

ci-early-array: synth-top views-tile
	signoff run signoff/cgra_array.toml --early build/cgra_array/synth/cgra_array.v --out $(CI_OUT)/cgra_array.early -j 2

# ----------------------------------------------------------------------------
# Everything, with the long sign-off runs side by side
# ----------------------------------------------------------------------------

ci-quick: ci-model ci-docs ci-tile ci-gate-tile ci-equiv mutant-proofs mutant-proofs-negative mbist-fault \
          tile-merge tile-merge-mutant register-clocks-cases power-compare-negative \
          untimed-units-negative

ci: ci-quick
	$(MAKE) eco-sources
	$(MAKE) -j 6 --output-sync=target ci-signoff-array ci-signoff-tile ci-early-tile ci-early-array ci-grade-1000 \
	  ci-signoff-eco ci-signoff-eco-1000
