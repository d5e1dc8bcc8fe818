TOP := dpd_top
TOP_BUILD := $(BUILD_DIR)/$(TOP)
TOP_STAMPS := $(TOP_BUILD)/stamps
TOP_LOGS := $(TOP_BUILD)/logs
TOP_FLOW := flow/top
TOP_TILE_BUILD := $(BUILD_DIR)/dpd_tile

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
TOP_LIBS := $(foreach vt,$(TOP_VTS),$(call top_vt_libs,$(vt))) \
            $(foreach memory,$(TOP_MEMORIES),$(TOP_KIT)/lib/NLDM/$(memory).lib) $(TOP_TILE_VIEW)
TOP_LEFS := $(TOP_KIT)/lef/asap7_tech_1x_201209.lef \
            $(foreach vt,$(TOP_VTS),$(TOP_KIT)/lef/asap7sc7p5t_28_$(vt)_1x_220121a.lef) \
            $(foreach memory,$(TOP_MEMORIES),$(TOP_KIT)/lef/$(memory).lef)
export TOP_LIBS TOP_LEFS
TOP_DONT_USE := *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* \
                DFFHQx4* DFFLQx4* DFFASRHQN* DFFLQN* DHL* DLL* \
                DFFHQN*_ASAP7_75t_R DFFHQN*_ASAP7_75t_SL

TOP_RTL := $(sort $(wildcard rtl/common/*.sv)) $(sort $(wildcard rtl/top/*.sv))
ifeq ($(TOP_TILE_VIEW),)
TOP_SYNTH_FILES := $(TOP_RTL) $(sort $(wildcard rtl/tile/*.sv))
TOP_BLACKBOXES := dpd_tile
else
TOP_SYNTH_FILES := $(TOP_RTL)
TOP_BLACKBOXES :=
endif
TOP_NETLIST := $(TOP_BUILD)/synth/$(TOP).v
TOP_SETTINGS := $(TOP_FLOW)/settings.tcl

# the tile's abstract comes from its latest database with pins and grid
TOP_TILE_DB := $(firstword $(wildcard $(TOP_TILE_BUILD)/4_place.odb $(TOP_TILE_BUILD)/3_pdn.odb))
TOP_TILE_ABSTRACT ?= $(TOP_BUILD)/tile/dpd_tile.lef

top_pnr = mkdir -p $(TOP_LOGS) $(TOP_BUILD)/$(1) && \
	TOP_BUILD=$(TOP_BUILD) TILE_ABSTRACT=$(TOP_TILE_ABSTRACT) PNR_THREADS=$(PNR_THREADS) $(PNR_CMD) $(TOP_FLOW)/$(1).tcl \
	> $(TOP_LOGS)/$(1).log 2>&1 || (tail -20 $(TOP_LOGS)/$(1).log; exit 1)

# synthesis of the top's own logic
$(TOP_STAMPS)/synth: FORCE
	$(call content_stamp,$(TOP_SYNTH_FILES) constraints/dpd_top_func.sdc $(SYNTH_SCRIPT) tools/tools.mk flow/top.mk $(TOP_TILE_VIEW),\
		$(TOP_LIBS) $(TOP_DONT_USE) $(TOP_BLACKBOXES) $(SYNTH_THREADS))

$(TOP_NETLIST): $(TOP_STAMPS)/synth
	mkdir -p $(@D) $(TOP_LOGS)
	SYNTH_TOP=$(TOP) SYNTH_FILES="$(TOP_SYNTH_FILES)" SYNTH_BLACKBOXES="$(TOP_BLACKBOXES)" \
	SYNTH_SDC=constraints/dpd_top_func.sdc SYNTH_SDC_DIR=/opt/signoff \
	SYNTH_LIBS="$$TOP_LIBS" SYNTH_DONT_USE="$(TOP_DONT_USE)" SYNTH_THREADS=$(SYNTH_THREADS) \
	SYNTH_OUT=$@ $(SYNTH_CMD) > $(TOP_LOGS)/synth.log 2>&1 || (tail -20 $(TOP_LOGS)/synth.log; exit 1)

# tile abstract
$(TOP_STAMPS)/abstract: FORCE
	@[ -n "$(TOP_TILE_DB)" ] || (echo "no tile database in $(TOP_TILE_BUILD): run make tile-floorplan, or give TOP_TILE_ABSTRACT"; exit 1)
	$(call content_stamp,$(TOP_TILE_DB) $(TOP_FLOW)/abstract.tcl,$(TOP_TILE_DB))

$(TOP_BUILD)/tile/dpd_tile.lef: $(TOP_STAMPS)/abstract
	mkdir -p $(@D) $(TOP_LOGS)
	TILE_DB=$(TOP_TILE_DB) TILE_ABSTRACT=$@ $(PNR_CMD) $(TOP_FLOW)/abstract.tcl \
		> $(TOP_LOGS)/abstract.log 2>&1 || (tail -20 $(TOP_LOGS)/abstract.log; exit 1)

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
	$(call content_stamp,$< $(TOP_SETTINGS) $(TOP_FLOW)/place.tcl constraints/dpd_top_func.sdc,$(PNR_THREADS))

$(TOP_BUILD)/place/$(TOP).odb $(TOP_BUILD)/place/$(TOP).def &: $(TOP_STAMPS)/place
	$(call top_pnr,place)

.PHONY: top-synth top-abstract top-floorplan top-place top-early
top-synth: $(TOP_NETLIST)
top-abstract: $(TOP_TILE_ABSTRACT)
top-floorplan: $(TOP_BUILD)/pdn/$(TOP).odb
top-place: $(TOP_BUILD)/place/$(TOP).odb

top-early: $(TOP_BUILD)/place/$(TOP).def
	signoff run signoff/$(TOP).toml --early $<
