ECO := dpd_top_eco
ECO_BUILD := $(BUILD_DIR)/$(ECO)
ECO_STAMPS := $(ECO_BUILD)/stamps
ECO_LOGS := $(ECO_BUILD)/logs
ECO_SRC := $(ECO_BUILD)/src
ECO_PATCHES := eco/rtl.patch eco/tb.patch

# release 1.1's sources with the ECO's patches applied, in a copy
$(ECO_STAMPS)/sources: FORCE
	$(call content_stamp,$(sort $(wildcard rtl/*/*.sv tb/*.sv)) $(ECO_PATCHES))

$(ECO_SRC)/patched: $(ECO_STAMPS)/sources
	rm -rf $(ECO_SRC) && mkdir -p $(ECO_SRC) && cp -r rtl tb $(ECO_SRC)/
	for patch in $(ECO_PATCHES); do \
		patch -d $(ECO_SRC) -p1 -s --no-backup-if-mismatch < $$patch || exit 1; \
	done
	touch $@

.PHONY: eco-sources
eco-sources: $(ECO_SRC)/patched
