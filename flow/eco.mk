ECO := dpd_top_eco
ECO_BUILD := $(BUILD_DIR)/$(ECO)
ECO_STAMPS := $(ECO_BUILD)/stamps
ECO_LOGS := $(ECO_BUILD)/logs
ECO_SRC := $(ECO_BUILD)/src
ECO_PATCHES := eco/rtl.patch eco/tb.patch

# release 2.1's sources with the ECO's patches applied, in a copy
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

# synthesis of the patched top, as release 2.1's top is synthesized, for the
# equivalence check of the ECO's netlist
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
