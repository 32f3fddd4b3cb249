# ============================================================================
# release.mk : hand-off views and the whole sign-off from a clean checkout
# ============================================================================

.PHONY: handoff signoff

HANDOFF := build/handoff

# ----------------------------------------------------------------------------
# Hand-off views
# ----------------------------------------------------------------------------

handoff: gds-tile views-tile-final gds-top views-top
	@mkdir -p $(HANDOFF)/cgra_tile $(HANDOFF)/cgra_array
	cp $(TILE)/final/cgra_tile.gds $(TILE)/final/cgra_tile.v $(TILE)/final/cgra_tile.spef $(TILE)/final/cgra_tile.def \
	   $(TILE)/views/cgra_tile.lef $(TILE)/views/cgra_tile.slow.lib $(TILE)/views/cgra_tile.fast.lib \
	   $(TILE)/views/cgra_tile.typical.lib $(TILE)/scan_chains.txt $(HANDOFF)/cgra_tile/
	cp constraints/cgra_tile/*.sdc $(HANDOFF)/cgra_tile/
	cp $(TOP)/final/cgra_array.gds $(TOP)/final/cgra_array.v $(TOP)/final/cgra_array.spef $(TOP)/final/cgra_array.def \
	   $(TOP)/views/cgra_array.lef $(TOP)/views/cgra_array.slow.lib $(TOP)/views/cgra_array.fast.lib \
	   $(TOP)/views/cgra_array.typical.lib $(TOP)/scan_chains.txt $(HANDOFF)/cgra_array/
	cp constraints/cgra_array/*.sdc $(HANDOFF)/cgra_array/
	@ls $(HANDOFF)/cgra_tile $(HANDOFF)/cgra_array

# ----------------------------------------------------------------------------
# Whole sign-off: every level to GDS, the command, then the own checks
# ----------------------------------------------------------------------------

# The tile runs first, since the top's levels check reads the tile's run.
signoff:
	$(MAKE) gds-tile views-tile-final
	signoff run signoff/cgra_tile.toml --out build/signoff/cgra_tile -j $(THREADS)
	$(MAKE) handoff
	signoff run signoff/cgra_array.toml --out build/signoff/cgra_array -j $(THREADS)
	$(MAKE) scan-tile xcheck-tile scan-top xcheck-top mbist-netlist check-top
	$(MAKE) -k flat-timing check-targets

# ----------------------------------------------------------------------------
# Pictures for the documents, scaled down from the routed layouts
# ----------------------------------------------------------------------------

.PHONY: doc-images

doc-images: $(TILE)/cgra_tile_routed.png $(TOP)/cgra_array_routed.png
	convert $(TOP)/cgra_array_routed.png -resize 640x doc/images/cgra_array.png
	convert $(TILE)/cgra_tile_routed.png -resize 480x doc/images/cgra_tile.png
