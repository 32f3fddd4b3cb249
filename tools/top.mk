# ============================================================================
# top.mk : cgra_array flow and the tile's views for it
# ============================================================================

TOP             := build/cgra_array
TOP_RTL         := $(shell python3 scripts/rtl_files.py cgra_array 2>/dev/null)
TOP_SDC         := constraints/cgra_array/func.sdc
TOP_CONSTRAINTS := $(wildcard constraints/cgra_array/*.sdc) /opt/signoff/sdc.tcl
TOP_NETLIST     := $(TOP)/synth/cgra_array.v
TOP_LAYOUT      := flow/lib/cells.tcl flow/lib/setup.tcl flow/cgra_array/setup.tcl $(TOP_CONSTRAINTS) tools/top.mk

# The tile's views come from its latest database: the placed one now, the
# routed one (final.odb) once it exists.
TILE_VIEW_SOURCE ?= $(TILE)/place.odb
TILE_VIEWS       := $(TILE)/views
TILE_VIEW_FILES  := $(TILE_VIEWS)/cgra_tile.lef $(TILE_VIEWS)/cgra_tile.slow.lib $(TILE_VIEWS)/cgra_tile.fast.lib
SRAM_LIB         := $(FLOW_HOME)/platforms/asap7/lib/NLDM/fakeram_256x64.lib

.PHONY: views-tile synth-top floorplan-top place-top clock-top picture-top clean-top

views-tile:    $(TILE_VIEW_FILES) $(TILE_VIEWS)/cgra_tile.typical.lib
synth-top:     $(TOP_NETLIST)
floorplan-top: $(TOP)/scan.odb
place-top:     $(TOP)/place.odb
clock-top:     $(TOP)/clock.odb
picture-top:   $(TOP)/cgra_array.png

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

$(TILE)/views.stamp: $(TILE_VIEW_SOURCE) flow/lib/block_views.tcl flow/lib/cells.tcl $(TILE_CONSTRAINTS) tools/top.mk FORCE
	$(content_stamp)

$(TILE_VIEWS)/cgra_tile.lef $(TILE_VIEWS)/cgra_tile.slow.lib &: $(TILE)/views.stamp
	$(call block_views,slow)

$(TILE_VIEWS)/cgra_tile.fast.lib: $(TILE)/views.stamp
	$(call block_views,fast)

# Sign-off reads the typical view for power; the top's flow does not use it
$(TILE_VIEWS)/cgra_tile.typical.lib: $(TILE)/views.stamp
	$(call block_views,typical)

# ----------------------------------------------------------------------------
# Synthesis, with the tile and the SRAM as macros
# ----------------------------------------------------------------------------

# The macros' Liberty comes last, since the first library sets the units.
# The TAP's flops with an asynchronous reset and its falling-edge output flop
# are freed here, as no other level needs them.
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

$(TOP)/place.odb: export TILE_VIEWS := $(TILE_VIEWS)

$(TOP)/place.stamp: $(TOP)/scan.odb $(TOP_LAYOUT) flow/cgra_array/place.tcl FORCE
	$(content_stamp)

$(TOP)/place.odb: $(TOP)/place.stamp
	$(call layout,flow/cgra_array/place.tcl,place,$(TOP_NETLIST),$(TOP_SDC),$(TOP))

# ----------------------------------------------------------------------------
# Clock trees
# ----------------------------------------------------------------------------

$(TOP)/clock.odb: export TILE_VIEWS := $(TILE_VIEWS)

$(TOP)/clock.stamp: $(TOP)/place.odb $(TOP_LAYOUT) flow/cgra_array/clock.tcl FORCE
	$(content_stamp)

$(TOP)/clock.odb: $(TOP)/clock.stamp
	$(call layout,flow/cgra_array/clock.tcl,clock,$(TOP_NETLIST),$(TOP_SDC),$(TOP))

# ----------------------------------------------------------------------------
# Picture
# ----------------------------------------------------------------------------

$(TOP)/picture.stamp: $(TOP)/place.odb flow/lib/picture.tcl flow/lib/cells.tcl FORCE
	$(content_stamp)

$(TOP)/cgra_array.png: $(TOP)/picture.stamp
	DEF=$(TOP)/place.def PNG=$@ EXTRA_LEFS="$(TILE_VIEWS)/cgra_tile.lef $(FLOW_HOME)/platforms/asap7/lef/fakeram_256x64.lef" \
	  QT_QPA_PLATFORM=offscreen openroad -no_splash -exit flow/lib/picture.tcl > $(TOP)/logs/picture.log 2>&1

clean-top:
	rm -rf $(TOP)
