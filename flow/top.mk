# TOP=dpd_top_c512 builds the long-capture product from the same RTL, and
# TOP=dpd_top_s7 the base's RTL on the 7:1 strip with that strip's tile. Files
# take the product's name, the design inside them its module's.
TOP ?= dpd_top
TOP_DEFINES := $(if $(filter dpd_top_c512,$(TOP)),DPD_TOP_C512)
TOP_MODULE := $(if $(filter dpd_top_s7,$(TOP)),dpd_top,$(TOP))
TOP_BUILD := $(BUILD_DIR)/$(TOP)
TOP_STAMPS := $(TOP_BUILD)/stamps
TOP_LOGS := $(TOP_BUILD)/logs
TOP_FLOW := flow/top
TOP_TILE_BUILD := $(BUILD_DIR)/$(TILE_LEVEL)

# kit views at the slow corner; the first threshold gives the flops
TOP_KIT := $(FLOW_HOME)/platforms/asap7
TOP_VTS := L R SL
top_vt_libs = $(TOP_KIT)/lib/NLDM/asap7sc7p5t_AO_$(1)VT_SS_nldm_211120.lib.gz \
              $(TOP_KIT)/lib/NLDM/asap7sc7p5t_INVBUF_$(1)VT_SS_nldm_220122.lib.gz \
              $(TOP_KIT)/lib/NLDM/asap7sc7p5t_OA_$(1)VT_SS_nldm_211120.lib.gz \
              $(TOP_KIT)/lib/NLDM/asap7sc7p5t_SEQ_$(1)VT_SS_nldm_220123.lib \
              $(TOP_KIT)/lib/NLDM/asap7sc7p5t_SIMPLE_$(1)VT_SS_nldm_211120.lib.gz
TOP_MEMORIES := fakeregfile_128x64 fakeram7_256x256 fakeram_256x64

# the tile is timed by its slow view once the tile flow has written one, and
# is a black box of its RTL's ports until then
TOP_TILE_VIEW := $(wildcard $(TOP_TILE_BUILD)/views/dpd_tile_SS.lib)
TOP_KIT_LIBS := $(foreach vt,$(TOP_VTS),$(call top_vt_libs,$(vt))) \
                $(foreach memory,$(TOP_MEMORIES),$(TOP_KIT)/lib/NLDM/$(memory).lib)
TOP_LIBS := $(TOP_KIT_LIBS) $(TOP_TILE_VIEW)
# Synthesis reads the base tile's slow view in every product, so that the 7:1
# strip's top synthesizes to the base's netlist; its layout is timed by its
# own tile's views.
TOP_SYNTH_TILE_VIEW := $(wildcard $(BUILD_DIR)/dpd_tile/views/dpd_tile_SS.lib)
TOP_SYNTH_LIBS := $(TOP_KIT_LIBS) $(TOP_SYNTH_TILE_VIEW)
TOP_LEFS := $(TOP_KIT)/lef/asap7_tech_1x_201209.lef \
            $(foreach vt,$(TOP_VTS),$(TOP_KIT)/lef/asap7sc7p5t_28_$(vt)_1x_220121a.lef) \
            $(foreach memory,$(TOP_MEMORIES),$(TOP_KIT)/lef/$(memory).lef)
export TOP_LIBS TOP_LEFS
TOP_DONT_USE := *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* \
                DFFHQx4* DFFLQx4* DFFASRHQN* DFFLQN* DHL* DLL* \
                DFFHQN*_ASAP7_75t_R DFFHQN*_ASAP7_75t_SL

TOP_RTL := $(sort $(wildcard rtl/common/*.sv)) $(sort $(wildcard rtl/top/*.sv))
ifeq ($(TOP_SYNTH_TILE_VIEW),)
TOP_SYNTH_FILES := $(TOP_RTL) $(sort $(wildcard rtl/tile/*.sv))
TOP_BLACKBOXES := dpd_tile
else
TOP_SYNTH_FILES := $(TOP_RTL)
TOP_BLACKBOXES :=
endif
TOP_NETLIST := $(TOP_BUILD)/synth/$(TOP).v
TOP_SETTINGS := $(TOP_FLOW)/settings.tcl flow/strip.tcl

# the tile's hand-off views (make tile-views). The top takes them as they
# stand, by content, and never rebuilds the tile itself.
TOP_TILE_VIEWS := $(TOP_TILE_BUILD)/views
TOP_TILE_LEF := $(TOP_TILE_VIEWS)/dpd_tile.lef
TOP_TILE_ABSTRACT ?= $(TOP_BUILD)/tile/dpd_tile.lef
TOP_TILE_GDS := $(TOP_TILE_BUILD)/final/dpd_tile.gds

# $(call top_pnr,STAGE[,VARIABLES[,LOG]])
top_pnr = mkdir -p $(TOP_LOGS) $(TOP_BUILD)/$(1) && \
	TOP_BUILD=$(TOP_BUILD) TOP_DESIGN=$(TOP) TOP_MODULE=$(TOP_MODULE) TILE_ABSTRACT=$(TOP_TILE_ABSTRACT) PNR_THREADS=$(PNR_THREADS) $(2) \
	$(PNR_CMD) $(TOP_FLOW)/$(1).tcl \
	> $(TOP_LOGS)/$(or $(3),$(1)).log 2>&1 || (tail -20 $(TOP_LOGS)/$(or $(3),$(1)).log; exit 1)

# synthesis of the top's own logic
$(TOP_STAMPS)/synth: FORCE
	@[ -n "$(TOP_SYNTH_TILE_VIEW)" ] || [ "$(TOP)" != dpd_top_s7 ] || (echo "no base tile view for $(TOP)'s synthesis: run make TOP=dpd_top tile-views first"; exit 1)
	$(call content_stamp,$(TOP_SYNTH_FILES) constraints/dpd_top_func.sdc $(SYNTH_SCRIPT) tools/tools.mk $(TOP_SYNTH_TILE_VIEW),\
		$(TOP_SYNTH_LIBS) $(TOP_DONT_USE) $(TOP_BLACKBOXES) $(SYNTH_THREADS) $(TOP_DEFINES))

$(TOP_NETLIST): $(TOP_STAMPS)/synth
	mkdir -p $(@D) $(TOP_LOGS)
	SYNTH_TOP=$(TOP_MODULE) SYNTH_FILES="$(TOP_SYNTH_FILES)" SYNTH_BLACKBOXES="$(TOP_BLACKBOXES)" SYNTH_DEFINES="$(TOP_DEFINES)" \
	SYNTH_SDC=constraints/dpd_top_func.sdc SYNTH_SDC_DIR=/opt/signoff \
	SYNTH_LIBS="$(TOP_SYNTH_LIBS)" SYNTH_DONT_USE="$(TOP_DONT_USE)" SYNTH_THREADS=$(SYNTH_THREADS) \
	SYNTH_OUT=$@ $(SYNTH_CMD) > $(TOP_LOGS)/synth.log 2>&1 || (tail -20 $(TOP_LOGS)/synth.log; exit 1)

# the tile's abstract, its obstructions cut back to its outline
$(TOP_STAMPS)/abstract: FORCE
	@[ -f $(TOP_TILE_LEF) ] || (echo "no $(TOP_TILE_LEF): run make tile-views"; exit 1)
	$(call content_stamp,$(TOP_TILE_LEF) $(TOP_FLOW)/clip_abstract.py)

$(TOP_BUILD)/tile/dpd_tile.lef: $(TOP_STAMPS)/abstract
	mkdir -p $(@D) && python3 $(TOP_FLOW)/clip_abstract.py $(TOP_TILE_LEF) $@

# floorplan, pins, grid
$(TOP_STAMPS)/floorplan: $(TOP_NETLIST) $(TOP_TILE_ABSTRACT) FORCE
	$(call content_stamp,$(TOP_NETLIST) $(TOP_TILE_ABSTRACT) $(TOP_SETTINGS) $(TOP_FLOW)/floorplan.tcl \
		constraints/dpd_top_func.sdc tools/tools.mk,$(TOP_LEFS) $(TOP_LIBS))

$(TOP_BUILD)/floorplan/$(TOP).odb: $(TOP_STAMPS)/floorplan
	$(call top_pnr,floorplan)

$(TOP_STAMPS)/pins: $(TOP_BUILD)/floorplan/$(TOP).odb FORCE
	$(call content_stamp,$< $(TOP_SETTINGS) $(TOP_FLOW)/pins.tcl)

$(TOP_BUILD)/pins/$(TOP).odb: $(TOP_STAMPS)/pins
	$(call top_pnr,pins)

$(TOP_STAMPS)/pdn: $(TOP_BUILD)/pins/$(TOP).odb FORCE
	$(call content_stamp,$< $(TOP_SETTINGS) $(TOP_FLOW)/pdn.tcl)

$(TOP_BUILD)/pdn/$(TOP).odb: $(TOP_STAMPS)/pdn
	$(call top_pnr,pdn)

# placement and scan stitch
$(TOP_STAMPS)/place: $(TOP_BUILD)/pdn/$(TOP).odb FORCE
	$(call content_stamp,$< $(TOP_SETTINGS) $(TOP_FLOW)/place.tcl flow/spares.tcl constraints/dpd_top_func.sdc,$(PNR_THREADS))

$(TOP_BUILD)/place/$(TOP).odb $(TOP_BUILD)/place/$(TOP).def &: $(TOP_STAMPS)/place
	$(call top_pnr,place)

# clock trees and timing repair; the fast view of the tile counts from here on
TOP_TILE_CORNER_VIEWS := $(wildcard $(TOP_TILE_VIEWS)/dpd_tile_FF.lib $(TOP_TILE_VIEWS)/dpd_tile_TT.lib)

$(TOP_STAMPS)/cts: $(TOP_BUILD)/place/$(TOP).odb FORCE
	$(call content_stamp,$< $(TOP_SETTINGS) $(TOP_FLOW)/cts.tcl $(TOP_FLOW)/trunk.tcl $(TOP_FLOW)/measure.tcl \
		$(wildcard $(TOOLS_DIR)/hooks/clock_tree.tcl) constraints/dpd_top_func.sdc $(TOP_TILE_CORNER_VIEWS),$(PNR_THREADS))

$(TOP_BUILD)/cts/$(TOP).odb: $(TOP_STAMPS)/cts
	$(call top_pnr,cts)

# global and detailed route, fill
$(TOP_STAMPS)/route: $(TOP_BUILD)/cts/$(TOP).odb FORCE
	$(call content_stamp,$< $(TOP_SETTINGS) $(TOP_FLOW)/route.tcl $(TOP_FLOW)/measure.tcl constraints/dpd_top_func.sdc,$(PNR_THREADS))

$(TOP_BUILD)/route/$(TOP).odb $(TOP_BUILD)/route/$(TOP).spef &: $(TOP_STAMPS)/route
	$(call top_pnr,route)

# last repairs on extracted wires: the functional constraints, then hold in scan shift
$(TOP_STAMPS)/eco-func: $(TOP_BUILD)/route/$(TOP).odb $(TOP_BUILD)/route/$(TOP).spef FORCE
	$(call content_stamp,$(TOP_BUILD)/route/$(TOP).odb $(TOP_BUILD)/route/$(TOP).spef $(TOP_SETTINGS) \
		$(TOP_FLOW)/eco.tcl flow/eco_nets.tcl $(TOP_FLOW)/measure.tcl constraints/dpd_top_func.sdc,$(PNR_THREADS))

$(TOP_BUILD)/eco/func.odb $(TOP_BUILD)/eco/func.spef &: $(TOP_STAMPS)/eco-func
	$(call top_pnr,eco,TOP_ECO_MODE=func,eco_func)

$(TOP_STAMPS)/eco-shift: $(TOP_BUILD)/eco/func.odb $(TOP_BUILD)/eco/func.spef FORCE
	$(call content_stamp,$(TOP_BUILD)/eco/func.odb $(TOP_BUILD)/eco/func.spef $(TOP_SETTINGS) \
		$(TOP_FLOW)/eco.tcl flow/eco_nets.tcl $(TOP_FLOW)/measure.tcl constraints/dpd_top_shift.sdc,$(PNR_THREADS))

$(TOP_BUILD)/eco/$(TOP).odb: $(TOP_STAMPS)/eco-shift
	$(call top_pnr,eco,TOP_ECO_MODE=shift,eco_shift)

# final layout and hand-off views: netlist, abstract, constraints, and the
# parasitics of each corner in a session of its own
TOP_FINAL := $(TOP_BUILD)/final
TOP_VIEWS := $(TOP_BUILD)/views
TOP_CORNERS := SS TT FF

$(TOP_STAMPS)/final: $(TOP_BUILD)/eco/$(TOP).odb FORCE
	$(call content_stamp,$< $(TOP_SETTINGS) $(TOP_FLOW)/final.tcl $(TOP_FLOW)/clip_abstract.py constraints/dpd_top_func.sdc,$(PNR_THREADS))

$(TOP_FINAL)/$(TOP).odb $(TOP_FINAL)/$(TOP).def $(TOP_VIEWS)/$(TOP).v $(TOP_VIEWS)/$(TOP).sdc \
$(TOP_VIEWS)/$(TOP).lef &: $(TOP_STAMPS)/final
	$(call top_pnr,final)
	python3 $(TOP_FLOW)/clip_abstract.py $(TOP_FINAL)/$(TOP)_abstract.lef $(TOP_VIEWS)/$(TOP).lef

.PRECIOUS: $(TOP_STAMPS)/views-%
$(TOP_STAMPS)/views-%: $(TOP_FINAL)/$(TOP).odb FORCE
	$(call content_stamp,$< $(TOP_SETTINGS) $(TOP_FLOW)/views.tcl constraints/dpd_top_func.sdc,$* $(PNR_THREADS))

$(TOP_VIEWS)/$(TOP)_%.spef $(TOP_VIEWS)/$(TOP)_%.lib: $(TOP_STAMPS)/views-%
	$(call top_pnr,views,TOP_CORNER=$*,views_$*)

# GDS: the DEF merged with the layouts of the cells and the tile, which stay
# instances; the kit's memories have none and stay empty
TOP_LAYER_MAP := $(TOP_KIT)/KLayout/asap7.lyt
TOP_CELL_GDS := $(foreach vt,$(TOP_VTS),$(TOP_KIT)/gds/asap7sc7p5t_28_$(vt)_220121a.gds) $(TOP_TILE_GDS)
TOP_EMPTY_CELLS := fake.*

$(TOP_STAMPS)/gds: $(TOP_FINAL)/$(TOP).def FORCE
	$(call content_stamp,$< flow/gds.py $(TOP_LAYER_MAP) $(TOP_LEFS) $(TOP_TILE_ABSTRACT) $(TOP_CELL_GDS),$(KLAYOUT) $(TOP_EMPTY_CELLS))

$(TOP_FINAL)/$(TOP).gds: $(TOP_STAMPS)/gds
	$(KLAYOUT) -zz -r flow/gds.py -rd design_def=$(TOP_FINAL)/$(TOP).def -rd out=$@ \
		-rd tech=$(TOP_LAYER_MAP) -rd lefs="$(TOP_LEFS) $(TOP_TILE_ABSTRACT)" -rd cells="$(TOP_CELL_GDS)" \
		-rd allow_empty='$(TOP_EMPTY_CELLS)' > $(TOP_LOGS)/gds.log 2>&1 || (tail -20 $(TOP_LOGS)/gds.log; exit 1)

# picture of a layout of the top; the final one by default
TOP_PICTURE_DEF ?= $(TOP_BUILD)/final/$(TOP).def
runs/$(TOP).png: $(TOP_PICTURE_DEF) $(TOP_FLOW)/picture.tcl
	mkdir -p $(TOP_LOGS) && TOP_BUILD=$(TOP_BUILD) TOP_DESIGN=$(TOP) TOP_MODULE=$(TOP_MODULE) TILE_ABSTRACT=$(TOP_TILE_ABSTRACT) TOP_PICTURE_DEF=$(TOP_PICTURE_DEF) \
	TOP_PICTURE=$@ QT_QPA_PLATFORM=offscreen $(OPENROAD) -exit -no_splash $(TOP_FLOW)/picture.tcl \
		> $(TOP_LOGS)/picture.log 2>&1 || (tail -20 $(TOP_LOGS)/picture.log; exit 1)

# the west end: the memories, the logic band and tile 0
TOP_DIE_HEIGHT := $(if $(filter dpd_top_s7,$(TOP)),124.74,148.5)
TOP_WEST_AREA := 0 0 $(if $(filter dpd_top_s7,$(TOP)),180,170) $(TOP_DIE_HEIGHT)
runs/$(TOP)_west.png: $(TOP_PICTURE_DEF) $(TOP_FLOW)/picture.tcl
	mkdir -p $(TOP_LOGS) && TOP_BUILD=$(TOP_BUILD) TOP_DESIGN=$(TOP) TOP_MODULE=$(TOP_MODULE) TILE_ABSTRACT=$(TOP_TILE_ABSTRACT) TOP_PICTURE_DEF=$(TOP_PICTURE_DEF) \
	TOP_PICTURE=$@ TOP_PICTURE_AREA="$(TOP_WEST_AREA)" QT_QPA_PLATFORM=offscreen $(OPENROAD) -exit -no_splash $(TOP_FLOW)/picture.tcl \
		> $(TOP_LOGS)/west_picture.log 2>&1 || (tail -20 $(TOP_LOGS)/west_picture.log; exit 1)

# the same area placed, before the clock trees and routing
runs/$(TOP)_placed_west.png: $(TOP_BUILD)/place/$(TOP).def $(TOP_FLOW)/picture.tcl
	mkdir -p $(TOP_LOGS) && TOP_BUILD=$(TOP_BUILD) TOP_DESIGN=$(TOP) TOP_MODULE=$(TOP_MODULE) TILE_ABSTRACT=$(TOP_TILE_ABSTRACT) TOP_PICTURE_DEF=$< \
	TOP_PICTURE=$@ TOP_PICTURE_AREA="$(TOP_WEST_AREA)" QT_QPA_PLATFORM=offscreen $(OPENROAD) -exit -no_splash $(TOP_FLOW)/picture.tcl \
		> $(TOP_LOGS)/placed_picture.log 2>&1 || (tail -20 $(TOP_LOGS)/placed_picture.log; exit 1)

# the logic area between the memories and tile 0 with each spare group boxed
TOP_SPARE_AREA := $(if $(filter dpd_top_s7,$(TOP)),55 0 91 124.74,48 0 84 148.5)
runs/$(TOP)_spares.png: $(TOP_FINAL)/$(TOP).gds $(TOP_FINAL)/$(TOP).def flow/spare_picture.py
	$(KLAYOUT) -zz -r flow/spare_picture.py -rd gds=$(TOP_FINAL)/$(TOP).gds -rd design_def=$(TOP_FINAL)/$(TOP).def \
		-rd picture=$@ -rd width=400 -rd height=1500 -rd area='$(TOP_SPARE_AREA)' > $(TOP_LOGS)/spare_picture.log 2>&1 \
		|| (tail -20 $(TOP_LOGS)/spare_picture.log; exit 1)

# feed points of the grid for the static drop, from the final layout
TOP_POWER_SOURCES := signoff/$(TOP).power.toml
$(TOP_POWER_SOURCES): $(TOP_FINAL)/$(TOP).def scripts/power_sources.py
	python3 scripts/power_sources.py --def $< --out $@

.PHONY: top-synth top-floorplan top-place top-cts top-route top-eco top-final top-views top-gds top-picture top-power
.PHONY: top-spare-picture top-west-picture top-placed-picture
.PHONY: top-all top-early
top-synth: $(TOP_NETLIST)
top-floorplan: $(TOP_BUILD)/pdn/$(TOP).odb
top-place: $(TOP_BUILD)/place/$(TOP).odb
top-cts: $(TOP_BUILD)/cts/$(TOP).odb
top-route: $(TOP_BUILD)/route/$(TOP).odb
top-eco: $(TOP_BUILD)/eco/$(TOP).odb
top-final: $(TOP_FINAL)/$(TOP).def
top-views: $(TOP_VIEWS)/$(TOP).lef $(foreach corner,$(TOP_CORNERS),$(TOP_VIEWS)/$(TOP)_$(corner).spef $(TOP_VIEWS)/$(TOP)_$(corner).lib)
top-gds: $(TOP_FINAL)/$(TOP).gds
top-picture: runs/$(TOP).png
top-west-picture: runs/$(TOP)_west.png
top-placed-picture: runs/$(TOP)_placed_west.png
top-spare-picture: runs/$(TOP)_spares.png
top-power: $(TOP_POWER_SOURCES)
top-all: top-final top-views top-gds top-picture top-power

top-early: $(TOP_BUILD)/place/$(TOP).def
	signoff run signoff/$(TOP).toml --early $<

# the strip's outline against the floorplan targets; the bad case is the placed
# top moved into the first layout's outline, which the check must refuse
.PHONY: top-check top-check-bad
top-check: $(TOP_BUILD)/place/$(TOP).def $(TOP_TILE_ABSTRACT)
	python3 scripts/check_floorplan.py --top-def $< --tile-lef $(TOP_TILE_ABSTRACT) --settings flow/strip.tcl --ratio $(STRIP_RATIO)

TOP_BAD_FAULTS := 'FAIL die ratio within 5% of $(STRIP_RATIO):1: 820.368 x 133.380 um' \
                  'FAIL tiles in one row at the tile width and channel'
top-check-bad: $(TOP_BUILD)/place/$(TOP).def $(TOP_TILE_ABSTRACT)
	mkdir -p $(TOP_BUILD)/cases
	python3 tests/cases/make_old_outline.py $< $(TOP_BUILD)/cases/old_outline.def
	@out=$$(python3 scripts/check_floorplan.py --top-def $(TOP_BUILD)/cases/old_outline.def \
		--tile-lef $(TOP_TILE_ABSTRACT) --settings flow/strip.tcl --ratio $(STRIP_RATIO)); status=$$?; echo "$$out"; \
	[ $$status -eq 1 ] || { echo "the check passed the old outline"; exit 1; }; \
	for fault in $(TOP_BAD_FAULTS); do \
		echo "$$out" | grep -qF "$$fault" || { echo "planted fault not found: $$fault"; exit 1; }; \
	done; echo "the check failed on the old outline, as it must"
