# footprint, pins and pin order of the base against release 1.2, the base's
# layout, abstract and netlist against release 2.3's, the tile's against
# release 2.1's, and the long-capture product's pins against the base's
HANDOFF_CHECK_DIR ?= $(BUILD_DIR)/handoff
HANDOFF_REFERENCE := flow/reference
HANDOFF_PIN_ORDER = $(CHECK_DIR)/pin_order.csv
HANDOFF_TILE_DIGESTS := $(HANDOFF_REFERENCE)/dpd_tile_2_1.sha256
HANDOFF_BASE_DIGESTS := $(HANDOFF_REFERENCE)/dpd_top_2_3.sha256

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

# $(call derivative_compare,LEF,TILES,LOG): the derivative's hand-off pins
# and tile origins against the base's in HANDOFF_CHECK_DIR
derivative_compare = python3 scripts/derivative_pins.py \
	--base-lef $(HANDOFF_CHECK_DIR)/$(HANDOFF_BASE)/$(HANDOFF_BASE).lef \
	--base-tiles $(HANDOFF_CHECK_DIR)/$(HANDOFF_BASE)/$(HANDOFF_BASE)_tiles.csv \
	--base-order $(HANDOFF_CHECK_DIR)/$(HANDOFF_BASE)/$(HANDOFF_BASE)_pin_order.csv \
	--lef $(1) --tiles $(2) --order $(HANDOFF_CHECK_DIR)/$(HANDOFF_DERIVATIVE)/$(HANDOFF_DERIVATIVE)_pin_order.csv \
	--name "handoff derivative $(HANDOFF_DERIVATIVE)" > $(3) 2>&1

.PHONY: handoff-check handoff-check-bad
handoff-check:
	@mkdir -p $(CHECK_DIR); failed=0; \
	for level in $(TILE) $(HANDOFF_BASE); do \
		start=$$(date +%s); \
		$(call pins_compare,$(HANDOFF_CHECK_DIR)/$$level/$$level.lef,$$level,$(CHECK_DIR)/handoff_pins_$$level.log); \
		$(call check_verdict,$(CHECK_DIR)/handoff_pins_$$level.log,handoff pins $$level); \
	done; \
	start=$$(date +%s); rm -f $(HANDOFF_PIN_ORDER); \
	{ cp $(HANDOFF_CHECK_DIR)/$(HANDOFF_BASE)/$(HANDOFF_BASE)_pin_order.csv $(HANDOFF_PIN_ORDER) && \
		$(call pin_order_compare,$(HANDOFF_PIN_ORDER)); } > $(CHECK_DIR)/handoff_pin_order.log 2>&1; \
	$(call check_verdict,$(CHECK_DIR)/handoff_pin_order.log,handoff pin order); \
	start=$$(date +%s); \
	python3 scripts/layout_digest.py compare $(HANDOFF_TILE_DIGESTS) $(HANDOFF_CHECK_DIR)/$(TILE) \
		> $(CHECK_DIR)/handoff_tile_digest.log 2>&1; \
	$(call check_verdict,$(CHECK_DIR)/handoff_tile_digest.log,handoff tile against release 2.1); \
	start=$$(date +%s); \
	python3 scripts/layout_digest.py compare $(HANDOFF_BASE_DIGESTS) $(HANDOFF_CHECK_DIR)/$(HANDOFF_BASE) \
		> $(CHECK_DIR)/handoff_base_digest.log 2>&1; \
	$(call check_verdict,$(CHECK_DIR)/handoff_base_digest.log,handoff base against release 2.3); \
	start=$$(date +%s); \
	$(call derivative_compare,$(HANDOFF_CHECK_DIR)/$(HANDOFF_DERIVATIVE)/$(HANDOFF_DERIVATIVE).lef,\
		$(HANDOFF_CHECK_DIR)/$(HANDOFF_DERIVATIVE)/$(HANDOFF_DERIVATIVE)_tiles.csv,$(CHECK_DIR)/handoff_derivative.log); \
	$(call check_verdict,$(CHECK_DIR)/handoff_derivative.log,handoff derivative $(HANDOFF_DERIVATIVE)); \
	exit $$failed

# Planted faults: ctrl_in[1] of the tile one M4 track (0.048 um) higher, code_in[5] of the
# base renamed and the base 0.216 um wider, code_out[17] one M5 track east in the pin order,
# and the first point of the tile's GDS one database unit east. On the derivative:
# code_in[40] one M5 track east, ahb_haddr[2] and ahb_haddr[5] swapped, and tile 5
# 0.216 um east of its column.
HANDOFF_BAD_TILE = $(CHECK_CASES)/handoff_bad_tile.lef
HANDOFF_BAD_TOP = $(CHECK_CASES)/handoff_bad_top.lef
HANDOFF_BAD_ORDER = $(CHECK_CASES)/handoff_bad_pin_order.csv
HANDOFF_BAD_SHIFTED = $(CHECK_CASES)/handoff_bad_shifted_pin.lef
HANDOFF_BAD_SWAPPED = $(CHECK_CASES)/handoff_bad_swapped_pins.lef
HANDOFF_BAD_TILES = $(CHECK_CASES)/handoff_bad_tiles.csv
HANDOFF_DERIVATIVE_LEF = $(HANDOFF_CHECK_DIR)/$(HANDOFF_DERIVATIVE)/$(HANDOFF_DERIVATIVE).lef
HANDOFF_DERIVATIVE_TILES = $(HANDOFF_CHECK_DIR)/$(HANDOFF_DERIVATIVE)/$(HANDOFF_DERIVATIVE)_tiles.csv
HANDOFF_DERIVATIVE_CHECK = handoff derivative $(HANDOFF_DERIVATIVE)

handoff-check-bad:
	@mkdir -p $(CHECK_CASES); failed=0; bad=0; \
	awk '($$1 == "PIN" || $$1 == "END") && $$2 == "ctrl_in[1]" { inside = ($$1 == "PIN") } \
		inside && $$1 == "RECT" { printf "        RECT %.3f %.3f %.3f %.3f ;\n", $$2, $$3 + 0.048, $$4, $$5 + 0.048; moved++; next } \
		{ print } END { exit (moved != 1) }' $(HANDOFF_CHECK_DIR)/$(TILE)/$(TILE).lef > $(HANDOFF_BAD_TILE) && \
	awk '$$1 == "SIZE" { printf "  SIZE %.3f BY %s ;\n", $$2 + 0.216, $$4; resized++; next } \
		($$1 == "PIN" || $$1 == "END") && $$2 == "code_in[5]" { print "  " $$1 " code_in_5"; renamed++; next } \
		{ print } END { exit !(resized == 1 && renamed == 2) }' $(HANDOFF_CHECK_DIR)/$(HANDOFF_BASE)/$(HANDOFF_BASE).lef > $(HANDOFF_BAD_TOP) && \
	awk -F, -v OFS=, '$$1 == "code_out" && $$2 == 17 { $$5 = sprintf("%.3f", $$5 + 0.048); changed++ } \
		{ print } END { exit (changed != 1) }' doc/pin_order.csv > $(HANDOFF_BAD_ORDER) \
		|| { echo "FAIL handoff check bad: the faults could not be planted"; exit 1; }; \
	$(call pins_compare,$(HANDOFF_BAD_TILE),$(TILE),$(CHECK_CASES)/handoff_bad_tile.log); \
	$(call check_expect_failure,$(CHECK_CASES)/handoff_bad_tile.log,handoff pins on the bad tile,\
		'^FAIL handoff pins $(TILE): pin ctrl_in\[1\] shapes changed'); \
	bad=$$((bad | failed)); failed=0; \
	$(call pins_compare,$(HANDOFF_BAD_TOP),$(HANDOFF_BASE),$(CHECK_CASES)/handoff_bad_top.log); \
	$(call check_expect_failure,$(CHECK_CASES)/handoff_bad_top.log,handoff pins on the bad top,\
		'^FAIL handoff pins $(HANDOFF_BASE): SIZE ' '^FAIL handoff pins $(HANDOFF_BASE): pin code_in\[5\] renamed to code_in_5'); \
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
	bad=$$((bad | failed)); failed=0; \
	awk '($$1 == "PIN" || $$1 == "END") && $$2 == "code_in[40]" { inside = ($$1 == "PIN") } \
		inside && $$1 == "RECT" { printf "        RECT %.3f %.3f %.3f %.3f ;\n", $$2 + 0.048, $$3, $$4 + 0.048, $$5; moved++; next } \
		{ print } END { exit (moved != 1) }' $(HANDOFF_DERIVATIVE_LEF) > $(HANDOFF_BAD_SHIFTED) && \
	awk -v first='ahb_haddr[2]' -v second='ahb_haddr[5]' \
		'($$1 == "PIN" || $$1 == "END") && ($$2 == first || $$2 == second) { pin = ($$1 == "PIN") ? $$2 : "" } \
		pin != "" && $$1 == "RECT" { if (NR == FNR) rect[pin] = $$0; else { print rect[pin == first ? second : first]; swapped++; next } } \
		NR != FNR { print } END { exit (swapped != 2) }' $(HANDOFF_DERIVATIVE_LEF) $(HANDOFF_DERIVATIVE_LEF) > $(HANDOFF_BAD_SWAPPED) && \
	awk -F, -v OFS=, '$$1 == 5 { $$3 = sprintf("%.3f", $$3 + 0.216); moved++ } \
		{ print } END { exit (moved != 1) }' $(HANDOFF_DERIVATIVE_TILES) > $(HANDOFF_BAD_TILES) \
		|| { echo "FAIL handoff check bad: the derivative's faults could not be planted"; exit 1; }; \
	$(call derivative_compare,$(HANDOFF_BAD_SHIFTED),$(HANDOFF_DERIVATIVE_TILES),$(CHECK_CASES)/handoff_bad_shifted_pin.log); \
	$(call check_expect_failure,$(CHECK_CASES)/handoff_bad_shifted_pin.log,$(HANDOFF_DERIVATIVE_CHECK) on a shifted code pin,\
		'^FAIL $(HANDOFF_DERIVATIVE_CHECK): pin code_in\[40\] lies .*: 0.048 um east of its place$$' '^PASS $(HANDOFF_DERIVATIVE_CHECK): tiles: '); \
	bad=$$((bad | failed)); failed=0; \
	$(call derivative_compare,$(HANDOFF_BAD_SWAPPED),$(HANDOFF_DERIVATIVE_TILES),$(CHECK_CASES)/handoff_bad_swapped_pins.log); \
	$(call check_expect_failure,$(CHECK_CASES)/handoff_bad_swapped_pins.log,$(HANDOFF_DERIVATIVE_CHECK) on swapped west pins,\
		'^FAIL $(HANDOFF_DERIVATIVE_CHECK): west pin ahb_haddr\[2\] ' '^FAIL $(HANDOFF_DERIVATIVE_CHECK): west pin ahb_haddr\[5\] ' \
		'^PASS $(HANDOFF_DERIVATIVE_CHECK): north and south: '); \
	bad=$$((bad | failed)); failed=0; \
	$(call derivative_compare,$(HANDOFF_DERIVATIVE_LEF),$(HANDOFF_BAD_TILES),$(CHECK_CASES)/handoff_bad_tiles.log); \
	$(call check_expect_failure,$(CHECK_CASES)/handoff_bad_tiles.log,$(HANDOFF_DERIVATIVE_CHECK) on a moved tile,\
		'^FAIL $(HANDOFF_DERIVATIVE_CHECK): tile 5 at ' '^PASS $(HANDOFF_DERIVATIVE_CHECK): west: '); \
	exit $$((bad | failed))
