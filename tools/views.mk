# ============================================================================
# views.mk : hand-off views of the top level
# ============================================================================

TOP_VIEWS := $(TOP)/views

.PHONY: views-top

views-top: $(TOP_VIEWS)/cgra_array.slow.lib $(TOP_VIEWS)/cgra_array.fast.lib $(TOP_VIEWS)/cgra_array.typical.lib

# $(call top_views,corner)
define top_views
	@mkdir -p $(TOP_VIEWS) $(TOP)/logs
	BLOCK=cgra_array BLOCK_DB=$(TOP)/final.odb CORNER=$(1) VIEWS=$(TOP_VIEWS) SDC=$(TOP_SDC) \
	VIEW_MACRO_LIBS="$(TILE_VIEWS)/cgra_tile.$(1).lib $(SRAM_LIB)" VIEW_ESTIMATE="$(TOP_VIEW_ESTIMATE)" \
	$(TIMER) -o $(TOP)/logs/views_$(1).time \
	$(LAYOUT_TOOL) -threads $(THREADS) -no_splash -exit flow/lib/block_views.tcl > $(TOP)/logs/views_$(1).log 2>&1 \
	  || (tail -30 $(TOP)/logs/views_$(1).log; exit 1)
	@cat $(TOP)/logs/views_$(1).time
endef

TOP_VIEW_ESTIMATE := fakeram_256x64 is timed by its typical model at every corner

# The database is hashed, not made a prerequisite, so that the views never
# run a stage of the top's flow
$(TOP)/views.stamp: flow/lib/block_views.tcl flow/lib/cells.tcl $(TOP_CONSTRAINTS) tools/views.mk \
                    $(TILE_VIEW_FILES) $(TILE_VIEWS)/cgra_tile.typical.lib FORCE
	@mkdir -p $(@D)
	@test -f $(TOP)/final.odb || { echo "$(TOP)/final.odb does not exist"; exit 1; }
	@sha256sum $(filter-out FORCE,$^) $(TOP)/final.odb $(SRAM_LIB) | sha256sum > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi

# The slow session also writes the abstract
$(TOP_VIEWS)/cgra_array.slow.lib $(TOP_VIEWS)/cgra_array.lef &: $(TOP)/views.stamp
	$(call top_views,slow)

$(TOP_VIEWS)/cgra_array.fast.lib: $(TOP)/views.stamp
	$(call top_views,fast)

$(TOP_VIEWS)/cgra_array.typical.lib: $(TOP)/views.stamp
	$(call top_views,typical)
