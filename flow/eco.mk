# A metal-only change on the top's routed layout (Ibarra-DPD specification,
# Metal-only changes). ECO_EDITS names the change's edit list; every cell,
# fill and tap stays where it is, and the changed nets are routed again.
ECO := dpd_top_eco
ECO_BUILD := $(BUILD_DIR)/$(ECO)
ECO_STAMPS := $(ECO_BUILD)/stamps
ECO_LOGS := $(ECO_BUILD)/logs
ECO_START := $(TOP_BUILD)/final/$(TOP)
ECO_EDITS ?=
ECO_USED := $(ECO_BUILD)/plan/used.txt

# The change's RTL: ECO_PATCHES applied to a copy of rtl/ and tb/, since a
# change in place would rebuild the top from synthesis. The next base-layer
# revision takes the patches into rtl/ and tb/.
ECO_SRC := $(ECO_BUILD)/src
ECO_PATCHES ?= $(sort $(wildcard eco/*.patch))

$(ECO_STAMPS)/sources: FORCE
	$(call content_stamp,$(sort $(wildcard rtl/*/*.sv tb/*.sv)) $(ECO_PATCHES))

$(ECO_SRC)/patched: $(ECO_STAMPS)/sources
	rm -rf $(ECO_SRC) && mkdir -p $(ECO_SRC) && cp -r rtl tb $(ECO_SRC)/
	for patch in $(ECO_PATCHES); do \
		[ ! -s $$patch ] || patch -d $(ECO_SRC) -p1 -s --no-backup-if-mismatch < $$patch || exit 1; \
	done
	touch $@

.PHONY: eco-sources
eco-sources: $(ECO_SRC)/patched

# synthesis of the patched top, as the top is synthesized, for the
# equivalence check of the change's netlist
ECO_RTL = $(sort $(wildcard $(ECO_SRC)/rtl/common/*.sv)) $(sort $(wildcard $(ECO_SRC)/rtl/top/*.sv))
ECO_NETLIST := $(ECO_BUILD)/synth/$(TOP).v

$(ECO_STAMPS)/synth: $(ECO_SRC)/patched FORCE
	$(call content_stamp,$(ECO_RTL) constraints/dpd_top_func.sdc $(SYNTH_SCRIPT) tools/tools.mk $(TOP_TILE_VIEW),\
		$(TOP_LIBS) $(TOP_DONT_USE) $(SYNTH_THREADS))

$(ECO_NETLIST): $(ECO_STAMPS)/synth
	mkdir -p $(@D) $(ECO_LOGS)
	SYNTH_TOP=$(TOP) SYNTH_FILES="$(ECO_RTL)" SYNTH_SDC=constraints/dpd_top_func.sdc SYNTH_SDC_DIR=/opt/signoff \
	SYNTH_LIBS="$$TOP_LIBS" SYNTH_DONT_USE="$(TOP_DONT_USE)" SYNTH_THREADS=$(SYNTH_THREADS) \
	SYNTH_OUT=$@ $(SYNTH_CMD) > $(ECO_LOGS)/synth.log 2>&1 || (tail -20 $(ECO_LOGS)/synth.log; exit 1)

.PHONY: eco-synth
eco-synth: $(ECO_NETLIST)

eco_edits_given = @[ -n "$(ECO_EDITS)" ] && [ -s "$(ECO_EDITS)" ] || { echo "eco: set ECO_EDITS to the change's edit list"; exit 1; }

# the spares that the change takes: every spare cell that a connect line names
$(ECO_USED): $(ECO_EDITS) FORCE
	$(eco_edits_given)
	@mkdir -p $(@D); awk '{ gsub(/[{}]/, "") } $$1 == "connect" && $$2 ~ /^spare_/ { print $$2 }' $(ECO_EDITS) \
		| sort -u > $@.tmp; cmp -s $@.tmp $@ && rm $@.tmp || mv $@.tmp $@

# $(call eco_pnr,SCRIPT,VARIABLES,LOG): a stage on the change's build folder
eco_pnr = mkdir -p $(ECO_LOGS) && \
	TOP_BUILD=$(ECO_BUILD) TILE_ABSTRACT=$(TOP_TILE_ABSTRACT) PNR_THREADS=$(PNR_THREADS) $(2) \
	$(PNR_CMD) $(1) > $(ECO_LOGS)/$(3).log 2>&1 || (tail -20 $(ECO_LOGS)/$(3).log; exit 1)

# connections moved onto the spares, the changed nets routed again
$(ECO_STAMPS)/edit: FORCE
	$(eco_edits_given)
	$(call content_stamp,$(ECO_EDITS) $(ECO_START).odb $(ECO_START).spef $(TOP_SETTINGS) flow/eco/edit.tcl \
		flow/eco_nets.tcl constraints/dpd_top_func.sdc,$(PNR_THREADS) $(ECO_LAYERS))

$(ECO_BUILD)/eco/$(TOP).odb $(ECO_BUILD)/eco/$(TOP).spef &: $(ECO_STAMPS)/edit
	$(call eco_pnr,flow/eco/edit.tcl,ECO_START=$(ECO_START) ECO_EDITS=$(ECO_EDITS) $(if $(ECO_LAYERS),ECO_LAYERS=$(ECO_LAYERS)),edit)

.PHONY: eco-edit
eco-edit: $(ECO_BUILD)/eco/$(TOP).odb

# the top's final stage and views, as the top's flow makes them, on the change's build folder
ECO_FINAL := $(ECO_BUILD)/final
ECO_VIEWS := $(ECO_BUILD)/views

$(ECO_STAMPS)/final: $(ECO_BUILD)/eco/$(TOP).odb FORCE
	$(call content_stamp,$< $(TOP_SETTINGS) $(TOP_FLOW)/final.tcl $(TOP_FLOW)/clip_abstract.py constraints/dpd_top_func.sdc,$(PNR_THREADS))

$(ECO_FINAL)/$(TOP).odb $(ECO_FINAL)/$(TOP).def $(ECO_VIEWS)/$(TOP).v $(ECO_VIEWS)/$(TOP).sdc \
$(ECO_VIEWS)/$(TOP).lef &: $(ECO_STAMPS)/final
	$(call eco_pnr,$(TOP_FLOW)/final.tcl,,final)
	python3 $(TOP_FLOW)/clip_abstract.py $(ECO_FINAL)/$(TOP)_abstract.lef $(ECO_VIEWS)/$(TOP).lef

.PRECIOUS: $(ECO_STAMPS)/views-%
$(ECO_STAMPS)/views-%: $(ECO_FINAL)/$(TOP).odb FORCE
	$(call content_stamp,$< $(TOP_SETTINGS) $(TOP_FLOW)/views.tcl constraints/dpd_top_func.sdc,$* $(PNR_THREADS))

$(ECO_VIEWS)/$(TOP)_%.spef $(ECO_VIEWS)/$(TOP)_%.lib: $(ECO_STAMPS)/views-%
	$(call eco_pnr,$(TOP_FLOW)/views.tcl,TOP_CORNER=$*,views_$*)

$(ECO_STAMPS)/gds: $(ECO_FINAL)/$(TOP).def FORCE
	$(call content_stamp,$< flow/gds.py $(TOP_LAYER_MAP) $(TOP_LEFS) $(TOP_TILE_ABSTRACT) $(TOP_CELL_GDS),$(KLAYOUT) $(TOP_EMPTY_CELLS))

$(ECO_FINAL)/$(TOP).gds: $(ECO_STAMPS)/gds
	$(KLAYOUT) -zz -r flow/gds.py -rd design_def=$(ECO_FINAL)/$(TOP).def -rd out=$@ \
		-rd tech=$(TOP_LAYER_MAP) -rd lefs="$(TOP_LEFS) $(TOP_TILE_ABSTRACT)" -rd cells="$(TOP_CELL_GDS)" \
		-rd allow_empty='$(TOP_EMPTY_CELLS)' > $(ECO_LOGS)/gds.log 2>&1 || (tail -20 $(ECO_LOGS)/gds.log; exit 1)

.PHONY: eco-final eco-views eco-gds eco-all
eco-final: $(ECO_FINAL)/$(TOP).def
eco-views: $(ECO_VIEWS)/$(TOP).lef $(foreach corner,$(TOP_CORNERS),$(ECO_VIEWS)/$(TOP)_$(corner).spef $(ECO_VIEWS)/$(TOP)_$(corner).lib)
eco-gds: $(ECO_FINAL)/$(TOP).gds
eco-all: eco-sources eco-synth eco-final eco-views eco-gds

# the own checks on the changed layout and final netlist, with the spares
# that the change took listed as used
ECO_CHECK_VARS = CHECK_DIR=$(ECO_BUILD)/checks CHECK_TOP_NETLIST=$(ECO_VIEWS)/$(TOP).v \
	CHECK_TOP_DEF=$(ECO_FINAL)/$(TOP).def CHECK_TOP_SPEF=$(ECO_VIEWS)/$(TOP)_CORNER.spef \
	CHECK_TOP_SYNTH=$(ECO_VIEWS)/$(TOP).v CHECK_SPARE_USED_top=$(ECO_USED)

.PHONY: eco-checks eco-checks-bad
eco-checks: $(ECO_USED)
	$(MAKE) -k checks $(ECO_CHECK_VARS)

eco-checks-bad: $(ECO_USED)
	$(MAKE) -k checks-bad $(ECO_CHECK_VARS)

# the whole top, and its logic area with the used spares and the routed nets
# marked; the router's GUI mode, without a display
runs/$(ECO).png: $(ECO_FINAL)/$(TOP).def $(TOP_FLOW)/picture.tcl
	mkdir -p $(ECO_LOGS) && TOP_BUILD=$(ECO_BUILD) TILE_ABSTRACT=$(TOP_TILE_ABSTRACT) TOP_PICTURE_DEF=$< \
	TOP_PICTURE=$@ QT_QPA_PLATFORM=offscreen $(OPENROAD) -exit -no_splash $(TOP_FLOW)/picture.tcl \
		> $(ECO_LOGS)/picture.log 2>&1 || (tail -20 $(ECO_LOGS)/picture.log; exit 1)

runs/$(ECO)_change.png: $(ECO_FINAL)/$(TOP).def $(ECO_USED) flow/eco/picture.tcl
	mkdir -p $(ECO_LOGS) && TOP_BUILD=$(ECO_BUILD) TILE_ABSTRACT=$(TOP_TILE_ABSTRACT) ECO_PICTURE_DEF=$< \
	ECO_EDITS=$(ECO_EDITS) ECO_USED=$(ECO_USED) ECO_PICTURE=$@ QT_QPA_PLATFORM=offscreen $(OPENROAD) -gui -exit -no_splash \
		flow/eco/picture.tcl > $(ECO_LOGS)/picture_change.log 2>&1 || (tail -20 $(ECO_LOGS)/picture_change.log; exit 1)

.PHONY: eco-picture
eco-picture: runs/$(ECO).png runs/$(ECO)_change.png
