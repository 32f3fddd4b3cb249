# ============================================================================
# tools.mk : command lines of the synthesis and layout tools
# ============================================================================

SYNTHESIS_TOOL := gatesyn
LAYOUT_TOOL    := laypnr
TIMER          := /usr/bin/time -f "%e s elapsed, %M kB peak"

# ----------------------------------------------------------------------------
# Synthesis
# ----------------------------------------------------------------------------

# $(call synthesize,top,rtl files,sdc,netlist,build folder)
define synthesize
	@mkdir -p $(5)/logs $(5)/reports $(5)/synth/stages
	DESIGN=$(1) RTL_FILES="$(2)" SDC=$(3) NETLIST=$(4) STAGES=$(5)/synth/stages \
	REPORTS=$(5)/reports THREADS=$(THREADS) \
	$(TIMER) -o $(5)/logs/synth.time \
	$(SYNTHESIS_TOOL) tools/synth.tcl > $(5)/logs/synth.log 2>&1 \
	  || (tail -30 $(5)/logs/synth.log; exit 1)
	@cat $(5)/logs/synth.time
endef

# ----------------------------------------------------------------------------
# Layout
# ----------------------------------------------------------------------------

# $(call layout,script,stage,netlist,sdc,build folder)
define layout
	@mkdir -p $(5)/logs $(5)/reports
	BUILD=$(5) NETLIST=$(3) SDC=$(4) \
	$(TIMER) -o $(5)/logs/$(2).time \
	$(LAYOUT_TOOL) -threads $(THREADS) -no_splash -exit $(1) > $(5)/logs/$(2).log 2>&1 \
	  || (tail -30 $(5)/logs/$(2).log; exit 1)
	@cat $(5)/logs/$(2).time
endef
