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
	VIEW_MACRO_LIBS="$(TILE_VIEWS)/cgra_tile.$(1).lib $(SRAM_LIB)" \
	$(TIMER) -o $(TOP)/logs/views_$(1).time \
	$(LAYOUT_TOOL) -threads $(THREADS) -no_splash -exit flow/lib/block_views.tcl > $(TOP)/logs/views_$(1).log 2>&1 \
	  || (tail -30 $(TOP)/logs/views_$(1).log; exit 1)
	@cat $(TOP)/logs/views_$(1).time
endef

# The slow session also writes the abstract
$(TOP_VIEWS)/cgra_array.slow.lib: $(TOP)/final.odb flow/lib/block_views.tcl
	$(call top_views,slow)

$(TOP_VIEWS)/cgra_array.fast.lib: $(TOP)/final.odb flow/lib/block_views.tcl
	$(call top_views,fast)

$(TOP_VIEWS)/cgra_array.typical.lib: $(TOP)/final.odb flow/lib/block_views.tcl
	$(call top_views,typical)
