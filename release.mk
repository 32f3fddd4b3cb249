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
# Pictures for the documents, drawn from the routed DEFs
# ----------------------------------------------------------------------------

.PHONY: doc-images

PICTURE_LEFS := $(TECH_LEF) $(CELL_LEFS)
SRAM_LEF     := $(FLOW_HOME)/platforms/asap7/lef/fakeram_256x64.lef

# The routed views are read as they stand in build/ and are never remade
# here, so a stale or missing DEF shows up as an error rather than a rebuild.
doc-images:
	@mkdir -p $(TOP)/logs $(TILE)/logs
	klayout -zz -rd def_file=$(TOP)/final/cgra_array.def -rd png_file=doc/images/cgra_array.png -rd width=640 \
	  -rd lef_files="$(PICTURE_LEFS) $(TILE_VIEWS)/cgra_tile.lef $(SRAM_LEF)" \
	  -r flow/lib/doc_picture.py > $(TOP)/logs/doc_image.log 2>&1 || (tail -5 $(TOP)/logs/doc_image.log; exit 1)
	klayout -zz -rd def_file=$(TILE_FINAL)/cgra_tile.def -rd png_file=doc/images/cgra_tile.png -rd width=480 -rd registers=1 \
	  -rd lef_files="$(PICTURE_LEFS)" \
	  -r flow/lib/doc_picture.py > $(TILE)/logs/doc_image.log 2>&1 || (tail -5 $(TILE)/logs/doc_image.log; exit 1)
	@tail -qn1 $(TOP)/logs/doc_image.log $(TILE)/logs/doc_image.log
