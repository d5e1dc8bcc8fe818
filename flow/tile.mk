TILE := dpd_tile
TILE_BUILD := $(BUILD_DIR)/$(TILE_LEVEL)
TILE_STAMPS := $(TILE_BUILD)/stamps
TILE_LOGS := $(TILE_BUILD)/logs
TILE_FLOW := flow/tile

# kit views at the slow corner; the first threshold gives the flops
ASAP7_DIR := $(FLOW_HOME)/platforms/asap7
ASAP7_LIB_DIR := $(ASAP7_DIR)/lib/NLDM
TILE_VTS := L R SL
vt_libs = $(ASAP7_LIB_DIR)/asap7sc7p5t_AO_$(1)VT_SS_nldm_211120.lib.gz \
          $(ASAP7_LIB_DIR)/asap7sc7p5t_INVBUF_$(1)VT_SS_nldm_220122.lib.gz \
          $(ASAP7_LIB_DIR)/asap7sc7p5t_OA_$(1)VT_SS_nldm_211120.lib.gz \
          $(ASAP7_LIB_DIR)/asap7sc7p5t_SEQ_$(1)VT_SS_nldm_220123.lib \
          $(ASAP7_LIB_DIR)/asap7sc7p5t_SIMPLE_$(1)VT_SS_nldm_211120.lib.gz
TILE_LIBS := $(foreach vt,$(TILE_VTS),$(call vt_libs,$(vt)))
TILE_LEFS := $(ASAP7_DIR)/lef/asap7_tech_1x_201209.lef \
             $(foreach vt,$(TILE_VTS),$(ASAP7_DIR)/lef/asap7sc7p5t_28_$(vt)_1x_220121a.lef)
export TILE_LIBS TILE_LEFS

# flops of the first threshold only, each with a scan twin; the kit's own list
# keeps out weak cells, scan flops and clock gates
TILE_DONT_USE := *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* \
                 DFFHQx4* DFFLQx4* DFFASRHQN* DFFLQN* DHL* DLL* \
                 DFFHQN*_ASAP7_75t_R DFFHQN*_ASAP7_75t_SL

TILE_RTL := rtl/common/dpd_clock_gate.sv $(sort $(wildcard rtl/tile/*_pkg.sv)) \
            $(filter-out %_pkg.sv,$(sort $(wildcard rtl/tile/*.sv)))
TILE_NETLIST := $(TILE_BUILD)/synth/$(TILE).v
TILE_SETTINGS := $(TILE_FLOW)/settings.tcl $(if $(filter dpd_tile_s7,$(TILE_LEVEL)),$(TILE_FLOW)/outline_s7.tcl)

tile_pnr = mkdir -p $(TILE_LOGS) && TILE_BUILD=$(TILE_BUILD) TILE_LEVEL=$(TILE_LEVEL) $(PNR_CMD) $(TILE_FLOW)/$(1).tcl \
	> $(TILE_LOGS)/$(1).log 2>&1 || (tail -20 $(TILE_LOGS)/$(1).log; exit 1)

# Activity of tile 0's ports in the bench's workload test, by which synthesis
# and layout price power. The tile is release 2.1's, so its flow reads the
# activity of release 2.1's bench, kept in flow/reference. Release 2.3's bench
# drives tile 0 otherwise in reset and runs more tests, and synthesis on its
# activity gives another netlist. make tile-activity writes the current
# bench's activity for a later tile revision.
TILE_ACTIVITY_REFERENCE := flow/reference/$(TILE)_workload_2_1.vcd.gz
TILE_ACTIVITY := $(BUILD_DIR)/activity/$(TILE)_workload.vcd
TILE_ACTIVITY_NOW := $(BUILD_DIR)/activity_now/$(TILE)_workload.vcd
TILE_ACTIVITY_SCOPE := dpd_top_tb/u_tile_port_dump
TILE_POWER_WEIGHT := 1
TILE_SYNTH_EFFORT := high
TILE_AREA_PER_POWER := 1
TILE_CELL_MODELS := $(BUILD_DIR)/checks/cells/cells.f
export TILE_ACTIVITY TILE_ACTIVITY_SCOPE TILE_AREA_PER_POWER
# what the layout stages price power by
TILE_POWER_INPUTS := $(TILE_ACTIVITY) $(wildcard $(TOOLS_DIR)/hooks/power_test.tcl)

$(TILE_STAMPS)/activity: FORCE
	$(call content_stamp,$(sort $(wildcard rtl/*/*.sv macros/*.sv tb/*.sv tests/cases/*.hex)) \
		designs/dpd_tile.json scripts/tile_activity.py tests/sim/cell_models.py,$(SYNTH_THREADS))

$(TILE_ACTIVITY_NOW): $(TILE_STAMPS)/activity $(TILE_CELL_MODELS)
	mkdir -p $(TILE_LOGS)
	python3 scripts/tile_activity.py --cells $(TILE_CELL_MODELS) --threads $(SYNTH_THREADS) --out $@ \
		> $(TILE_LOGS)/activity.log 2>&1 || (tail -20 $(TILE_LOGS)/activity.log; exit 1)

$(TILE_ACTIVITY): $(TILE_ACTIVITY_REFERENCE) flow/reference/$(TILE)_workload_2_1.sha256
	mkdir -p $(@D) && gzip -dc $< > $@.tmp
	sum=$$(grep -v '^#' flow/reference/$(TILE)_workload_2_1.sha256 | cut -d' ' -f1); \
	[ "$$(sha256sum < $@.tmp | cut -d' ' -f1)" = "$$sum" ] || { echo "$<: not the VCD that the sum names"; rm -f $@.tmp; exit 1; }
	mv $@.tmp $@

.PHONY: tile-activity
tile-activity: $(TILE_ACTIVITY_NOW)

# synthesis
$(TILE_STAMPS)/synth: $(TILE_ACTIVITY) FORCE
	$(call content_stamp,$(TILE_RTL) constraints/dpd_tile_func.sdc constraints/dpd_tile_synth.sdc $(SYNTH_SCRIPT) $(TILE_ACTIVITY),\
		$(SYNTH_CMD) $(SYNTH_THREADS) $(TILE_LIBS) $(TILE_DONT_USE) $(TILE_ACTIVITY_SCOPE) $(TILE_POWER_WEIGHT) $(TILE_SYNTH_EFFORT))

$(TILE_NETLIST): $(TILE_STAMPS)/synth
	mkdir -p $(@D) $(TILE_LOGS)
	SYNTH_TOP=$(TILE) SYNTH_FILES="$(TILE_RTL)" SYNTH_SDC=constraints/dpd_tile_synth.sdc SYNTH_SDC_DIR=/opt/signoff \
	SYNTH_LIBS="$(TILE_LIBS)" SYNTH_DONT_USE="$(TILE_DONT_USE)" SYNTH_THREADS=$(SYNTH_THREADS) \
	SYNTH_ACTIVITY=$(TILE_ACTIVITY) SYNTH_ACTIVITY_SCOPE=$(TILE_ACTIVITY_SCOPE) SYNTH_POWER_WEIGHT=$(TILE_POWER_WEIGHT) SYNTH_EFFORT=$(TILE_SYNTH_EFFORT) \
	SYNTH_OUT=$@ $(SYNTH_CMD) > $(TILE_LOGS)/synth.log 2>&1 || (tail -20 $(TILE_LOGS)/synth.log; exit 1)

# floorplan, scan flops, grid
$(TILE_STAMPS)/floorplan: $(TILE_NETLIST) FORCE
	$(call content_stamp,$< $(TILE_SETTINGS) $(TILE_FLOW)/floorplan.tcl flow/strip.tcl \
		$(foreach memory,fakeregfile_128x64 fakeram7_256x256 fakeram_256x64,$(ASAP7_DIR)/lef/$(memory).lef),$(PNR_CMD) $(TILE_LEFS) $(TILE_LIBS))

$(TILE_BUILD)/1_floorplan.odb: $(TILE_STAMPS)/floorplan
	$(call tile_pnr,floorplan)

$(TILE_STAMPS)/scan_replace: $(TILE_BUILD)/1_floorplan.odb FORCE
	$(call content_stamp,$< $(TILE_SETTINGS) $(TILE_FLOW)/scan_replace.tcl,$(PNR_CMD))

$(TILE_BUILD)/2_scan.odb: $(TILE_STAMPS)/scan_replace
	$(call tile_pnr,scan_replace)

$(TILE_STAMPS)/pdn: $(TILE_BUILD)/2_scan.odb FORCE
	$(call content_stamp,$< $(TILE_SETTINGS) $(TILE_FLOW)/pdn.tcl,$(PNR_CMD))

$(TILE_BUILD)/3_pdn.odb: $(TILE_STAMPS)/pdn
	$(call tile_pnr,pdn)

# placement and scan stitch
$(TILE_STAMPS)/place: $(TILE_BUILD)/3_pdn.odb FORCE
	$(call content_stamp,$< $(TILE_SETTINGS) $(TILE_FLOW)/place.tcl $(TILE_FLOW)/scan_stitch.tcl flow/spares.tcl constraints/dpd_tile_func.sdc $(TILE_POWER_INPUTS),$(PNR_CMD) $(TILE_AREA_PER_POWER))

$(TILE_BUILD)/4_place.odb $(TILE_BUILD)/4_place.def &: $(TILE_STAMPS)/place
	$(call tile_pnr,place)

# clock tree and timing repair
$(TILE_STAMPS)/cts: $(TILE_BUILD)/4_place.odb FORCE
	$(call content_stamp,$< $(TILE_SETTINGS) $(TILE_FLOW)/cts.tcl $(TILE_FLOW)/lanes.tcl $(TILE_FLOW)/measure.tcl \
		$(wildcard $(TOOLS_DIR)/hooks/clock_tree.tcl) constraints/dpd_tile_func.sdc $(TILE_POWER_INPUTS),$(PNR_CMD) $(TILE_AREA_PER_POWER))

$(TILE_BUILD)/5_cts.odb: $(TILE_STAMPS)/cts
	$(call tile_pnr,cts)

# global and detailed route, fill
$(TILE_STAMPS)/route: $(TILE_BUILD)/5_cts.odb FORCE
	$(call content_stamp,$< $(TILE_SETTINGS) $(TILE_FLOW)/route.tcl $(TILE_FLOW)/measure.tcl constraints/dpd_tile_func.sdc $(TILE_POWER_INPUTS),$(PNR_CMD) $(TILE_AREA_PER_POWER))

$(TILE_BUILD)/6_route.odb $(TILE_BUILD)/6_route.spef &: $(TILE_STAMPS)/route
	$(call tile_pnr,route)

# last repairs on extracted wires
$(TILE_STAMPS)/eco: $(TILE_BUILD)/6_route.odb $(TILE_BUILD)/6_route.spef FORCE
	$(call content_stamp,$(TILE_BUILD)/6_route.odb $(TILE_BUILD)/6_route.spef $(TILE_SETTINGS) $(TILE_FLOW)/eco.tcl flow/eco_nets.tcl \
		$(TILE_FLOW)/lanes.tcl $(TILE_FLOW)/measure.tcl constraints/dpd_tile_func.sdc $(TILE_POWER_INPUTS),$(PNR_CMD) $(TILE_AREA_PER_POWER))

$(TILE_BUILD)/7_eco.odb: $(TILE_STAMPS)/eco
	$(call tile_pnr,eco)

# final layout, netlist, abstract and constraints
TILE_FINAL := $(TILE_BUILD)/final
TILE_VIEWS := $(TILE_BUILD)/views
TILE_CORNERS := SS TT FF

$(TILE_STAMPS)/final: $(TILE_BUILD)/7_eco.odb FORCE
	$(call content_stamp,$< $(TILE_SETTINGS) $(TILE_FLOW)/final.tcl constraints/dpd_tile_func.sdc,$(PNR_CMD))

$(TILE_FINAL)/$(TILE).odb $(TILE_FINAL)/$(TILE).def $(TILE_FINAL)/$(TILE).v $(TILE_FINAL)/$(TILE)_model.sdc \
$(TILE_VIEWS)/$(TILE).lef $(TILE_VIEWS)/$(TILE).sdc &: $(TILE_STAMPS)/final
	$(call tile_pnr,final)

# timing views and parasitics, each corner in a session of its own
.PRECIOUS: $(TILE_STAMPS)/views-%
$(TILE_STAMPS)/views-%: $(TILE_FINAL)/$(TILE).odb $(TILE_FINAL)/$(TILE)_model.sdc FORCE
	$(call content_stamp,$(TILE_FINAL)/$(TILE).odb $(TILE_FINAL)/$(TILE)_model.sdc $(TILE_SETTINGS) $(TILE_FLOW)/views.tcl,$(PNR_CMD) $*)

$(TILE_VIEWS)/$(TILE)_%.lib $(TILE_VIEWS)/$(TILE)_%.spef &: $(TILE_STAMPS)/views-%
	mkdir -p $(TILE_LOGS) && TILE_BUILD=$(TILE_BUILD) TILE_LEVEL=$(TILE_LEVEL) TILE_CORNER=$* $(PNR_CMD) $(TILE_FLOW)/views.tcl \
		> $(TILE_LOGS)/views_$*.log 2>&1 || (tail -20 $(TILE_LOGS)/views_$*.log; exit 1)

# GDS: the DEF merged with the cells' layouts, which stay instances
KLAYOUT ?= klayout
TILE_LAYER_MAP := $(ASAP7_DIR)/KLayout/asap7.lyt
TILE_CELL_GDS := $(foreach vt,$(TILE_VTS),$(ASAP7_DIR)/gds/asap7sc7p5t_28_$(vt)_220121a.gds)

$(TILE_STAMPS)/gds: $(TILE_FINAL)/$(TILE).def FORCE
	$(call content_stamp,$< flow/gds.py $(TILE_LAYER_MAP) $(TILE_LEFS) $(TILE_CELL_GDS),$(KLAYOUT))

$(TILE_FINAL)/$(TILE).gds: $(TILE_STAMPS)/gds
	$(KLAYOUT) -zz -r flow/gds.py -rd design_def=$(TILE_FINAL)/$(TILE).def -rd out=$@ \
		-rd tech=$(TILE_LAYER_MAP) -rd lefs="$(TILE_LEFS)" -rd cells="$(TILE_CELL_GDS)" \
		> $(TILE_LOGS)/gds.log 2>&1 || (tail -20 $(TILE_LOGS)/gds.log; exit 1)

# picture of the routed tile
OPENROAD ?= openroad
runs/$(TILE_LEVEL).png: $(TILE_FINAL)/$(TILE).def $(TILE_FLOW)/picture.tcl
	TILE_BUILD=$(TILE_BUILD) TILE_LEVEL=$(TILE_LEVEL) TILE_PICTURE=$@ QT_QPA_PLATFORM=offscreen $(OPENROAD) -exit -no_splash \
		$(TILE_FLOW)/picture.tcl > $(TILE_LOGS)/picture.log 2>&1 || (tail -20 $(TILE_LOGS)/picture.log; exit 1)

# picture of the routed tile with its spare groups marked
runs/$(TILE_LEVEL)_spares.png: $(TILE_FINAL)/$(TILE).gds $(TILE_FINAL)/$(TILE).def flow/spare_picture.py
	$(KLAYOUT) -zz -r flow/spare_picture.py -rd gds=$(TILE_FINAL)/$(TILE).gds -rd design_def=$(TILE_FINAL)/$(TILE).def \
		-rd picture=$@ -rd width=400 -rd height=1400 > $(TILE_LOGS)/spare_picture.log 2>&1 \
		|| (tail -20 $(TILE_LOGS)/spare_picture.log; exit 1)

.PHONY: tile-synth tile-floorplan tile-place tile-placed-def tile-early tile-check tile-check-bad
.PHONY: tile-cts tile-route tile-eco tile-final tile-views tile-gds tile-picture tile-spare-picture tile-all
tile-synth: $(TILE_NETLIST)
tile-floorplan: $(TILE_BUILD)/3_pdn.odb
tile-place: $(TILE_BUILD)/4_place.odb
tile-placed-def: $(TILE_BUILD)/4_place.def
tile-cts: $(TILE_BUILD)/5_cts.odb
tile-route: $(TILE_BUILD)/6_route.odb
tile-eco: $(TILE_BUILD)/7_eco.odb
tile-final: $(TILE_FINAL)/$(TILE).def
tile-views: $(foreach corner,$(TILE_CORNERS),$(TILE_VIEWS)/$(TILE)_$(corner).lib)
tile-gds: $(TILE_FINAL)/$(TILE).gds
tile-picture: runs/$(TILE_LEVEL).png
tile-spare-picture: runs/$(TILE_LEVEL)_spares.png
tile-all: tile-final tile-views tile-gds

tile-early: $(TILE_BUILD)/4_place.def
	signoff run signoff/$(TILE_LEVEL).toml --early $<

tile-check: $(TILE_BUILD)/4_place.def $(TILE_NETLIST)
	python3 scripts/check_floorplan.py --def $< --netlist $(TILE_NETLIST) $(foreach file,$(TILE_SETTINGS),--settings $(file)) --settings flow/strip.tcl --ratio $(STRIP_RATIO)

# the check must fail on the planted faults of the bad case, and name each of them
TILE_BAD_FAULTS := 'FAIL pins on their planned layers: wrap_in[3]' \
                   'FAIL east pins at the y of their west partners: capt_out[5]' \
                   'FAIL scan chain 7 '
tile-check-bad:
	@out=$$(python3 scripts/check_floorplan.py --def tests/cases/bad_tile.def \
		--settings tests/cases/bad_tile_settings.tcl); status=$$?; echo "$$out"; \
	[ $$status -eq 1 ] || { echo "the check passed a bad tile"; exit 1; }; \
	for fault in $(TILE_BAD_FAULTS); do \
		echo "$$out" | grep -qF "$$fault" || { echo "planted fault not found: $$fault"; exit 1; }; \
	done; echo "the check failed on the bad tile, as it must"
