# ============================================================================
# top.mk : cgra_array flow and the tile's views for it
# ============================================================================

BASE_TOP        := build/cgra_array$(GRADE_SUFFIX)
TOP             := $(BASE_TOP)$(ECO_SUFFIX)
BASE_RTL        := $(shell python3 scripts/rtl_files.py cgra_array 2>/dev/null)
ECO_SOURCES     := build/eco
TOP_RTL         := $(if $(ECO_SUFFIX),$(BASE_RTL:%=$(ECO_SOURCES)/%),$(BASE_RTL))
TOP_SDC_DIR     := constraints/cgra_array$(GRADE_SUFFIX)
TOP_SDC         := $(TOP_SDC_DIR)/func.sdc
TOP_CONSTRAINTS := $(sort $(wildcard $(TOP_SDC_DIR)/*.sdc) constraints/cgra_array/cgra_array.sdc) /opt/signoff/sdc.tcl
TOP_NETLIST     := $(TOP)/synth/cgra_array.v
TOP_LAYOUT      := flow/lib/cells.tcl flow/lib/setup.tcl flow/cgra_array/setup.tcl $(TOP_CONSTRAINTS) tools/top.mk

# The tile's views come from its latest database. Only the routed one
# (final.odb) gives final views; those from earlier stages are labelled as
# estimates, and a placed tile has no tree, so its clock pin carries every
# register's load and no insertion delay.
TILE_VIEW_SOURCE ?= $(firstword $(wildcard $(TILE)/final.odb $(TILE)/route.odb $(TILE)/clock.odb) $(TILE)/place.odb)
TILE_VIEWS       := $(TILE)/views
TILE_VIEW_FILES  := $(TILE_VIEWS)/cgra_tile.lef $(TILE_VIEWS)/cgra_tile.slow.lib $(TILE_VIEWS)/cgra_tile.fast.lib
SRAM_LIB         := $(FLOW_HOME)/platforms/asap7/lib/NLDM/fakeram_256x64.lib

.PHONY: eco-sources views-tile synth-top floorplan-top place-top clock-top route-top final-top gds-top picture-top check-top clean-top

views-tile:    $(TILE_VIEW_FILES) $(TILE_VIEWS)/cgra_tile.typical.lib
synth-top:     $(TOP_NETLIST)
floorplan-top: $(TOP)/scan.odb
place-top:     $(TOP)/place.odb
clock-top:     $(TOP)/clock.odb
route-top:     $(TOP)/route.odb
final-top:     $(TOP)/final.odb
gds-top:       $(TOP)/final/cgra_array.gds
picture-top:   $(TOP)/cgra_array.png $(TOP)/cgra_array_routed.png

# ----------------------------------------------------------------------------
# Tile views, one corner a session
# ----------------------------------------------------------------------------

# $(call block_views,corner)
define block_views
	@mkdir -p $(TILE_VIEWS) $(TILE)/logs
	BLOCK=cgra_tile BLOCK_DB=$(TILE_VIEW_SOURCE) CORNER=$(1) VIEWS=$(TILE_VIEWS) SDC=$(TILE_SDC) \
	$(TIMER) -o $(TILE)/logs/views_$(1).time \
	$(LAYOUT_TOOL) -threads $(THREADS) -no_splash -exit flow/lib/block_views.tcl > $(TILE)/logs/views_$(1).log 2>&1 \
	  || (tail -30 $(TILE)/logs/views_$(1).log; exit 1)
	@cat $(TILE)/logs/views_$(1).time
endef

# The database is hashed, not made a prerequisite, so that no top target
# runs a stage of the tile's flow
$(TILE)/views.stamp: flow/lib/block_views.tcl flow/lib/cells.tcl $(TILE_CONSTRAINTS) tools/top.mk FORCE
	@mkdir -p $(@D)
	@sha256sum $(filter-out FORCE,$^) $(TILE_VIEW_SOURCE) | sha256sum > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi

$(TILE_VIEWS)/cgra_tile.lef $(TILE_VIEWS)/cgra_tile.slow.lib &: $(TILE)/views.stamp
	$(call block_views,slow)

$(TILE_VIEWS)/cgra_tile.fast.lib: $(TILE)/views.stamp
	$(call block_views,fast)

# Sign-off reads the typical view for power; the top's flow does not use it
$(TILE_VIEWS)/cgra_tile.typical.lib: $(TILE)/views.stamp
	$(call block_views,typical)

# ----------------------------------------------------------------------------
# Patched copies of the RTL and the testbench for the ECO
# ----------------------------------------------------------------------------

$(ECO_SOURCES)/sources.stamp: $(wildcard rtl/*.sv) $(wildcard tb/*.sv tb/*.v) eco/rtl.patch eco/tb.patch FORCE
	$(content_stamp)

$(BASE_RTL:%=$(ECO_SOURCES)/%) $(ECO_SOURCES)/tb/cgra_array_tb.sv &: $(ECO_SOURCES)/sources.stamp
	rm -rf $(ECO_SOURCES)/rtl $(ECO_SOURCES)/tb
	cp -r rtl tb $(ECO_SOURCES)/
	patch -s -p1 -d $(ECO_SOURCES) < eco/rtl.patch
	patch -s -p1 -d $(ECO_SOURCES) < eco/tb.patch

eco-sources: $(BASE_RTL:%=$(ECO_SOURCES)/%) $(ECO_SOURCES)/tb/cgra_array_tb.sv

# ----------------------------------------------------------------------------
# Synthesis, with the tile and the SRAM as macros
# ----------------------------------------------------------------------------

# The macros' Liberty comes last, since the first library sets the units.
# The TAP's flops with an asynchronous reset and its falling-edge flops (jtag_tdo,
# the instruction and the MBIST request) are freed here, as no other level
# needs them.
$(TOP_NETLIST): export MACRO_LIBS := $(TILE_VIEWS)/cgra_tile.slow.lib $(SRAM_LIB)
$(TOP_NETLIST): export USE_CELLS  := DFFASRHQN* DFFLQ*

$(TOP)/synth.stamp: $(TOP_RTL) $(TOP_CONSTRAINTS) $(TILE_VIEWS)/cgra_tile.slow.lib flow/lib/cells.tcl \
                    tools/synth.tcl tools/top.mk FORCE
	$(content_stamp)

$(TOP_NETLIST): $(TOP)/synth.stamp
	@test -n "$(TOP_RTL)" || (echo "cgra_array: rtl/cgra_array.sv is missing"; exit 1)
	$(call synthesize,cgra_array,$(TOP_RTL),$(TOP_SDC),$@,$(TOP))

# ----------------------------------------------------------------------------
# Floorplan, macros, pins, grid and scan swap
# ----------------------------------------------------------------------------

$(TOP)/scan.odb: export TILE_VIEWS := $(TILE_VIEWS)

$(TOP)/floorplan.stamp: $(TOP_NETLIST) $(TOP_LAYOUT) $(TILE_VIEW_FILES) flow/lib/scan_swap.tcl \
                        flow/cgra_array/floorplan.tcl flow/cgra_array/macros.tcl \
                        flow/cgra_array/pins.tcl flow/cgra_array/pdn.tcl FORCE
	$(content_stamp)

$(TOP)/scan.odb: $(TOP)/floorplan.stamp
	$(call layout,flow/cgra_array/floorplan.tcl,floorplan,$(TOP_NETLIST),$(TOP_SDC),$(TOP))

# ----------------------------------------------------------------------------
# Placement
# ----------------------------------------------------------------------------

$(TOP)/place.odb: export TILE_VIEWS  := $(TILE_VIEWS)
$(TOP)/place.odb: export TILE_CHAINS := $(TILE)/scan_chains.txt

$(TOP)/place.stamp: $(TOP)/scan.odb $(TOP_LAYOUT) $(TILE)/scan_chains.txt flow/lib/scan_stitch_top.tcl \
                    flow/cgra_array/place.tcl flow/cgra_array/sram_budgets.tcl FORCE
	$(content_stamp)

$(TOP)/place.odb: $(TOP)/place.stamp
	$(call layout,flow/cgra_array/place.tcl,place,$(TOP_NETLIST),$(TOP_SDC),$(TOP))

# ----------------------------------------------------------------------------
# Clock trees
# ----------------------------------------------------------------------------

$(TOP)/clock.odb: export TILE_VIEWS := $(TILE_VIEWS)

$(TOP)/clock.stamp: $(TOP)/place.odb $(TOP_LAYOUT) flow/cgra_array/clock.tcl flow/cgra_array/sram_budgets.tcl flow/cgra_array/clock_report.tcl \
                    flow/lib/hold_classes.tcl flow/lib/scan_reorder.tcl flow/lib/port_buffers.tcl \
                    flow/cgra_array/axi_clock.tcl flow/lib/clock_arrivals.tcl FORCE
	$(content_stamp)

$(TOP)/clock.odb: $(TOP)/clock.stamp
	$(call layout,flow/cgra_array/clock.tcl,clock,$(TOP_NETLIST),$(TOP_SDC),$(TOP))

# ----------------------------------------------------------------------------
# Routing
# ----------------------------------------------------------------------------

$(TOP)/route.odb: export TILE_VIEWS := $(TILE_VIEWS)

ifeq ($(ECO),1)

# The ECO changes the routed 1.1 top of the grade, which a make call
# without ECO=1 builds
$(TOP)/route.odb: export START_DB        := $(BASE_TOP)/final.odb
$(TOP)/route.odb: export START_CHAINS    := $(BASE_TOP)/scan_chains.txt
$(TOP)/route.odb: export PATCHED_NETLIST := $(TOP_NETLIST)

$(TOP)/route.stamp: $(BASE_TOP)/final.odb $(BASE_TOP)/scan_chains.txt $(TOP_NETLIST) $(TOP_LAYOUT) \
                    flow/cgra_array/eco.tcl flow/cgra_array/eco_scan_map.tcl tools/eco_route.tcl scripts/eco_netlist.py \
                    scripts/eco_chains.py FORCE
	$(content_stamp)

$(TOP)/route.odb: $(TOP)/route.stamp
	$(call layout,flow/cgra_array/eco.tcl,eco,$(TOP_NETLIST),$(TOP_SDC),$(TOP))

else

$(TOP)/route.stamp: $(TOP)/clock.odb $(TOP_LAYOUT) flow/cgra_array/route.tcl flow/cgra_array/sram_budgets.tcl flow/cgra_array/axi_clock.tcl \
                    flow/lib/hold_classes.tcl flow/lib/port_buffers.tcl \
                    flow/lib/clock_arrivals.tcl FORCE
	$(content_stamp)

$(TOP)/route.odb: $(TOP)/route.stamp
	$(call layout,flow/cgra_array/route.tcl,route,$(TOP_NETLIST),$(TOP_SDC),$(TOP))

endif

# ----------------------------------------------------------------------------
# Fill, final database, netlist and parasitics
# ----------------------------------------------------------------------------

$(TOP)/final.odb: export TILE_VIEWS := $(TILE_VIEWS)

$(TOP)/final.stamp: $(TOP)/route.odb $(TOP_LAYOUT) flow/cgra_array/finish.tcl flow/cgra_array/clock_report.tcl \
                    flow/lib/clock_arrivals.tcl FORCE
	$(content_stamp)

$(TOP)/final.odb: $(TOP)/final.stamp
	$(call layout,flow/cgra_array/finish.tcl,final,$(TOP_NETLIST),$(TOP_SDC),$(TOP))

$(TOP)/final/cgra_array.def $(TOP)/final/cgra_array.v $(TOP)/final/cgra_array.spef: $(TOP)/final.odb ;

# ----------------------------------------------------------------------------
# GDS
# ----------------------------------------------------------------------------

# The tile comes from its own GDS. The SRAM has a LEF view only and stays an
# empty cell, which sign-off reads as a black box.
TILE_GDS := $(TILE)/final/cgra_tile.gds

$(TOP)/gds.stamp: $(TOP)/final/cgra_array.def $(TILE_VIEWS)/cgra_tile.lef flow/cgra_array/gds.py \
                  flow/lib/cells.tcl FORCE
	@mkdir -p $(@D)
	@sha256sum $(filter-out FORCE,$^) $(TILE_GDS) | sha256sum > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi

$(TOP)/final/cgra_array.gds: $(TOP)/gds.stamp
	klayout -zz -rd def_file=$(TOP)/final/cgra_array.def -rd gds_file=$@ \
	  -rd technology_file=$(FLOW_HOME)/platforms/asap7/KLayout/asap7.lyt \
	  -rd lef_files="$(TECH_LEF) $(CELL_LEFS) $(TILE_VIEWS)/cgra_tile.lef $(FLOW_HOME)/platforms/asap7/lef/fakeram_256x64.lef" \
	  -rd cell_gds_files="$(CELL_GDS) $(TILE_GDS)" -rd empty_cells=fakeram_256x64 \
	  -r flow/cgra_array/gds.py > $(TOP)/logs/gds.log 2>&1 || (tail -30 $(TOP)/logs/gds.log; exit 1)
	@tail -1 $(TOP)/logs/gds.log

# ----------------------------------------------------------------------------
# Pictures
# ----------------------------------------------------------------------------

$(TOP)/picture.stamp: $(TOP)/place.odb flow/lib/picture.tcl flow/lib/cells.tcl FORCE
	$(content_stamp)

$(TOP)/cgra_array.png: $(TOP)/picture.stamp
	DEF=$(TOP)/place.def PNG=$@ EXTRA_LEFS="$(TILE_VIEWS)/cgra_tile.lef $(FLOW_HOME)/platforms/asap7/lef/fakeram_256x64.lef" \
	  QT_QPA_PLATFORM=offscreen openroad -no_splash -exit flow/lib/picture.tcl > $(TOP)/logs/picture.log 2>&1

$(TOP)/cgra_array_routed.png: $(TOP)/final/cgra_array.def flow/lib/picture.tcl
	DEF=$< PNG=$@ EXTRA_LEFS="$(TILE_VIEWS)/cgra_tile.lef $(FLOW_HOME)/platforms/asap7/lef/fakeram_256x64.lef" \
	  QT_QPA_PLATFORM=offscreen openroad -no_splash -exit flow/lib/picture.tcl > $(TOP)/logs/picture_routed.log 2>&1

# ----------------------------------------------------------------------------
# Scan chains against their definition
# ----------------------------------------------------------------------------

check-top: $(TOP)/final.odb
	BUILD=$(TOP) $(LAYOUT_TOOL) -no_splash -exit flow/cgra_array/scan_check.tcl > $(TOP)/logs/scan_check.log 2>&1 \
	  || (tail -30 $(TOP)/logs/scan_check.log; exit 1)
	@tail -1 $(TOP)/logs/scan_check.log

clean-top:
	rm -rf $(TOP)
