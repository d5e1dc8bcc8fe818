HANDOFF_VERSION := 3.0
HANDOFF_DIR := $(BUILD_DIR)/handoff
HANDOFF_MODES := func shift
HANDOFF_CORNERS := SS TT FF
HANDOFF_MANIFEST := $(HANDOFF_DIR)/manifest.txt

# Both products of the top, each from its own build folder. A metal-only
# change sets HANDOFF_BUILD_<top> to its build folder, and keeps the tile
# abstract of the top's own build.
HANDOFF_BASE := dpd_top
HANDOFF_DERIVATIVE := dpd_top_c512
HANDOFF_TOPS := $(HANDOFF_BASE) $(HANDOFF_DERIVATIVE)
handoff_build = $(or $(HANDOFF_BUILD_$(1)),$(BUILD_DIR)/$(1))
handoff_tile_abstract = $(BUILD_DIR)/$(1)/tile/$(TILE).lef

# the set of each level, under one name scheme
handoff_views = $(addprefix $(HANDOFF_DIR)/$(1)/$(1),.gds .lef .v \
	$(foreach corner,$(HANDOFF_CORNERS),_$(corner).lib _$(corner).spef))
handoff_sdcs = $(foreach mode,$(HANDOFF_MODES),$(HANDOFF_DIR)/$(1)/$(1)_$(mode).sdc)
handoff_places = $(HANDOFF_DIR)/$(1)/$(1)_pin_order.csv $(HANDOFF_DIR)/$(1)/$(1)_tiles.csv
HANDOFF_FILES := $(call handoff_views,$(TILE)) $(call handoff_sdcs,$(TILE)) \
	$(foreach top,$(HANDOFF_TOPS),$(call handoff_views,$(top)) $(call handoff_sdcs,$(top)) $(call handoff_places,$(top)))

# The hand-off reads what the level flows wrote and runs none of their
# stages, so each level is built first (make tile-all, make top-all and
# make TOP=dpd_top_c512 top-all). A file is copied only when it differs.
$(HANDOFF_DIR)/$(TILE)/$(TILE).gds $(HANDOFF_DIR)/$(TILE)/$(TILE).v: HANDOFF_SOURCE = $(TILE_FINAL)/$(@F)
$(HANDOFF_DIR)/$(TILE)/$(TILE)_%: HANDOFF_SOURCE = $(TILE_VIEWS)/$(@F)

# The tile's abstract is the copy with its obstructions cut back to the
# outline, which the tops' layouts and sign-off read. Both tops must have
# been built on the same one.
HANDOFF_TILE_ABSTRACT := $(call handoff_tile_abstract,$(HANDOFF_BASE))
$(HANDOFF_DIR)/$(TILE)/$(TILE).lef: HANDOFF_SOURCE = $(HANDOFF_TILE_ABSTRACT)

# $(call handoff_top,TOP,BUILD): sources, constraints and pin places of a top
define handoff_top
$(HANDOFF_DIR)/$(1)/%: HANDOFF_SOURCE = $(2)/views/$$(@F)
$(HANDOFF_DIR)/$(1)/$(1).gds: HANDOFF_SOURCE = $(2)/final/$(1).gds

# The products share the base's constraints.
.PRECIOUS: $(2)/stamps/handoff-sdc-%
$(2)/stamps/handoff-sdc-%: FORCE
	$$(call content_stamp,$(2)/final/$(1).odb $(2)/views/$(1)_SS.spef $(call handoff_tile_abstract,$(1)) \
		constraints/$(HANDOFF_BASE)_$$*.sdc $(TOP_SETTINGS) flow/handoff_sdc.tcl,$$(PNR_CMD))

$(call handoff_sdcs,$(1)): $(HANDOFF_DIR)/$(1)/$(1)_%.sdc: $(2)/stamps/handoff-sdc-%
	mkdir -p $$(@D) $(2)/logs && TOP_BUILD=$(2) TOP_DESIGN=$(1) TILE_ABSTRACT=$(call handoff_tile_abstract,$(1)) \
		PNR_THREADS=$$(PNR_THREADS) HANDOFF_LEVEL=top HANDOFF_MODE=$$* HANDOFF_CONSTRAINTS=constraints/$(HANDOFF_BASE)_$$*.sdc \
		HANDOFF_SDC=$$@ $$(PNR_CMD) flow/handoff_sdc.tcl > $(2)/logs/handoff_sdc_$$*.log 2>&1 \
		|| (tail -20 $(2)/logs/handoff_sdc_$$*.log; rm -f $$@; exit 1)

# code pin order and tile origins from the final layout, which the
# comparison of the products reads
$(call handoff_places,$(1)) &: FORCE
	@[ -s $(2)/final/$(1).def ] || { echo "handoff: $(2)/final/$(1).def is missing or empty, build $(1) first"; exit 1; }
	@mkdir -p $(HANDOFF_DIR)/$(1) && python3 scripts/pin_order.py $(2)/final/$(1).def \
		$(HANDOFF_DIR)/$(1)/$(1)_pin_order.csv --tiles $(HANDOFF_DIR)/$(1)/$(1)_tiles.csv
endef
$(foreach top,$(HANDOFF_TOPS),$(eval $(call handoff_top,$(top),$(call handoff_build,$(top)))))

HANDOFF_COPIES := $(filter-out %.sdc %.csv,$(HANDOFF_FILES))
$(HANDOFF_COPIES): FORCE
	@[ -s "$(HANDOFF_SOURCE)" ] || { echo "handoff: $(HANDOFF_SOURCE) is missing or empty, build its level first"; exit 1; }
	@mkdir -p $(@D) && cmp -s $(HANDOFF_SOURCE) $@ || { cp $(HANDOFF_SOURCE) $@ && echo "handoff: $@ from $(HANDOFF_SOURCE)"; }

# the tile's constraints of each mode, written from its final layout with its parasitics
.PRECIOUS: $(TILE_STAMPS)/handoff-sdc-%
$(TILE_STAMPS)/handoff-sdc-%: FORCE
	$(call content_stamp,$(TILE_FINAL)/$(TILE).odb $(TILE_VIEWS)/$(TILE)_SS.spef constraints/$(TILE)_$*.sdc \
		$(TILE_SETTINGS) flow/handoff_sdc.tcl,$(PNR_CMD))

$(call handoff_sdcs,$(TILE)): $(HANDOFF_DIR)/$(TILE)/$(TILE)_%.sdc: $(TILE_STAMPS)/handoff-sdc-%
	mkdir -p $(@D) $(TILE_LOGS) && TILE_BUILD=$(TILE_BUILD) HANDOFF_LEVEL=tile HANDOFF_MODE=$* \
		HANDOFF_CONSTRAINTS=constraints/$(TILE)_$*.sdc HANDOFF_SDC=$@ \
		$(PNR_CMD) flow/handoff_sdc.tcl > $(TILE_LOGS)/handoff_sdc_$*.log 2>&1 \
		|| (tail -20 $(TILE_LOGS)/handoff_sdc_$*.log; rm -f $@; exit 1)

# Every file with its checksum, and the commit it was built at. The manifest
# is written afresh on every run, since the commit and the tree can change
# while the files stay as they are.
$(HANDOFF_MANIFEST): $(HANDOFF_FILES) FORCE
	@$(foreach top,$(HANDOFF_TOPS),cmp -s $(call handoff_tile_abstract,$(top)) $(HANDOFF_DIR)/$(TILE)/$(TILE).lef \
		|| { echo "handoff: $(top) was built on another $(TILE).lef than the one handed off"; exit 1; };)
	@commit=$$(git rev-parse HEAD) && changes=$$(git status --porcelain) || exit 1; \
	{ echo "# Ibarra-DPD $(HANDOFF_VERSION) hand-off views, written by make handoff"; \
	  echo "# commit $$commit"; \
	  if [ -z "$$changes" ]; then echo "# tree clean"; \
	  else echo "# tree dirty: these paths differ from the commit"; echo "$$changes" | sed 's/^/#   /'; fi; \
	  $(foreach top,$(HANDOFF_TOPS),echo "# $(top) from $(call handoff_build,$(top))";) \
	  echo "# check with: cd $(HANDOFF_DIR) && sha256sum -c $(notdir $@)"; \
	  (cd $(HANDOFF_DIR) && sha256sum $(patsubst $(HANDOFF_DIR)/%,%,$(HANDOFF_FILES))); \
	} > $@.tmp && mv $@.tmp $@ || { rm -f $@.tmp; exit 1; }
	@echo "handoff: $(words $(HANDOFF_FILES)) files in $(HANDOFF_DIR), listed in $@"

# hand-off views of the tile and both tops: GDS, LEF, Liberty, netlist, SPEF
# and SDC, and the tops' pin order and tile origins
.PHONY: handoff
handoff: $(HANDOFF_MANIFEST)
