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

# ----------------------------------------------------------------------------
# Equivalence
# ----------------------------------------------------------------------------

EQUIVALENCE_TOOL := eqcheck
EQUIVALENCE_WALL ?= 1800

# Slow-corner cells of every threshold voltage, as the flow's cell list gives them
CELL_LIBRARIES = $(shell echo 'source flow/lib/cells.tcl; \
  puts [concat $$libraries(slow,LVT) $$libraries(slow,SLVT) $$libraries(slow,RVT)]' | tclsh)

# A YAML list of quoted words
comma := ,
yaml_list = $(subst " ","$(comma) ",$(patsubst %,"%",$(strip $(1))))

# The checker refuses a path through a symbolic link and inputs in its own
# folder, so it runs in the resolved build folder with its inputs one level
# down. The scan outputs come off both designs, since the RTL ties them to 0,
# and scan_en is held at 0 in the job.
# $(call equivalence,top,rtl files,netlist,stages folder,clocks,build folder)
define equivalence
	@rm -rf $(6)/equiv && mkdir -p $(6)/equiv/inputs $(6)/logs
	$(SYNTHESIS_TOOL) ref --top $(1) $(addprefix --lib ,$(CELL_LIBRARIES)) --remove-port scan_out \
	  --findings $(6)/equiv/inputs/findings.txt -o $(6)/equiv/inputs/reference.v $(2) \
	  > $(6)/logs/reference.log 2>&1 || (tail -30 $(6)/logs/reference.log; exit 1)
	sed -e '/^ *scan_out,$$/d' -e '/^ *output *\(\[[0-9]*:[0-9]*\] *\)\?scan_out;$$/d' \
	  -e 's/\.\([A-Z]*\)(scan_out\(\[[0-9]*\]\)\?)/.\1()/' $(3) > $(6)/equiv/inputs/netlist.v
	@! grep -qw scan_out $(6)/equiv/inputs/netlist.v || (echo "scan_out is still in the netlist copy"; exit 1)
	sed -e 's|@TOP@|$(1)|g' -e 's|@CLOCKS@|$(call yaml_list,$(5))|' -e 's|@HINTS@|$(realpath $(4))|g' \
	  -e 's|@LIBRARIES@|$(call yaml_list,$(CELL_LIBRARIES))|' -e 's|@WALL@|$(EQUIVALENCE_WALL)|' -e 's|@THREADS@|$(THREADS)|' \
	  tools/equiv.yaml > $(6)/equiv/inputs/job.yaml
	cd $(realpath $(6))/equiv && $(TIMER) -o ../logs/equiv.time \
	  $(EQUIVALENCE_TOOL) --config inputs/job.yaml > ../logs/equiv.log 2>&1 \
	  || (tail -30 ../logs/equiv.log; exit 1)
	@grep -h Verdict $(6)/logs/equiv.log
	@cat $(6)/logs/equiv.time
endef

# ----------------------------------------------------------------------------
# Mutants against the RTL
# ----------------------------------------------------------------------------

# The RTL is the reference and the mutated copy is synthesized, since the
# checker takes only a netlist as its second design. Exit 0 is a proof and
# exit 1 a difference; any other end is neither.
# $(call mutant_equivalence,top,rtl files,mutated files,constants,build folder,expected verdict)
define mutant_equivalence
	@rm -rf $(5) && mkdir -p $(5)/inputs
	@$(SYNTHESIS_TOOL) ref --top $(1) $(addprefix --lib ,$(CELL_LIBRARIES)) -o $(5)/inputs/golden.v $(2) \
	  > $(5)/reference.log 2>&1 || (tail -30 $(5)/reference.log; exit 1)
	@$(SYNTHESIS_TOOL) --top $(1) $(addprefix --lib ,$(CELL_LIBRARIES)) --same-polarity --threads $(THREADS) \
	  -o $(5)/inputs/mutant.v $(3) > $(5)/synth.log 2>&1 || (tail -30 $(5)/synth.log; exit 1)
	@sed -e 's|@TOP@|$(1)|' -e 's|@LIBRARIES@|$(call yaml_list,$(CELL_LIBRARIES))|' -e 's|@CONSTANTS@|$(4)|' \
	  -e 's|@WALL@|$(EQUIVALENCE_WALL)|' -e 's|@THREADS@|$(THREADS)|' tools/mutant.yaml > $(5)/inputs/job.yaml
	@status=$$(cd "$$(realpath $(5))" && { $(EQUIVALENCE_TOOL) --config inputs/job.yaml > equiv.log 2>&1; echo $$?; }); \
	case "$$status" in 0) verdict=equivalent;; 1) verdict=different;; *) verdict=undecided;; esac; \
	grep -h Verdict $(5)/equiv.log | cut -c1-160; \
	echo "$(notdir $(5)): $$verdict, $(6) expected"; test $$verdict = $(6)
endef
