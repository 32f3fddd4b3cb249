# ============================================================================
# Makefile : synthesis and layout of the array levels
# ============================================================================

SHELL       := bash
.SHELLFLAGS := -o pipefail -c
.DELETE_ON_ERROR:

THREADS ?= 4

# Speed grade: 900 MHz (the default) or 1,000 MHz. Each grade builds from the
# same sources into folders of its own (build/cgra_tile_1000 and so on), with
# the mode files of its constraints folder and the sign-off configurations of
# its name, so that both grades stand side by side.
GRADE ?= 900
ifeq ($(GRADE),900)
GRADE_SUFFIX :=
else ifeq ($(GRADE),1000)
GRADE_SUFFIX := _1000
else
$(error GRADE is 900 or 1000, not $(GRADE))
endif

# ECO=1 selects the top of release 1.2: the routed 1.1 top of the grade,
# changed by the ECO stage into build/cgra_array*_eco. The tile is shared.
ECO ?= 0
ifeq ($(ECO),1)
ECO_SUFFIX := _eco
else ifeq ($(ECO),0)
ECO_SUFFIX :=
else
$(error ECO is 0 or 1, not $(ECO))
endif

include tools/tools.mk

.PHONY: FORCE synth-tile floorplan-tile gplace-tile place-tile picture-tile check-tile ci-tile clean-tile \
        equiv-tile vt-tile vt-top ci-equiv

# A stage runs again only when the content of one of its inputs changes. Its
# stamp holds a hash of those inputs and is rewritten only when that differs.
define content_stamp
	@mkdir -p $(@D)
	@sha256sum $(filter-out FORCE,$^) | sha256sum > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi
endef

# ============================================================================
# cgra_tile
# ============================================================================

TILE     := build/cgra_tile$(GRADE_SUFFIX)
TILE_RTL := $(shell python3 scripts/rtl_files.py cgra_tile 2>/dev/null)
TILE_SDC_DIR := constraints/cgra_tile$(GRADE_SUFFIX)
TILE_SDC := $(TILE_SDC_DIR)/func.sdc
TILE_CONSTRAINTS := $(sort $(wildcard $(TILE_SDC_DIR)/*.sdc) constraints/cgra_tile/cgra_tile.sdc) /opt/signoff/sdc.tcl
TILE_NETLIST := $(TILE)/synth/cgra_tile.v
LAYOUT_COMMON := flow/lib/cells.tcl flow/lib/setup.tcl $(TILE_CONSTRAINTS) tools/tools.mk

synth-tile:     $(TILE_NETLIST)
floorplan-tile: $(TILE)/floorplan.odb
gplace-tile:    $(TILE)/gplace.odb
place-tile:     $(TILE)/place.odb
picture-tile:   $(TILE)/cgra_tile.png
equiv-tile:     $(TILE)/equiv.pass

# ----------------------------------------------------------------------------
# Synthesis
# ----------------------------------------------------------------------------

# Clock gating by synthesis: at most 32 registers behind one gate, in sets of
# four or more, in place of the enable multiplexers of the tile's holding
# registers. On the tile it put 96 gates over 2,221 registers and cut its
# power at the sustained window from 10.83 to 8.15 mW (run R26); the outline
# is sized again for the gated logic (flow/cgra_tile/floorplan.tcl).
TILE_CLOCK_GATING := 32

# The options are kept in a file of their own, so that a change reruns synthesis
$(TILE)/synth.options: FORCE
	@mkdir -p $(@D)
	@echo "CLOCK_GATING=$(TILE_CLOCK_GATING)" > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi

$(TILE)/synth.stamp: $(TILE_RTL) $(TILE_CONSTRAINTS) flow/lib/cells.tcl tools/synth.tcl tools/tools.mk \
                     $(TILE)/synth.options FORCE
	$(content_stamp)

$(TILE_NETLIST): export CLOCK_GATING := $(TILE_CLOCK_GATING)
$(TILE_NETLIST): $(TILE)/synth.stamp
	@test -n "$(TILE_RTL)" || (echo "cgra_tile: rtl/cgra_tile.sv is missing"; exit 1)
	$(call synthesize,cgra_tile,$(TILE_RTL),$(TILE_SDC),$@,$(TILE))

# ----------------------------------------------------------------------------
# Floorplan, scan swap, taps, grid and pins
# ----------------------------------------------------------------------------

$(TILE)/floorplan.stamp: $(TILE_NETLIST) $(LAYOUT_COMMON) flow/lib/scan_swap.tcl \
                         flow/cgra_tile/floorplan.tcl flow/cgra_tile/pdn.tcl flow/cgra_tile/pins.tcl FORCE
	$(content_stamp)

$(TILE)/floorplan.odb: $(TILE)/floorplan.stamp
	$(call layout,flow/cgra_tile/floorplan.tcl,floorplan,$(TILE_NETLIST),$(TILE_SDC),$(TILE))

# ----------------------------------------------------------------------------
# Global placement and scan chains
# ----------------------------------------------------------------------------

$(TILE)/gplace.stamp: $(TILE)/floorplan.odb $(LAYOUT_COMMON) flow/lib/scan_stitch.tcl \
                      flow/cgra_tile/global_place.tcl FORCE
	$(content_stamp)

$(TILE)/gplace.odb: $(TILE)/gplace.stamp
	$(call layout,flow/cgra_tile/global_place.tcl,gplace,$(TILE_NETLIST),$(TILE_SDC),$(TILE))

# ----------------------------------------------------------------------------
# Repair and legal placement
# ----------------------------------------------------------------------------

$(TILE)/place.stamp: $(TILE)/gplace.odb $(LAYOUT_COMMON) flow/cgra_tile/place.tcl FORCE
	$(content_stamp)

$(TILE)/place.odb: $(TILE)/place.stamp
	$(call layout,flow/cgra_tile/place.tcl,place,$(TILE_NETLIST),$(TILE_SDC),$(TILE))

# ----------------------------------------------------------------------------
# Picture and checks
# ----------------------------------------------------------------------------

$(TILE)/picture.stamp: $(TILE)/place.odb flow/lib/picture.tcl flow/lib/cells.tcl FORCE
	$(content_stamp)

$(TILE)/cgra_tile.png: $(TILE)/picture.stamp
	DEF=$(TILE)/place.def PNG=$@ QT_QPA_PLATFORM=offscreen \
	  openroad -no_splash -exit flow/lib/picture.tcl > $(TILE)/logs/picture.log 2>&1

check-tile: $(TILE)/gplace.odb
	python3 scripts/check_floorplan.py $(TILE)/floorplan.def $(TILE)/gplace.def $(TILE)/scan_chains.txt

vt-tile: $(TILE)/place.odb
	python3 scripts/vt_share.py $(TILE)/place.def

# ----------------------------------------------------------------------------
# Equivalence of the stitched netlist with the RTL
# ----------------------------------------------------------------------------

$(TILE)/gplace.v: $(TILE)/gplace.odb ;

$(TILE)/equiv.stamp: $(TILE)/gplace.v $(TILE_RTL) flow/lib/cells.tcl tools/equiv.yaml tools/tools.mk FORCE
	$(content_stamp)

$(TILE)/equiv.pass: $(TILE)/equiv.stamp
	$(call equivalence,cgra_tile,$(TILE_RTL),$(TILE)/gplace.v,$(TILE)/synth/stages,clk,$(TILE))
	@touch $@

ci-tile: check-tile equiv-tile

clean-tile:
	rm -rf $(TILE)

# ============================================================================
# Checks across levels
# ============================================================================

# The top is checked once its placement exists
vt-top:
	@if [ -f build/cgra_array/place.def ]; then python3 scripts/vt_share.py build/cgra_array/place.def; \
	else echo "vt-top: build/cgra_array/place.def does not exist, nothing checked"; fi

# The share check must also reject a deliberate bad input
ci-equiv: equiv-tile vt-tile vt-top
	@python3 scripts/vt_share.py tests/cases/slvt_excess.def > /dev/null; test $$? -eq 1 \
	  || (echo "vt_share.py accepted tests/cases/slvt_excess.def"; exit 1)

FORCE:
-include tools/top.mk

# ============================================================================
# cgra_tile from the clock tree to GDS
# ============================================================================

.PHONY: clock-tile route-tile eco-tile final-tile gds-tile views-tile-final signoff-tile

clock-tile: $(TILE)/clock.odb
route-tile: $(TILE)/route.odb
eco-tile:   $(TILE)/eco.odb
final-tile: $(TILE)/final.odb $(TILE)/cgra_tile_routed.png
gds-tile:   $(TILE)/final/cgra_tile.gds

# ----------------------------------------------------------------------------
# Clock tree and timing repair
# ----------------------------------------------------------------------------

$(TILE)/clock.stamp: $(TILE)/place.odb $(LAYOUT_COMMON) flow/cgra_tile/clock.tcl FORCE
	$(content_stamp)

$(TILE)/clock.odb: $(TILE)/clock.stamp
	$(call layout,flow/cgra_tile/clock.tcl,clock,$(TILE_NETLIST),$(TILE_SDC),$(TILE))

# ----------------------------------------------------------------------------
# Routing
# ----------------------------------------------------------------------------

$(TILE)/route.stamp: $(TILE)/clock.odb $(LAYOUT_COMMON) flow/cgra_tile/route.tcl FORCE
	$(content_stamp)

$(TILE)/route.odb: $(TILE)/route.stamp
	$(call layout,flow/cgra_tile/route.tcl,route,$(TILE_NETLIST),$(TILE_SDC),$(TILE))

# ----------------------------------------------------------------------------
# Fixes on the routed block
# ----------------------------------------------------------------------------

$(TILE)/eco.stamp: $(TILE)/route.odb $(LAYOUT_COMMON) flow/cgra_tile/eco.tcl FORCE
	$(content_stamp)

$(TILE)/eco.odb: $(TILE)/eco.stamp
	$(call layout,flow/cgra_tile/eco.tcl,eco,$(TILE_NETLIST),$(TILE_SDC),$(TILE))

# ----------------------------------------------------------------------------
# Fill, final database, netlist and parasitics
# ----------------------------------------------------------------------------

TILE_FINAL := $(TILE)/final

$(TILE)/final.stamp: $(TILE)/eco.odb $(LAYOUT_COMMON) flow/cgra_tile/finish.tcl FORCE
	$(content_stamp)

$(TILE)/final.odb: $(TILE)/final.stamp
	$(call layout,flow/cgra_tile/finish.tcl,final,$(TILE_NETLIST),$(TILE_SDC),$(TILE))

$(TILE_FINAL)/cgra_tile.def $(TILE_FINAL)/cgra_tile.v $(TILE_FINAL)/cgra_tile.spef: $(TILE)/final.odb ;

$(TILE)/cgra_tile_routed.png: $(TILE_FINAL)/cgra_tile.def flow/lib/picture.tcl
	DEF=$< PNG=$@ QT_QPA_PLATFORM=offscreen \
	  openroad -no_splash -exit flow/lib/picture.tcl > $(TILE)/logs/picture_routed.log 2>&1

# ----------------------------------------------------------------------------
# GDS
# ----------------------------------------------------------------------------

# Each cell LEF has a GDS of the same name, without the 1x scale tag
TECH_LEF  := $(shell echo 'source flow/lib/cells.tcl; puts $$tech_lef' | tclsh)
CELL_LEFS := $(shell echo 'source flow/lib/cells.tcl; puts $$cell_lefs' | tclsh)
CELL_GDS  := $(subst _1x_,_,$(subst /lef/,/gds/,$(patsubst %.lef,%.gds,$(CELL_LEFS))))

$(TILE)/gds.stamp: $(TILE_FINAL)/cgra_tile.def flow/lib/gds.py flow/lib/cells.tcl FORCE
	$(content_stamp)

$(TILE_FINAL)/cgra_tile.gds: $(TILE)/gds.stamp
	klayout -zz -rd def_file=$(TILE_FINAL)/cgra_tile.def -rd gds_file=$@ \
	  -rd technology_file=$(FLOW_HOME)/platforms/asap7/KLayout/asap7.lyt \
	  -rd lef_files="$(TECH_LEF) $(CELL_LEFS)" -rd cell_gds_files="$(CELL_GDS)" \
	  -r flow/lib/gds.py > $(TILE)/logs/gds.log 2>&1 || (tail -30 $(TILE)/logs/gds.log; exit 1)
	@tail -1 $(TILE)/logs/gds.log

# ----------------------------------------------------------------------------
# Views for the top and sign-off
# ----------------------------------------------------------------------------

# The views are written again from the routed database, with extracted wires
views-tile-final: $(TILE)/final.odb
	$(MAKE) views-tile TILE_VIEW_SOURCE=$(TILE)/final.odb

signoff-tile: $(TILE)/final.odb $(TILE_FINAL)/cgra_tile.gds
	signoff run signoff/cgra_tile$(GRADE_SUFFIX).toml --out build/signoff/cgra_tile$(GRADE_SUFFIX) -j $(THREADS)
-include tools/sim.mk
-include ci.mk
-include checks.mk
-include tools/views.mk
-include release.mk
