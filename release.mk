# ============================================================================
# release.mk : hand-off views and the whole sign-off from a clean checkout
# ============================================================================

.PHONY: handoff handoff-release handoff-views check-lef check-scan-chains signoff

HANDOFF      := build/handoff$(GRADE_SUFFIX)
HANDOFF_TILE := $(HANDOFF)/cgra_tile
HANDOFF_TOP  := $(HANDOFF)/cgra_array
TILE_MODES   := func shift capture
TOP_MODES    := func shift capture mbist
SRAM_LEF     := $(FLOW_HOME)/platforms/asap7/lef/fakeram_256x64.lef

FINAL_FILES := $(TILE)/final.odb $(addprefix $(TILE_FINAL)/cgra_tile,.def .v .spef) \
               $(TOP)/final.odb $(addprefix $(TOP)/final/cgra_array,.def .v .spef)

HANDOFF_TILE_FILES := $(addprefix $(HANDOFF_TILE)/cgra_tile,.gds .lef .slow.lib .typical.lib .fast.lib .v .spef \
                        .scan_chains $(TILE_MODES:%=.%.sdc))
HANDOFF_TOP_FILES  := $(addprefix $(HANDOFF_TOP)/cgra_array,.gds .lef .slow.lib .typical.lib .fast.lib .v .spef \
                        .scan_chains $(TOP_MODES:%=.%.sdc))

# ----------------------------------------------------------------------------
# Hand-off views
# ----------------------------------------------------------------------------

# The final databases are taken as they stand (-o), so that the hand-off
# never runs a stage of the layout flow, whatever the files' dates.
# The release that the hand-off carries; it hands off the tile and the top
# with release 1.2's ECO
RELEASE := 1.4
handoff:
	$(MAKE) ECO=1 handoff-release

handoff-release:
	@for file in $(FINAL_FILES); do \
	  test -f $$file || { echo "$$file does not exist, the hand-off is built from the final databases"; exit 1; }; \
	done
	$(MAKE) ECO=$(ECO) -o $(TILE)/final.odb -o $(TOP)/final.odb handoff-views

handoff-views: $(HANDOFF)/README.rst check-lef

# ----------------------------------------------------------------------------
# Copies of the layout, netlist, parasitics and views
# ----------------------------------------------------------------------------

define copy
	@mkdir -p $(@D)
	cp $< $@
endef

$(addprefix $(HANDOFF_TILE)/cgra_tile,.gds .v .spef): $(HANDOFF_TILE)/%: $(TILE_FINAL)/%
	$(copy)

$(addprefix $(HANDOFF_TILE)/cgra_tile,.lef .slow.lib .typical.lib .fast.lib): $(HANDOFF_TILE)/%: $(TILE_VIEWS)/%
	$(copy)

$(addprefix $(HANDOFF_TOP)/cgra_array,.gds .v .spef): $(HANDOFF_TOP)/%: $(TOP)/final/%
	$(copy)

$(addprefix $(HANDOFF_TOP)/cgra_array,.lef .slow.lib .typical.lib .fast.lib): $(HANDOFF_TOP)/%: $(TOP_VIEWS)/%
	$(copy)

# ----------------------------------------------------------------------------
# Constraints, one plain SDC a mode
# ----------------------------------------------------------------------------

$(TILE)/handoff_sdc.stamp: flow/lib/mode_sdc.tcl flow/lib/setup.tcl flow/lib/cells.tcl $(TILE_CONSTRAINTS) FORCE
	@mkdir -p $(@D)
	@sha256sum $(filter-out FORCE,$^) $(TILE)/final.odb | sha256sum > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi

$(TOP)/handoff_sdc.stamp: flow/lib/mode_sdc.tcl flow/lib/setup.tcl flow/lib/cells.tcl flow/cgra_array/setup.tcl \
                          $(TOP_CONSTRAINTS) $(TILE_VIEW_FILES) FORCE
	@mkdir -p $(@D)
	@sha256sum $(filter-out FORCE,$^) $(TOP)/final.odb | sha256sum > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi

$(HANDOFF_TILE)/cgra_tile.%.sdc: export SDC_OUTPUT = $@
$(HANDOFF_TILE)/cgra_tile.%.sdc: export SETUP      = flow/lib/setup.tcl
$(HANDOFF_TILE)/cgra_tile.%.sdc: $(TILE)/handoff_sdc.stamp
	$(call layout,flow/lib/mode_sdc.tcl,handoff_sdc_$*,$(TILE_FINAL)/cgra_tile.v,$(TILE_SDC_DIR)/$*.sdc,$(TILE))

$(HANDOFF_TOP)/cgra_array.%.sdc: export SDC_OUTPUT = $@
$(HANDOFF_TOP)/cgra_array.%.sdc: export SETUP      = flow/cgra_array/setup.tcl
$(HANDOFF_TOP)/cgra_array.%.sdc: export TILE_VIEWS := $(TILE_VIEWS)
$(HANDOFF_TOP)/cgra_array.%.sdc: $(TOP)/handoff_sdc.stamp
	$(call layout,flow/lib/mode_sdc.tcl,handoff_sdc_$*,$(TOP)/final/cgra_array.v,$(TOP_SDC_DIR)/$*.sdc,$(TOP))

# ----------------------------------------------------------------------------
# Scan chains traced through the final netlists
# ----------------------------------------------------------------------------

$(TILE)/handoff_scan.stamp: $(TILE_FINAL)/cgra_tile.v scripts/scan_chains.py flow/lib/cells.tcl FORCE
	$(content_stamp)

$(HANDOFF_TILE)/cgra_tile.scan_chains: $(TILE)/handoff_scan.stamp
	python3 scripts/scan_chains.py $(TILE_FINAL)/cgra_tile.v $@ --lef $(TECH_LEF) $(CELL_LEFS)

# The top's chains pass through the tile, which its own definitions describe
$(TOP)/handoff_scan.stamp: $(TOP)/final/cgra_array.v $(HANDOFF_TILE)/cgra_tile.scan_chains $(HANDOFF_TILE)/cgra_tile.lef \
                           scripts/scan_chains.py flow/lib/cells.tcl FORCE
	$(content_stamp)

$(HANDOFF_TOP)/cgra_array.scan_chains: $(TOP)/handoff_scan.stamp
	python3 scripts/scan_chains.py $(TOP)/final/cgra_array.v $@ --lef $(TECH_LEF) $(CELL_LEFS) $(SRAM_LEF) \
	  $(HANDOFF_TILE)/cgra_tile.lef --block cgra_tile=$(HANDOFF_TILE)/cgra_tile.scan_chains

# ----------------------------------------------------------------------------
# Checks of the views, each shown a bad input after the real one
# ----------------------------------------------------------------------------

REJECTS := $(CHECKS)/handoff_rejects

# The second abstract has its first pin moved from its layer to the one below
check-lef: $(HANDOFF_TILE)/cgra_tile.lef $(HANDOFF_TOP)/cgra_array.lef
	python3 scripts/check_lef.py $(HANDOFF_TILE)/cgra_tile.lef $(TILE_FINAL)/cgra_tile.def
	python3 scripts/check_lef.py $(HANDOFF_TOP)/cgra_array.lef $(TOP)/final/cgra_array.def
	@mkdir -p $(REJECTS)
	@awk '/^  PIN / && !done {pin = 1} pin && /LAYER M[2-9] ;/ {sub(/M[2-9]/, "M" substr($$2, 2) - 1); pin = 0; done = 1} 1' \
	  $(HANDOFF_TILE)/cgra_tile.lef > $(REJECTS)/moved_pin.lef
	$(call rejects,python3 scripts/check_lef.py $(REJECTS)/moved_pin.lef $(TILE_FINAL)/cgra_tile.def,$(REJECTS)/moved_pin.log)

# Chains that start in the tile, as the top's order may have it, and a tile
# netlist with one SI pin rewired
check-scan-chains:
	@mkdir -p $(REJECTS)
	cp tests/handoff/tile.scan_chains $(REJECTS)/tile.scan_chains
	python3 scripts/scan_chains.py tests/handoff/tile_order.v $(REJECTS)/tile_order.scan_chains \
	  --lef $(TECH_LEF) $(CELL_LEFS) tests/handoff/tile.lef --block cgra_tile=$(REJECTS)/tile.scan_chains
	diff tests/handoff/tile_order.expected $(REJECTS)/tile_order.scan_chains
	python3 tests/handoff/rewire_si.py $(TILE_FINAL)/cgra_tile.v $(REJECTS)/rewired_si.v
	$(call rejects,python3 scripts/scan_chains.py $(REJECTS)/rewired_si.v $(REJECTS)/rewired_si.scan_chains \
	  --lef $(TECH_LEF) $(CELL_LEFS),$(REJECTS)/rewired_si.log)

# ----------------------------------------------------------------------------
# Contents with checksums
# ----------------------------------------------------------------------------

$(HANDOFF)/README.rst: $(HANDOFF_TILE_FILES) $(HANDOFF_TOP_FILES) scripts/handoff_readme.py release.mk
	python3 scripts/handoff_readme.py $(RELEASE) $@ $(HANDOFF_TILE_FILES) $(HANDOFF_TOP_FILES)

# ----------------------------------------------------------------------------
# Whole sign-off: every level to GDS, the command, then the own checks
# ----------------------------------------------------------------------------

# Both levels from synthesis to GDS, the sign-off command on each with its
# figures recorded in runs/signoff.csv, and the project's own checks of the
# final netlists and views. build/signoff/logs/summary.txt lists each step.
signoff:
	scripts/signoff_all.sh $(THREADS) $(GRADE)

# Both grades one after the other, so that no two top-level sign-off or flat
# timing sessions share the machine; the second grade runs even when the
# first fails, and the target fails if either did.
.PHONY: signoff-grades
signoff-grades:
	scripts/signoff_all.sh $(THREADS) 900; first=$$?; \
	scripts/signoff_all.sh $(THREADS) 1000; second=$$?; \
	test $$first -eq 0 -a $$second -eq 0

# The release bars on both levels and the ECO top, side by side, after make
# signoff. Each
# run writes to a folder of its own, so the whole run's reports stay.
.PHONY: release

RELEASE_LOGS := build/signoff/logs$(GRADE_SUFFIX)

release:
	@mkdir -p $(RELEASE_LOGS)
	signoff run signoff/cgra_tile$(GRADE_SUFFIX).toml --release --out build/signoff/cgra_tile$(GRADE_SUFFIX).release \
	  -j $(THREADS) > $(RELEASE_LOGS)/release-tile.log 2>&1 & tile=$$!; \
	signoff run signoff/cgra_array$(GRADE_SUFFIX)_eco.toml --release --out build/signoff/cgra_array$(GRADE_SUFFIX)_eco.release \
	  -j $(THREADS) > $(RELEASE_LOGS)/release-eco.log 2>&1 & eco=$$!; \
	signoff run signoff/cgra_array$(GRADE_SUFFIX).toml --release --out build/signoff/cgra_array$(GRADE_SUFFIX).release \
	  -j $(THREADS) > $(RELEASE_LOGS)/release-top.log 2>&1; top=$$?; \
	wait $$tile; tile=$$?; wait $$eco; eco=$$?; \
	tail -n 1 $(RELEASE_LOGS)/release-tile.log $(RELEASE_LOGS)/release-top.log $(RELEASE_LOGS)/release-eco.log; \
	test $$tile -eq 0 -a $$top -eq 0 -a $$eco -eq 0

# The release bars of all six configurations after make signoff-grades, in
# three queues, so that at most three runs, and three tops, share the
# machine: the 900 MHz top then the 1,000 MHz ECO top; the 900 MHz ECO top
# then the 1,000 MHz tile; the 1,000 MHz top then the 900 MHz tile. Each run
# writes to build/signoff/NAME.release; build/signoff/release_logs gets its
# log, its largest process's peak memory and a summary.
.PHONY: release-grades
RELEASE_QUEUES := cgra_array,cgra_array_1000_eco cgra_array_eco,cgra_tile_1000 cgra_array_1000,cgra_tile
RELEASE_THREADS ?= 5
release-grades:
	@mkdir -p build/signoff/release_logs
	@echo "started $$(date +%H:%M:%S) at commit $$(git rev-parse --short HEAD)" > build/signoff/release_logs/summary.txt
	@for queue in $(RELEASE_QUEUES); do \
	  ( for name in $$(echo $$queue | tr , ' '); do \
	      begin=$$(date +%s); \
	      /usr/bin/time -f "%M" -o build/signoff/release_logs/$$name.rss \
	        signoff run signoff/$$name.toml --release --out build/signoff/$$name.release -j $(RELEASE_THREADS) \
	        > build/signoff/release_logs/$$name.log 2>&1; \
	      printf "%-22s exit %d  %5d s  largest process %s kB\n" $$name $$? $$(( $$(date +%s) - begin )) \
	        "$$(tail -n 1 build/signoff/release_logs/$$name.rss)" >> build/signoff/release_logs/summary.txt; \
	    done ) & \
	done; wait
	@tail -qn 1 $(foreach name,$(subst $(comma), ,$(RELEASE_QUEUES)),build/signoff/release_logs/$(name).log)
	@! grep -q " exit [^0]" build/signoff/release_logs/summary.txt

# ----------------------------------------------------------------------------
# Pictures for the documents, drawn from the routed DEFs
# ----------------------------------------------------------------------------

.PHONY: doc-images

PICTURE_LEFS := $(TECH_LEF) $(CELL_LEFS)
SRAM_LEF     := $(FLOW_HOME)/platforms/asap7/lef/fakeram_256x64.lef

# The routed views are read as they stand in build/ and are never remade
# here, so a stale or missing DEF shows up as an error rather than a rebuild.
# Each grade draws pictures of its own.
GRADE_NAME := $(if $(GRADE_SUFFIX),1$(comma)000 MHz,900 MHz)
doc-images:
	@mkdir -p $(TOP)/logs $(TILE)/logs
	klayout -zz -rd def_file=$(TOP)/final/cgra_array.def -rd png_file=doc/images/cgra_array$(GRADE_SUFFIX).png -rd width=640 \
	  -rd lef_files="$(PICTURE_LEFS) $(TILE_VIEWS)/cgra_tile.lef $(SRAM_LEF)" \
	  -r flow/lib/doc_picture.py > $(TOP)/logs/doc_image.log 2>&1 || (tail -5 $(TOP)/logs/doc_image.log; exit 1)
	klayout -zz -rd def_file=$(TILE_FINAL)/cgra_tile.def -rd netlist=$(TILE_FINAL)/cgra_tile.v \
	  -rd png_file=doc/images/cgra_tile$(GRADE_SUFFIX).png -rd width=480 \
	  -rd title="cgra_tile, $(GRADE_NAME) grade: cells by unit" -rd lef_files="$(PICTURE_LEFS)" \
	  -r flow/lib/doc_picture.py > $(TILE)/logs/doc_image.log 2>&1 || (tail -5 $(TILE)/logs/doc_image.log; exit 1)
	@tail -qn1 $(TOP)/logs/doc_image.log $(TILE)/logs/doc_image.log

# The ECO's added cells over the start layout, with ECO=1
.PHONY: doc-image-eco

doc-image-eco:
	@test -n "$(ECO_SUFFIX)" || { echo "doc-image-eco draws the ECO top: give ECO=1"; exit 1; }
	QT_QPA_PLATFORM=offscreen klayout -zz -rd def_file=$(TOP)/final/cgra_array.def \
	  -rd changes_file=$(TOP)/reports/eco_changes.rpt -rd png_file=doc/images/cgra_array$(GRADE_SUFFIX)_eco.png \
	  -rd width=640 -rd lef_files="$(PICTURE_LEFS) $(TILE_VIEWS)/cgra_tile.lef $(SRAM_LEF)" \
	  -r flow/lib/eco_picture.py > $(TOP)/logs/doc_image.log 2>&1 || (tail -5 $(TOP)/logs/doc_image.log; exit 1)
	@tail -n1 $(TOP)/logs/doc_image.log
