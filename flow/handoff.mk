HANDOFF_VERSION := 2.3
HANDOFF_DIR := $(BUILD_DIR)/handoff
HANDOFF_MODES := func shift
HANDOFF_MANIFEST := $(HANDOFF_DIR)/manifest.txt

# the set of each level, under one name scheme
handoff_set = $(addprefix $(HANDOFF_DIR)/$(1)/$(1),.gds .lef .v \
	$(foreach corner,SS TT FF,_$(corner).lib _$(corner).spef) \
	$(foreach mode,$(HANDOFF_MODES),_$(mode).sdc))
HANDOFF_TILE := $(call handoff_set,$(TILE))
HANDOFF_TOP := $(call handoff_set,$(TOP))
HANDOFF_FILES := $(HANDOFF_TILE) $(HANDOFF_TOP)

# the top's own build; a metal-only change points these at its build folder
HANDOFF_TOP_BUILD := $(TOP_BUILD)
HANDOFF_TOP_FINAL := $(TOP_FINAL)
HANDOFF_TOP_VIEWS := $(TOP_VIEWS)
HANDOFF_TOP_STAMPS := $(TOP_STAMPS)
HANDOFF_TOP_LOGS := $(TOP_LOGS)

# layouts, netlists and views as the level flows wrote them
$(HANDOFF_DIR)/$(TILE)/$(TILE).gds: $(TILE_FINAL)/$(TILE).gds
$(HANDOFF_DIR)/$(TILE)/$(TILE).v: $(TILE_FINAL)/$(TILE).v
$(HANDOFF_DIR)/$(TOP)/$(TOP).gds: $(HANDOFF_TOP_FINAL)/$(TOP).gds
$(HANDOFF_DIR)/$(TOP)/$(TOP).lef: $(HANDOFF_TOP_VIEWS)/$(TOP).lef
$(HANDOFF_DIR)/$(TOP)/$(TOP).v: $(HANDOFF_TOP_VIEWS)/$(TOP).v

# The tile's abstract is the copy with its obstructions cut back to the
# outline, which the top's layout and sign-off read.
$(HANDOFF_DIR)/$(TILE)/$(TILE).lef: $(TOP_TILE_ABSTRACT)

$(filter-out %.sdc %.spef,$(HANDOFF_FILES)):
	mkdir -p $(@D) && cp $< $@

$(filter %.lib,$(HANDOFF_TILE)): $(HANDOFF_DIR)/$(TILE)/%: $(TILE_VIEWS)/%
$(filter %.lib,$(HANDOFF_TOP)): $(HANDOFF_DIR)/$(TOP)/%: $(HANDOFF_TOP_VIEWS)/%

# A corner's Liberty and SPEF come from one session. Make reruns the session
# when one run asks for both files, since their stamp has already been checked
# for the first, so the SPEF copy and the constraints wait on the Liberty alone.
$(filter %.spef,$(HANDOFF_TILE)): $(HANDOFF_DIR)/$(TILE)/%.spef: $(TILE_VIEWS)/%.lib
	mkdir -p $(@D) && cp $(TILE_VIEWS)/$*.spef $@

$(filter %.spef,$(HANDOFF_TOP)): $(HANDOFF_DIR)/$(TOP)/%.spef: $(HANDOFF_TOP_VIEWS)/%.lib
	mkdir -p $(@D) && cp $(HANDOFF_TOP_VIEWS)/$*.spef $@

# constraints of each mode, written from the final layout with its parasitics
.PRECIOUS: $(TILE_STAMPS)/handoff-sdc-% $(HANDOFF_TOP_STAMPS)/handoff-sdc-%
$(TILE_STAMPS)/handoff-sdc-%: $(TILE_FINAL)/$(TILE).odb $(TILE_VIEWS)/$(TILE)_SS.lib FORCE
	$(call content_stamp,$(TILE_FINAL)/$(TILE).odb $(TILE_VIEWS)/$(TILE)_SS.spef constraints/$(TILE)_$*.sdc \
		$(TILE_SETTINGS) flow/handoff_sdc.tcl,$(PNR_CMD))

$(HANDOFF_TOP_STAMPS)/handoff-sdc-%: $(HANDOFF_TOP_FINAL)/$(TOP).odb $(HANDOFF_TOP_VIEWS)/$(TOP)_SS.lib $(TOP_TILE_ABSTRACT) FORCE
	$(call content_stamp,$(HANDOFF_TOP_FINAL)/$(TOP).odb $(HANDOFF_TOP_VIEWS)/$(TOP)_SS.spef $(TOP_TILE_ABSTRACT) \
		constraints/$(TOP)_$*.sdc $(TOP_SETTINGS) flow/handoff_sdc.tcl,$(PNR_CMD))

$(filter %.sdc,$(HANDOFF_TILE)): $(HANDOFF_DIR)/$(TILE)/$(TILE)_%.sdc: $(TILE_STAMPS)/handoff-sdc-%
	mkdir -p $(@D) $(TILE_LOGS) && TILE_BUILD=$(TILE_BUILD) HANDOFF_LEVEL=tile HANDOFF_MODE=$* HANDOFF_SDC=$@ \
		$(PNR_CMD) flow/handoff_sdc.tcl > $(TILE_LOGS)/handoff_sdc_$*.log 2>&1 \
		|| (tail -20 $(TILE_LOGS)/handoff_sdc_$*.log; rm -f $@; exit 1)

$(filter %.sdc,$(HANDOFF_TOP)): $(HANDOFF_DIR)/$(TOP)/$(TOP)_%.sdc: $(HANDOFF_TOP_STAMPS)/handoff-sdc-%
	mkdir -p $(@D) $(HANDOFF_TOP_LOGS) && TOP_BUILD=$(HANDOFF_TOP_BUILD) TILE_ABSTRACT=$(TOP_TILE_ABSTRACT) PNR_THREADS=$(PNR_THREADS) \
		HANDOFF_LEVEL=top HANDOFF_MODE=$* HANDOFF_SDC=$@ $(PNR_CMD) flow/handoff_sdc.tcl \
		> $(HANDOFF_TOP_LOGS)/handoff_sdc_$*.log 2>&1 || (tail -20 $(HANDOFF_TOP_LOGS)/handoff_sdc_$*.log; rm -f $@; exit 1)

# Every file with its checksum, and the commit it was built at. The manifest
# is written afresh on every run, since the commit and the tree can change
# while the files stay as they are.
$(HANDOFF_MANIFEST): $(HANDOFF_FILES) FORCE
	@commit=$$(git rev-parse HEAD) && changes=$$(git status --porcelain) || exit 1; \
	{ echo "# Ibarra-DPD $(HANDOFF_VERSION) hand-off views, written by make handoff"; \
	  echo "# commit $$commit"; \
	  if [ -z "$$changes" ]; then echo "# tree clean"; \
	  else echo "# tree dirty: these paths differ from the commit"; echo "$$changes" | sed 's/^/#   /'; fi; \
	  echo "# check with: cd $(HANDOFF_DIR) && sha256sum -c $(notdir $@)"; \
	  (cd $(HANDOFF_DIR) && sha256sum $(patsubst $(HANDOFF_DIR)/%,%,$(HANDOFF_FILES))); \
	} > $@.tmp && mv $@.tmp $@ || { rm -f $@.tmp; exit 1; }
	@echo "handoff: $(words $(HANDOFF_FILES)) files in $(HANDOFF_DIR), listed in $@"

# hand-off views of both levels: GDS, LEF, Liberty, netlist, SPEF and SDC.
# The target names the files rather than tile-all and top-all, since top-views
# asks for both files of each corner and so reruns the top's view sessions.
.PHONY: handoff
handoff: $(HANDOFF_MANIFEST)
