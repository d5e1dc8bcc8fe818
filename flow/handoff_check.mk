# footprint, pins and pin order of the base against release 1.2, the base's
# layout, abstract and netlist against release 2.3's, the tile's against
# release 2.1's, the long-capture product's against release 3.0's and its pins
# against the base's, and the 7:1 product's pins, pin order, tile row,
# wrap_out budget and synthesized netlists against its own references and
# the base's
HANDOFF_CHECK_DIR ?= $(BUILD_DIR)/handoff
HANDOFF_REFERENCE := flow/reference
HANDOFF_PIN_ORDER = $(CHECK_DIR)/pin_order.csv
HANDOFF_TILE_DIGESTS := $(HANDOFF_REFERENCE)/dpd_tile_2_1.sha256
HANDOFF_BASE_DIGESTS := $(HANDOFF_REFERENCE)/dpd_top_2_3.sha256
HANDOFF_DERIVATIVE_DIGESTS := $(HANDOFF_REFERENCE)/dpd_top_c512_3_0.sha256

# the 7:1 product
HANDOFF_STRIP_TILE := $(TILE)_s7
HANDOFF_STRIP_PITCH := 49.248
HANDOFF_STRIP_ORDER := doc/pin_order_s7.csv
HANDOFF_STRIP_PIN_ORDER = $(CHECK_DIR)/pin_order_s7.csv
HANDOFF_STRIP_CHECK = handoff strip pins $(HANDOFF_STRIP)
HANDOFF_STRIP_LEF = $(HANDOFF_CHECK_DIR)/$(HANDOFF_STRIP)/$(HANDOFF_STRIP).lef
HANDOFF_STRIP_TILES = $(HANDOFF_CHECK_DIR)/$(HANDOFF_STRIP)/$(HANDOFF_STRIP)_tiles.csv
handoff_synth = $(BUILD_DIR)/$(1)/synth/$(if $(filter $(HANDOFF_TILES),$(1)),$(TILE),$(1)).v

# $(call pins_compare,LEF,LEVEL,LOG)
pins_compare = python3 scripts/lef_pins.py compare $(1) $(HANDOFF_REFERENCE)/$(2).pins.csv \
	--name "handoff pins $(2)" > $(3) 2>&1

# $(call pin_order_compare,ORDER,REFERENCE,NAME): one FAIL line for each row that
# differs from REFERENCE. The first line of both files is left out, since it names the DEF.
pin_order_compare = ( [ -s $(1) ] || { echo "FAIL $(3): $(1) missing or empty"; exit 1; }; \
	tail -n +2 $(2) > $(1).reference && tail -n +2 $(1) > $(1).rows || exit 1; \
	diff --unchanged-line-format= --old-line-format='FAIL $(3): $(2) has %L' \
		--new-line-format='FAIL $(3): $(1) has %L' $(1).reference $(1).rows; \
	case $$? in \
		0) echo "PASS $(3): $$(($$(wc -l < $(1).rows) - 1)) pins as in $(2)";; \
		1) exit 1;; \
		*) echo "FAIL $(3): diff stopped"; exit 1;; \
	esac )

# $(call derivative_compare,LEF,TILES,LOG): the derivative's hand-off pins
# and tile origins against the base's in HANDOFF_CHECK_DIR
derivative_compare = python3 scripts/derivative_pins.py \
	--base-lef $(HANDOFF_CHECK_DIR)/$(HANDOFF_BASE)/$(HANDOFF_BASE).lef \
	--base-tiles $(HANDOFF_CHECK_DIR)/$(HANDOFF_BASE)/$(HANDOFF_BASE)_tiles.csv \
	--base-order $(HANDOFF_CHECK_DIR)/$(HANDOFF_BASE)/$(HANDOFF_BASE)_pin_order.csv \
	--lef $(1) --tiles $(2) --order $(HANDOFF_CHECK_DIR)/$(HANDOFF_DERIVATIVE)/$(HANDOFF_DERIVATIVE)_pin_order.csv \
	--name "handoff derivative $(HANDOFF_DERIVATIVE)" > $(3) 2>&1

# $(call strip_compare,LEF,TILES,LOG): the 7:1 top's hand-off pins against the
# base's, and its code pins and pin order against its tiles' origins and pins
strip_compare = python3 scripts/strip_pins.py --base-lef $(HANDOFF_CHECK_DIR)/$(HANDOFF_BASE)/$(HANDOFF_BASE).lef \
	--lef $(1) --tiles $(2) --tile-lef $(HANDOFF_CHECK_DIR)/$(HANDOFF_STRIP_TILE)/$(HANDOFF_STRIP_TILE).lef \
	--pitch $(HANDOFF_STRIP_PITCH) --order $(HANDOFF_CHECK_DIR)/$(HANDOFF_STRIP)/$(HANDOFF_STRIP)_pin_order.csv \
	--name "$(HANDOFF_STRIP_CHECK)" > $(3) 2>&1

# $(call netlist_compare,NETLIST,BASE,NAME): PASS when both files hold the same bytes
netlist_compare = ( for file in $(1) $(2); do [ -s $$file ] || { echo "FAIL $(3): $$file is missing or empty"; exit 1; }; done; \
	if difference=$$(cmp $(1) $(2) 2>&1); then echo "PASS $(3): $(1) equals $(2), $$(wc -c < $(1)) bytes"; \
	else echo "FAIL $(3): $${difference:-cmp stopped}"; exit 1; fi )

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
		$(call pin_order_compare,$(HANDOFF_PIN_ORDER),doc/pin_order.csv,handoff pin order); } > $(CHECK_DIR)/handoff_pin_order.log 2>&1; \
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
	start=$$(date +%s); \
	python3 scripts/layout_digest.py compare $(HANDOFF_DERIVATIVE_DIGESTS) $(HANDOFF_CHECK_DIR)/$(HANDOFF_DERIVATIVE) \
		> $(CHECK_DIR)/handoff_derivative_digest.log 2>&1; \
	$(call check_verdict,$(CHECK_DIR)/handoff_derivative_digest.log,handoff $(HANDOFF_DERIVATIVE) against release 3.0); \
	start=$$(date +%s); rm -f $(HANDOFF_STRIP_PIN_ORDER); \
	{ cp $(HANDOFF_CHECK_DIR)/$(HANDOFF_STRIP)/$(HANDOFF_STRIP)_pin_order.csv $(HANDOFF_STRIP_PIN_ORDER) && \
		$(call pin_order_compare,$(HANDOFF_STRIP_PIN_ORDER),$(HANDOFF_STRIP_ORDER),handoff pin order $(HANDOFF_STRIP)); } \
		> $(CHECK_DIR)/handoff_pin_order_s7.log 2>&1; \
	$(call check_verdict,$(CHECK_DIR)/handoff_pin_order_s7.log,handoff pin order $(HANDOFF_STRIP)); \
	start=$$(date +%s); \
	$(call strip_compare,$(HANDOFF_STRIP_LEF),$(HANDOFF_STRIP_TILES),$(CHECK_DIR)/handoff_strip.log); \
	$(call check_verdict,$(CHECK_DIR)/handoff_strip.log,$(HANDOFF_STRIP_CHECK)); \
	$(foreach level,$(HANDOFF_TILES),$(foreach mode,$(HANDOFF_MODES),start=$$(date +%s); \
		$(call handoff_wrap_out,$(HANDOFF_CHECK_DIR)/$(level)/$(level)_$(mode).sdc,$(HANDOFF_WRAP_OUT_MAX_$(level)),handoff wrap_out $(level)_$(mode).sdc) \
			> $(CHECK_DIR)/handoff_wrap_out_$(level)_$(mode).log 2>&1; \
		$(call check_verdict,$(CHECK_DIR)/handoff_wrap_out_$(level)_$(mode).log,handoff wrap_out $(level)_$(mode).sdc);)) \
	$(foreach level,$(HANDOFF_STRIP_TILE) $(HANDOFF_STRIP),start=$$(date +%s); \
		$(call netlist_compare,$(call handoff_synth,$(level)),$(call handoff_synth,$(patsubst %_s7,%,$(level))),handoff netlist $(level)) \
			> $(CHECK_DIR)/handoff_netlist_$(level).log 2>&1; \
		$(call check_verdict,$(CHECK_DIR)/handoff_netlist_$(level).log,handoff netlist $(level));) \
	exit $$failed

# Planted faults: ctrl_in[1] of the tile one M4 track (0.048 um) higher, code_in[5] of the
# base renamed and the base 0.216 um wider, code_out[17] one M5 track east in the pin order,
# and the first point of the tile's GDS one database unit east. On the derivative:
# code_in[40] one M5 track east, ahb_haddr[2] and ahb_haddr[5] swapped, tile 5
# 0.216 um east of its column, and the first point of its GDS one database unit
# east. On the 7:1 product: code_in[40] one M5 track east, ahb_haddr[2] and
# ahb_haddr[5] swapped, tile 5 0.216 um east of its place in the row, code_out[17]
# one M5 track east in the pin order, wrap_out[3] of the tile given the base's
# 446.0 ps, one AND2 of each synthesized netlist turned into an OR2, and the
# top's synthesized netlist missing.
HANDOFF_BAD_TILE = $(CHECK_CASES)/handoff_bad_tile.lef
HANDOFF_BAD_TOP = $(CHECK_CASES)/handoff_bad_top.lef
HANDOFF_BAD_ORDER = $(CHECK_CASES)/handoff_bad_pin_order.csv
HANDOFF_BAD_SHIFTED = $(CHECK_CASES)/handoff_bad_shifted_pin.lef
HANDOFF_BAD_SWAPPED = $(CHECK_CASES)/handoff_bad_swapped_pins.lef
HANDOFF_BAD_TILES = $(CHECK_CASES)/handoff_bad_tiles.csv
HANDOFF_DERIVATIVE_LEF = $(HANDOFF_CHECK_DIR)/$(HANDOFF_DERIVATIVE)/$(HANDOFF_DERIVATIVE).lef
HANDOFF_DERIVATIVE_TILES = $(HANDOFF_CHECK_DIR)/$(HANDOFF_DERIVATIVE)/$(HANDOFF_DERIVATIVE)_tiles.csv
HANDOFF_DERIVATIVE_CHECK = handoff derivative $(HANDOFF_DERIVATIVE)
HANDOFF_BAD_DERIVATIVE = $(CHECK_CASES)/handoff_bad_derivative
HANDOFF_STRIP_SDC = $(HANDOFF_CHECK_DIR)/$(HANDOFF_STRIP_TILE)/$(HANDOFF_STRIP_TILE)_func.sdc
HANDOFF_BAD_STRIP_SHIFTED = $(CHECK_CASES)/handoff_bad_strip_shifted_pin.lef
HANDOFF_BAD_STRIP_SWAPPED = $(CHECK_CASES)/handoff_bad_strip_swapped_pins.lef
HANDOFF_BAD_STRIP_TILES = $(CHECK_CASES)/handoff_bad_strip_tiles.csv
HANDOFF_BAD_STRIP_ORDER = $(CHECK_CASES)/handoff_bad_pin_order_s7.csv
HANDOFF_BAD_WRAP_OUT = $(CHECK_CASES)/handoff_bad_wrap_out.sdc
HANDOFF_MISSING_NETLIST = $(CHECK_CASES)/handoff_missing_netlist.v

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
	$(call pin_order_compare,$(HANDOFF_BAD_ORDER),doc/pin_order.csv,handoff pin order) > $(CHECK_CASES)/handoff_bad_pin_order.log 2>&1; \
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
	bad=$$((bad | failed)); failed=0; \
	rm -rf $(HANDOFF_BAD_DERIVATIVE) && mkdir -p $(HANDOFF_BAD_DERIVATIVE) && \
	cp $(HANDOFF_CHECK_DIR)/$(HANDOFF_DERIVATIVE)/$(HANDOFF_DERIVATIVE).lef $(HANDOFF_CHECK_DIR)/$(HANDOFF_DERIVATIVE)/$(HANDOFF_DERIVATIVE).v \
		$(HANDOFF_BAD_DERIVATIVE)/ && \
	python3 tests/cases/make_bad_gds.py $(HANDOFF_CHECK_DIR)/$(HANDOFF_DERIVATIVE)/$(HANDOFF_DERIVATIVE).gds \
		$(HANDOFF_BAD_DERIVATIVE)/$(HANDOFF_DERIVATIVE).gds \
		|| { echo "FAIL handoff check bad: the derivative's moved point could not be planted"; exit 1; }; \
	python3 scripts/layout_digest.py compare $(HANDOFF_DERIVATIVE_DIGESTS) $(HANDOFF_BAD_DERIVATIVE) \
		> $(CHECK_CASES)/handoff_bad_derivative_digest.log 2>&1; \
	$(call check_expect_failure,$(CHECK_CASES)/handoff_bad_derivative_digest.log,handoff $(HANDOFF_DERIVATIVE) digest on a moved point,\
		'^FAIL digest $(HANDOFF_DERIVATIVE).gds: ' '^PASS digest $(HANDOFF_DERIVATIVE).lef: '); \
	bad=$$((bad | failed)); failed=0; \
	awk '($$1 == "PIN" || $$1 == "END") && $$2 == "code_in[40]" { inside = ($$1 == "PIN") } \
		inside && $$1 == "RECT" { printf "        RECT %.3f %.3f %.3f %.3f ;\n", $$2 + 0.048, $$3, $$4 + 0.048, $$5; moved++; next } \
		{ print } END { exit (moved != 1) }' $(HANDOFF_STRIP_LEF) > $(HANDOFF_BAD_STRIP_SHIFTED) && \
	awk -v first='ahb_haddr[2]' -v second='ahb_haddr[5]' \
		'($$1 == "PIN" || $$1 == "END") && ($$2 == first || $$2 == second) { pin = ($$1 == "PIN") ? $$2 : "" } \
		pin != "" && $$1 == "RECT" { if (NR == FNR) rect[pin] = $$0; else { print rect[pin == first ? second : first]; swapped++; next } } \
		NR != FNR { print } END { exit (swapped != 2) }' $(HANDOFF_STRIP_LEF) $(HANDOFF_STRIP_LEF) > $(HANDOFF_BAD_STRIP_SWAPPED) && \
	awk -F, -v OFS=, '$$1 == 5 { $$3 = sprintf("%.3f", $$3 + 0.216); moved++ } \
		{ print } END { exit (moved != 1) }' $(HANDOFF_STRIP_TILES) > $(HANDOFF_BAD_STRIP_TILES) && \
	awk -F, -v OFS=, '$$1 == "code_out" && $$2 == 17 { $$5 = sprintf("%.3f", $$5 + 0.048); changed++ } \
		{ print } END { exit (changed != 1) }' $(HANDOFF_STRIP_ORDER) > $(HANDOFF_BAD_STRIP_ORDER) && \
	awk '$$1 == "set_output_delay" && / -max / && /[{]wrap_out\[3\][}]/ { $$2 = "446.0000"; changed++ } \
		{ print } END { exit (changed != 1) }' $(HANDOFF_STRIP_SDC) > $(HANDOFF_BAD_WRAP_OUT) && \
	$(foreach level,$(HANDOFF_STRIP_TILE) $(HANDOFF_STRIP),\
		python3 tests/cases/make_bad_netlist.py $(call handoff_synth,$(level)) $(CHECK_CASES)/handoff_bad_netlist_$(level).v &&) \
	rm -f $(HANDOFF_MISSING_NETLIST) \
		|| { echo "FAIL handoff check bad: the 7:1 product's faults could not be planted"; exit 1; }; \
	$(call strip_compare,$(HANDOFF_BAD_STRIP_SHIFTED),$(HANDOFF_STRIP_TILES),$(CHECK_CASES)/handoff_bad_strip_shifted_pin.log); \
	$(call check_expect_failure,$(CHECK_CASES)/handoff_bad_strip_shifted_pin.log,$(HANDOFF_STRIP_CHECK) on a shifted code pin,\
		'^FAIL $(HANDOFF_STRIP_CHECK): pin code_in\[40\] lies .*: 0.048 um east of its place$$' '^PASS $(HANDOFF_STRIP_CHECK): tiles: '); \
	bad=$$((bad | failed)); failed=0; \
	$(call strip_compare,$(HANDOFF_BAD_STRIP_SWAPPED),$(HANDOFF_STRIP_TILES),$(CHECK_CASES)/handoff_bad_strip_swapped_pins.log); \
	$(call check_expect_failure,$(CHECK_CASES)/handoff_bad_strip_swapped_pins.log,$(HANDOFF_STRIP_CHECK) on swapped west pins,\
		'^FAIL $(HANDOFF_STRIP_CHECK): west pin ahb_haddr\[2\] ' '^FAIL $(HANDOFF_STRIP_CHECK): west pin ahb_haddr\[5\] ' \
		'^PASS $(HANDOFF_STRIP_CHECK): code pins: '); \
	bad=$$((bad | failed)); failed=0; \
	$(call strip_compare,$(HANDOFF_STRIP_LEF),$(HANDOFF_BAD_STRIP_TILES),$(CHECK_CASES)/handoff_bad_strip_tiles.log); \
	$(call check_expect_failure,$(CHECK_CASES)/handoff_bad_strip_tiles.log,$(HANDOFF_STRIP_CHECK) on a moved tile,\
		'^FAIL $(HANDOFF_STRIP_CHECK): tile 5 at x ' '^FAIL $(HANDOFF_STRIP_CHECK): tile 6 at x ' \
		'^FAIL $(HANDOFF_STRIP_CHECK): pin code_in\[70\] lies .*: 0.216 um west of its place$$' '^PASS $(HANDOFF_STRIP_CHECK): west: '); \
	bad=$$((bad | failed)); failed=0; \
	$(call pin_order_compare,$(HANDOFF_BAD_STRIP_ORDER),$(HANDOFF_STRIP_ORDER),handoff pin order $(HANDOFF_STRIP)) \
		> $(CHECK_CASES)/handoff_bad_pin_order_s7.log 2>&1; \
	$(call check_expect_failure,$(CHECK_CASES)/handoff_bad_pin_order_s7.log,handoff pin order $(HANDOFF_STRIP) on the bad order,\
		'^FAIL handoff pin order $(HANDOFF_STRIP): $(HANDOFF_STRIP_ORDER) has code_out.17.' \
		'^FAIL handoff pin order $(HANDOFF_STRIP): $(HANDOFF_BAD_STRIP_ORDER) has code_out.17.'); \
	bad=$$((bad | failed)); failed=0; \
	$(call handoff_wrap_out,$(HANDOFF_BAD_WRAP_OUT),$(HANDOFF_WRAP_OUT_MAX_$(HANDOFF_STRIP_TILE)),handoff wrap_out $(HANDOFF_STRIP_TILE)_func.sdc) \
		> $(CHECK_CASES)/handoff_bad_wrap_out.log 2>&1; \
	$(call check_expect_failure,$(CHECK_CASES)/handoff_bad_wrap_out.log,handoff wrap_out $(HANDOFF_STRIP_TILE) on the base's budget,\
		'^FAIL handoff wrap_out $(HANDOFF_STRIP_TILE)_func.sdc: wrap_out\[3\] has a -max output delay of 446.0000. not 444.0$$'); \
	bad=$$((bad | failed)); failed=0; \
	$(foreach level,$(HANDOFF_STRIP_TILE) $(HANDOFF_STRIP),\
		$(call netlist_compare,$(CHECK_CASES)/handoff_bad_netlist_$(level).v,$(call handoff_synth,$(patsubst %_s7,%,$(level))),handoff netlist $(level)) \
			> $(CHECK_CASES)/handoff_bad_netlist_$(level).log 2>&1; \
		$(call check_expect_failure,$(CHECK_CASES)/handoff_bad_netlist_$(level).log,handoff netlist $(level) on a changed line,\
			'^FAIL handoff netlist $(level): .* differ: byte [0-9]+. line [0-9]+$$'); \
		bad=$$((bad | failed)); failed=0;) \
	$(call netlist_compare,$(HANDOFF_MISSING_NETLIST),$(call handoff_synth,$(HANDOFF_BASE)),handoff netlist $(HANDOFF_STRIP)) \
		> $(CHECK_CASES)/handoff_missing_netlist.log 2>&1; \
	$(call check_expect_failure,$(CHECK_CASES)/handoff_missing_netlist.log,handoff netlist $(HANDOFF_STRIP) on a missing netlist,\
		'^FAIL handoff netlist $(HANDOFF_STRIP): $(HANDOFF_MISSING_NETLIST) is missing or empty$$'); \
	exit $$((bad | failed))
