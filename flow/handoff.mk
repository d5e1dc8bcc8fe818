HANDOFF_VERSION := 3.1
HANDOFF_DIR := $(BUILD_DIR)/handoff
HANDOFF_MODES := func shift
HANDOFF_CORNERS := SS TT FF
HANDOFF_MANIFEST := $(HANDOFF_DIR)/manifest.txt

# Every product's top and tile level, each from its own build folder, whatever
# TOP is. The hand-off files take the level's name, while the cell inside
# stays dpd_tile in both tile levels and dpd_top in dpd_top_s7. A metal-only
# change sets HANDOFF_BUILD_<top> to its build folder, and keeps the tile
# abstract of the top's own build.
HANDOFF_BASE := dpd_top
HANDOFF_DERIVATIVE := dpd_top_c512
HANDOFF_STRIP := dpd_top_s7
HANDOFF_TOPS := $(HANDOFF_BASE) $(HANDOFF_DERIVATIVE) $(HANDOFF_STRIP)
HANDOFF_TILES := $(TILE) $(TILE)_s7
handoff_build = $(or $(HANDOFF_BUILD_$(1)),$(BUILD_DIR)/$(1))
handoff_tile_abstract = $(BUILD_DIR)/$(1)/tile/$(TILE).lef

# tile level, module and strip ratio of each top
handoff_tile_level = $(if $(filter $(HANDOFF_STRIP),$(1)),$(TILE)_s7,$(TILE))
handoff_module = $(if $(filter $(HANDOFF_STRIP),$(1)),$(HANDOFF_BASE),$(1))
handoff_ratio = $(if $(filter $(HANDOFF_STRIP),$(1)),7,5)

# The tile's abstract handed off is the one its first top was built on, and
# every top on that tile level must have been built on the same one.
HANDOFF_ABSTRACT_FROM_$(TILE) := $(HANDOFF_BASE)
HANDOFF_ABSTRACT_FROM_$(TILE)_s7 := $(HANDOFF_STRIP)

# The 7:1 tile's feedthrough is longer, so its wrap_out budget is 444.0 ps
# instead of the constraints' own 446.0 (flow/tile/outline_s7.tcl).
HANDOFF_WRAP_OUT_MAX_$(TILE) := 446.0
HANDOFF_WRAP_OUT_MAX_$(TILE)_s7 := 444.0

# the set of each level, under one name scheme
handoff_views = $(addprefix $(HANDOFF_DIR)/$(1)/$(1),.gds .lef .v \
	$(foreach corner,$(HANDOFF_CORNERS),_$(corner).lib _$(corner).spef))
handoff_sdcs = $(foreach mode,$(HANDOFF_MODES),$(HANDOFF_DIR)/$(1)/$(1)_$(mode).sdc)
handoff_places = $(HANDOFF_DIR)/$(1)/$(1)_pin_order.csv $(HANDOFF_DIR)/$(1)/$(1)_tiles.csv
HANDOFF_FILES := $(foreach level,$(HANDOFF_TILES),$(call handoff_views,$(level)) $(call handoff_sdcs,$(level))) \
	$(foreach top,$(HANDOFF_TOPS),$(call handoff_views,$(top)) $(call handoff_sdcs,$(top)) $(call handoff_places,$(top)))

# $(call handoff_wrap_out,SDC,VALUE,NAME): a PASS line when every wrap_out
# port of SDC has a -max output delay of VALUE, else a FAIL line for each
# port that has another or none
handoff_wrap_out = awk -v value=$(2) -v name='$(3)' \
	'match($$0, /wrap_out\[[0-9]+\]/) { port = substr($$0, RSTART, RLENGTH); if (!(port in seen)) { seen[port] = 1; ports++ } \
		if ($$1 == "set_output_delay" && / -max /) { timed[port] = 1; \
			if ($$2 != value + 0) { print "FAIL " name ": " port " has a -max output delay of " $$2 ", not " value; wrong++ } } } \
	END { for (port in seen) if (!(port in timed)) { print "FAIL " name ": " port " has no -max output delay"; wrong++ } \
		if (ports == 0) { print "FAIL " name ": no wrap_out port in " FILENAME; wrong++ } \
		if (!wrong) print "PASS " name ": " ports " wrap_out ports with a -max output delay of " value; exit (wrong > 0) }' $(1)

# The hand-off reads what the level flows wrote and runs none of their
# stages, so each level is built first (make tile-all, make top-all and the
# same with TOP=dpd_top_c512 and TOP=dpd_top_s7). A file is copied only when
# it differs.

# $(call handoff_tile,LEVEL): sources and constraints of a tile level
define handoff_tile
$(HANDOFF_DIR)/$(1)/$(1).gds $(HANDOFF_DIR)/$(1)/$(1).v: HANDOFF_SOURCE = $(BUILD_DIR)/$(1)/final/$$(patsubst $(1).%,$(TILE).%,$$(@F))
$(HANDOFF_DIR)/$(1)/$(1)_%: HANDOFF_SOURCE = $(BUILD_DIR)/$(1)/views/$$(patsubst $(1)_%,$(TILE)_%,$$(@F))
$(HANDOFF_DIR)/$(1)/$(1).lef: HANDOFF_SOURCE = $(call handoff_tile_abstract,$(HANDOFF_ABSTRACT_FROM_$(1)))

# each mode's constraints, written from the final layout with its parasitics
.PRECIOUS: $(BUILD_DIR)/$(1)/stamps/handoff-sdc-%
$(BUILD_DIR)/$(1)/stamps/handoff-sdc-%: FORCE
	$$(call content_stamp,$(BUILD_DIR)/$(1)/final/$(TILE).odb $(BUILD_DIR)/$(1)/views/$(TILE)_SS.spef constraints/$(TILE)_$$*.sdc \
		$(TILE_FLOW)/settings.tcl $(if $(filter $(TILE)_s7,$(1)),$(TILE_FLOW)/outline_s7.tcl) flow/handoff_sdc.tcl,$$(PNR_CMD) $(1) $(HANDOFF_WRAP_OUT_MAX_$(1)))

$(call handoff_sdcs,$(1)): $(HANDOFF_DIR)/$(1)/$(1)_%.sdc: $(BUILD_DIR)/$(1)/stamps/handoff-sdc-%
	mkdir -p $$(@D) $(BUILD_DIR)/$(1)/logs && TILE_BUILD=$(BUILD_DIR)/$(1) TILE_LEVEL=$(1) WRAP_OUT_MAX=$(HANDOFF_WRAP_OUT_MAX_$(1)) \
		HANDOFF_LEVEL=tile HANDOFF_MODE=$$* HANDOFF_CONSTRAINTS=constraints/$(TILE)_$$*.sdc HANDOFF_SDC=$$@ \
		$$(PNR_CMD) flow/handoff_sdc.tcl > $(BUILD_DIR)/$(1)/logs/handoff_sdc_$$*.log 2>&1 \
		|| (tail -20 $(BUILD_DIR)/$(1)/logs/handoff_sdc_$$*.log; rm -f $$@; exit 1)
	@$$(call handoff_wrap_out,$$@,$(HANDOFF_WRAP_OUT_MAX_$(1)),handoff wrap_out $$(@F)) || { rm -f $$@; exit 1; }
endef
$(foreach level,$(HANDOFF_TILES),$(eval $(call handoff_tile,$(level))))

# $(call handoff_top,TOP,BUILD): sources, constraints and pin places of a top
define handoff_top
$(HANDOFF_DIR)/$(1)/%: HANDOFF_SOURCE = $(2)/views/$$(@F)
$(HANDOFF_DIR)/$(1)/$(1).gds: HANDOFF_SOURCE = $(2)/final/$(1).gds

# The products share the base's constraints. Each top is timed with the slow
# view of its own tile level.
.PRECIOUS: $(2)/stamps/handoff-sdc-%
$(2)/stamps/handoff-sdc-%: FORCE
	$$(call content_stamp,$(2)/final/$(1).odb $(2)/views/$(1)_SS.spef $(call handoff_tile_abstract,$(1)) \
		$(BUILD_DIR)/$(call handoff_tile_level,$(1))/views/$(TILE)_SS.lib \
		constraints/$(HANDOFF_BASE)_$$*.sdc $(TOP_SETTINGS) flow/handoff_sdc.tcl,$$(PNR_CMD) $(call handoff_module,$(1)) $(call handoff_ratio,$(1)))

$(call handoff_sdcs,$(1)): $(HANDOFF_DIR)/$(1)/$(1)_%.sdc: $(2)/stamps/handoff-sdc-%
	mkdir -p $$(@D) $(2)/logs && TOP_BUILD=$(2) TOP_DESIGN=$(1) TOP_MODULE=$(call handoff_module,$(1)) \
		TOP_LIBS="$$(TOP_KIT_LIBS) $(BUILD_DIR)/$(call handoff_tile_level,$(1))/views/$(TILE)_SS.lib" \
		STRIP_RATIO=$(call handoff_ratio,$(1)) TILE_ABSTRACT=$(call handoff_tile_abstract,$(1)) \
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

# Every file with its checksum, and the commit it was built at. The manifest
# is written afresh on every run, since the commit and the tree can change
# while the files stay as they are.
$(HANDOFF_MANIFEST): $(HANDOFF_FILES) FORCE
	@$(foreach top,$(HANDOFF_TOPS),cmp -s $(call handoff_tile_abstract,$(top)) \
		$(HANDOFF_DIR)/$(call handoff_tile_level,$(top))/$(call handoff_tile_level,$(top)).lef \
		|| { echo "handoff: $(top) was built on another $(TILE).lef than the one handed off as $(call handoff_tile_level,$(top)).lef"; exit 1; };)
	@commit=$$(git rev-parse HEAD) && changes=$$(git status --porcelain) || exit 1; \
	{ echo "# Ibarra-DPD $(HANDOFF_VERSION) hand-off views, written by make handoff"; \
	  echo "# files take the level's name, and the cells in $(TILE)_s7/ and $(HANDOFF_STRIP)/ are $(TILE) and $(HANDOFF_BASE)"; \
	  echo "# commit $$commit"; \
	  if [ -z "$$changes" ]; then echo "# tree clean"; \
	  else echo "# tree dirty: these paths differ from the commit"; echo "$$changes" | sed 's/^/#   /'; fi; \
	  $(foreach level,$(HANDOFF_TILES),echo "# $(level) from $(BUILD_DIR)/$(level)";) \
	  $(foreach top,$(HANDOFF_TOPS),echo "# $(top) from $(call handoff_build,$(top))";) \
	  echo "# check with: cd $(HANDOFF_DIR) && sha256sum -c $(notdir $@)"; \
	  (cd $(HANDOFF_DIR) && sha256sum $(patsubst $(HANDOFF_DIR)/%,%,$(HANDOFF_FILES))); \
	} > $@.tmp && mv $@.tmp $@ || { rm -f $@.tmp; exit 1; }
	@echo "handoff: $(words $(HANDOFF_FILES)) files in $(HANDOFF_DIR), listed in $@"

# hand-off views of both tile levels and the three tops: GDS, LEF, Liberty,
# netlist, SPEF and SDC, and the tops' pin order and tile origins
.PHONY: handoff
handoff: $(HANDOFF_MANIFEST)
