# footprint, pins and pin order of the hand-off against release 1.2, and the
# tile's layout, abstract and netlist against release 2.1's
HANDOFF_CHECK_DIR ?= $(BUILD_DIR)/handoff
HANDOFF_REFERENCE := flow/reference
HANDOFF_PIN_ORDER = $(CHECK_DIR)/pin_order.csv
HANDOFF_TILE_DIGESTS := $(HANDOFF_REFERENCE)/dpd_tile_2_1.sha256

# $(call pins_compare,LEF,LEVEL,LOG)
pins_compare = python3 scripts/lef_pins.py compare $(1) $(HANDOFF_REFERENCE)/$(2).pins.csv \
	--name "handoff pins $(2)" > $(3) 2>&1

# $(call pin_order_compare,ORDER): one FAIL line for each row that differs from
# doc/pin_order.csv. The first line of both files is left out, since it names the DEF.
pin_order_compare = ( [ -s $(1) ] || { echo "FAIL handoff pin order: $(1) missing or empty"; exit 1; }; \
	tail -n +2 doc/pin_order.csv > $(1).reference && tail -n +2 $(1) > $(1).rows || exit 1; \
	diff --unchanged-line-format= --old-line-format='FAIL handoff pin order: doc/pin_order.csv has %L' \
		--new-line-format='FAIL handoff pin order: $(1) has %L' $(1).reference $(1).rows; \
	case $$? in \
		0) echo "PASS handoff pin order: $$(($$(wc -l < $(1).rows) - 1)) pins as in doc/pin_order.csv";; \
		1) exit 1;; \
		*) echo "FAIL handoff pin order: diff stopped"; exit 1;; \
	esac )

.PHONY: handoff-check handoff-check-bad
handoff-check:
	@mkdir -p $(CHECK_DIR); failed=0; \
	for level in $(TILE) $(TOP); do \
		start=$$(date +%s); \
		$(call pins_compare,$(HANDOFF_CHECK_DIR)/$$level/$$level.lef,$$level,$(CHECK_DIR)/handoff_pins_$$level.log); \
		$(call check_verdict,$(CHECK_DIR)/handoff_pins_$$level.log,handoff pins $$level); \
	done; \
	start=$$(date +%s); rm -f $(HANDOFF_PIN_ORDER); \
	{ python3 scripts/pin_order.py $(HANDOFF_TOP_FINAL)/$(TOP).def $(HANDOFF_PIN_ORDER) && \
		$(call pin_order_compare,$(HANDOFF_PIN_ORDER)); } > $(CHECK_DIR)/handoff_pin_order.log 2>&1; \
	$(call check_verdict,$(CHECK_DIR)/handoff_pin_order.log,handoff pin order); \
	start=$$(date +%s); \
	python3 scripts/layout_digest.py compare $(HANDOFF_TILE_DIGESTS) $(HANDOFF_CHECK_DIR)/$(TILE) \
		> $(CHECK_DIR)/handoff_tile_digest.log 2>&1; \
	$(call check_verdict,$(CHECK_DIR)/handoff_tile_digest.log,handoff tile against release 2.1); \
	exit $$failed

# Planted faults: ctrl_in[1] of the tile one M4 track (0.048 um) higher, code_in[5] of the
# top renamed and the top 0.216 um wider, code_out[17] one M5 track east in the pin order,
# and the first point of the tile's GDS one database unit east.
HANDOFF_BAD_TILE = $(CHECK_CASES)/handoff_bad_tile.lef
HANDOFF_BAD_TOP = $(CHECK_CASES)/handoff_bad_top.lef
HANDOFF_BAD_ORDER = $(CHECK_CASES)/handoff_bad_pin_order.csv

handoff-check-bad:
	@mkdir -p $(CHECK_CASES); failed=0; bad=0; \
	awk '($$1 == "PIN" || $$1 == "END") && $$2 == "ctrl_in[1]" { inside = ($$1 == "PIN") } \
		inside && $$1 == "RECT" { printf "        RECT %.3f %.3f %.3f %.3f ;\n", $$2, $$3 + 0.048, $$4, $$5 + 0.048; moved++; next } \
		{ print } END { exit (moved != 1) }' $(HANDOFF_CHECK_DIR)/$(TILE)/$(TILE).lef > $(HANDOFF_BAD_TILE) && \
	awk '$$1 == "SIZE" { printf "  SIZE %.3f BY %s ;\n", $$2 + 0.216, $$4; resized++; next } \
		($$1 == "PIN" || $$1 == "END") && $$2 == "code_in[5]" { print "  " $$1 " code_in_5"; renamed++; next } \
		{ print } END { exit !(resized == 1 && renamed == 2) }' $(HANDOFF_CHECK_DIR)/$(TOP)/$(TOP).lef > $(HANDOFF_BAD_TOP) && \
	awk -F, -v OFS=, '$$1 == "code_out" && $$2 == 17 { $$5 = sprintf("%.3f", $$5 + 0.048); changed++ } \
		{ print } END { exit (changed != 1) }' doc/pin_order.csv > $(HANDOFF_BAD_ORDER) \
		|| { echo "FAIL handoff check bad: the faults could not be planted"; exit 1; }; \
	$(call pins_compare,$(HANDOFF_BAD_TILE),$(TILE),$(CHECK_CASES)/handoff_bad_tile.log); \
	$(call check_expect_failure,$(CHECK_CASES)/handoff_bad_tile.log,handoff pins on the bad tile,\
		'^FAIL handoff pins $(TILE): pin ctrl_in\[1\] shapes changed'); \
	bad=$$((bad | failed)); failed=0; \
	$(call pins_compare,$(HANDOFF_BAD_TOP),$(TOP),$(CHECK_CASES)/handoff_bad_top.log); \
	$(call check_expect_failure,$(CHECK_CASES)/handoff_bad_top.log,handoff pins on the bad top,\
		'^FAIL handoff pins $(TOP): SIZE ' '^FAIL handoff pins $(TOP): pin code_in\[5\] renamed to code_in_5'); \
	bad=$$((bad | failed)); failed=0; \
	$(call pin_order_compare,$(HANDOFF_BAD_ORDER)) > $(CHECK_CASES)/handoff_bad_pin_order.log 2>&1; \
	$(call check_expect_failure,$(CHECK_CASES)/handoff_bad_pin_order.log,handoff pin order on the bad order,\
		'^FAIL handoff pin order: doc/pin_order.csv has code_out.17.' \
		'^FAIL handoff pin order: $(HANDOFF_BAD_ORDER) has code_out.17.'); \
	bad=$$((bad | failed)); failed=0; \
	rm -rf $(CHECK_CASES)/handoff_bad_tile && mkdir -p $(CHECK_CASES)/handoff_bad_tile && \
	cp $(HANDOFF_CHECK_DIR)/$(TILE)/$(TILE).lef $(HANDOFF_CHECK_DIR)/$(TILE)/$(TILE).v $(CHECK_CASES)/handoff_bad_tile/ && \
	python3 tests/cases/make_bad_gds.py $(HANDOFF_CHECK_DIR)/$(TILE)/$(TILE).gds $(CHECK_CASES)/handoff_bad_tile/$(TILE).gds \
		|| { echo "FAIL handoff check bad: the moved point could not be planted"; exit 1; }; \
	python3 scripts/layout_digest.py compare $(HANDOFF_TILE_DIGESTS) $(CHECK_CASES)/handoff_bad_tile \
		> $(CHECK_CASES)/handoff_bad_tile_digest.log 2>&1; \
	$(call check_expect_failure,$(CHECK_CASES)/handoff_bad_tile_digest.log,handoff tile digest on a moved point,\
		'^FAIL digest $(TILE).gds: ' '^PASS digest $(TILE).lef: '); \
	exit $$((bad | failed))
