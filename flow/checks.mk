include $(TOOLS_DIR)/checks.mk

# TOP=dpd_top_c512 checks the long-capture product, with the same tile, and
# TOP=dpd_top_s7 the base on the 7:1 strip, with that strip's tile; each keeps
# its logs apart from the base's
TOP ?= dpd_top
CHECK_PRODUCT := $(TOP)
CHECK_MODULE := $(if $(filter dpd_top_s7,$(CHECK_PRODUCT)),dpd_top,$(CHECK_PRODUCT))
CHECK_DIR := $(BUILD_DIR)/checks$(if $(filter-out dpd_top,$(CHECK_PRODUCT)),/$(CHECK_PRODUCT))
CHECK_CASES := $(CHECK_DIR)/cases

# the levels' final products; CORNER in a parasitics file's name stands for SS or FF
CHECK_TILE_BUILD := $(BUILD_DIR)/$(TILE_LEVEL)
CHECK_TOP_BUILD := $(BUILD_DIR)/$(CHECK_PRODUCT)
CHECK_TILE_NETLIST ?= $(CHECK_TILE_BUILD)/final/dpd_tile.v
CHECK_TILE_DEF ?= $(CHECK_TILE_BUILD)/final/dpd_tile.def
CHECK_TILE_LEF ?= $(CHECK_TILE_BUILD)/views/dpd_tile.lef
CHECK_TILE_SPEF ?= $(CHECK_TILE_BUILD)/views/dpd_tile_CORNER.spef
CHECK_TOP_NETLIST ?= $(CHECK_TOP_BUILD)/views/$(CHECK_PRODUCT).v
CHECK_TOP_DEF ?= $(CHECK_TOP_BUILD)/final/$(CHECK_PRODUCT).def
CHECK_TOP_SPEF ?= $(CHECK_TOP_BUILD)/views/$(CHECK_PRODUCT)_CORNER.spef
CHECK_TILE_SYNTH ?= $(CHECK_TILE_BUILD)/synth/dpd_tile.v
CHECK_TOP_SYNTH ?= $(CHECK_TOP_BUILD)/synth/$(CHECK_PRODUCT).v

# what the product changes: its define, its SRAM count (the banks and the
# captures) and, for the benches in tb/ that name dpd_top, a stand-in of that
# name around the product's top
ifneq ($(filter dpd_top dpd_top_s7,$(CHECK_PRODUCT)),)
CHECK_DEFINES :=
CHECK_SRAMS := 4
CHECK_STAND_IN :=
CHECK_SCOPE := dut
else ifeq ($(CHECK_PRODUCT),dpd_top_c512)
CHECK_DEFINES := DPD_TOP_C512
CHECK_SRAMS := 6
CHECK_STAND_IN := tests/sim/dpd_top_stand_in.sv
CHECK_SCOPE := dut.u_product
else ifneq ($(filter check% memory-%,$(MAKECMDGOALS)),)
$(error the checks know the products dpd_top, dpd_top_c512 and dpd_top_s7, not $(CHECK_PRODUCT))
endif

# kit views: the tile's cells at a corner and the memories' single view
CHECK_MEMORIES := fakeregfile_128x64 fakeram7_256x256 fakeram_256x64
CHECK_MEMORY_LIBS := $(foreach memory,$(CHECK_MEMORIES),$(ASAP7_LIB_DIR)/$(memory).lib)
CHECK_MEMORY_LEFS := $(foreach memory,$(CHECK_MEMORIES),$(ASAP7_DIR)/lef/$(memory).lef)
CHECK_MEMORY_MODELS := $(foreach memory,$(CHECK_MEMORIES),macros/$(memory).sv)
check_libs = $(subst _SS_,_$(1)_,$(TILE_LIBS)) $(CHECK_MEMORY_LIBS)

# After a command, $(call check_verdict,LOG,NAME) prints the log's verdict lines and
# sets failed. A run that stops without a FAIL line, or ends without a PASS
# line, fails too.
check_verdict = status=$$?; grep -E '^(PASS|FAIL|INFO) ' $(1); \
	if grep -q '^FAIL ' $(1); then status=1; fi; \
	if [ $$status -ne 0 ] && ! grep -q '^FAIL ' $(1); then echo "FAIL $(2): stopped with exit $$status, see $(1)"; fi; \
	if [ $$status -eq 0 ] && ! grep -q '^PASS ' $(1); then echo "FAIL $(2): no verdict, see $(1)"; status=1; fi; \
	echo "INFO $(2): $$(($$(date +%s) - start)) s"; \
	[ $$status -eq 0 ] || failed=1

# After a check on a bad input, $(call check_expect_failure,LOG,NAME,PATTERNS) passes
# only if the check failed and named each planted fault.
check_expect_failure = status=$$?; grep -E '^(PASS|FAIL) ' $(1); \
	if [ $$status -eq 0 ]; then echo "FAIL $(2): the check passed a bad input"; failed=1; fi; \
	for pattern in $(3); do \
		grep -qE "$$pattern" $(1) || { echo "FAIL $(2): no line for the planted fault $$pattern"; failed=1; }; \
	done; \
	[ $$failed -eq 1 ] || echo "PASS $(2): the check failed on the bad input, as it must"

.PHONY: checks checks-bad
checks: check-channels check-budgets check-flat-timing check-scan-enable check-scan check-memory-scan check-reset check-scan-ends check-spares
checks-bad: check-channels-bad check-budgets-bad check-flat-timing-bad check-scan-enable-bad check-scan-bad check-memory-scan-bad check-reset-bad check-scan-ends-bad check-spares-bad

# channels between the tiles
.PHONY: check-channels check-channels-bad
check-channels:
	@mkdir -p $(CHECK_DIR); failed=0; start=$$(date +%s); \
	python3 scripts/check_channels.py --def $(CHECK_TOP_DEF) --lef $(CHECK_TILE_LEF) > $(CHECK_DIR)/channels.log 2>&1; \
	$(call check_verdict,$(CHECK_DIR)/channels.log,channels); exit $$failed

check-channels-bad:
	@mkdir -p $(CHECK_CASES); failed=0; start=$$(date +%s); \
	python3 tests/cases/make_channel_cases.py $(CHECK_CASES)/channels_good && \
	python3 tests/cases/make_channel_cases.py --bad $(CHECK_CASES)/channels_bad || exit 1; \
	python3 scripts/check_channels.py --def $(CHECK_CASES)/channels_good/dpd_top.def \
		--lef $(CHECK_CASES)/channels_good/dpd_tile.lef > $(CHECK_CASES)/channels_good.log 2>&1; \
	$(call check_verdict,$(CHECK_CASES)/channels_good.log,channels on the good row); \
	python3 scripts/check_channels.py --def $(CHECK_CASES)/channels_bad/dpd_top.def \
		--lef $(CHECK_CASES)/channels_bad/dpd_tile.lef > $(CHECK_CASES)/channels_bad.log 2>&1; \
	$(call check_expect_failure,$(CHECK_CASES)/channels_bad.log,channels on the bad row,\
		'^FAIL channel width: ' '^FAIL pin offsets: .*capt_out\[5\]' \
		'^FAIL crossing nets join .*ctrl_out\[1\] to .*spare_buffer/A' '^FAIL routed length .*coef_out\[3\]'); \
	exit $$failed

# SLVT share, hold buffers and the tile's starting utilisation
CHECK_BUDGET_LEFS := $(TILE_LEFS) $(CHECK_MEMORY_LEFS) $(CHECK_TILE_LEF)

.PHONY: check-budgets check-budgets-bad
check-budgets:
	@mkdir -p $(CHECK_DIR); failed=0; start=$$(date +%s); \
	python3 scripts/check_budgets.py --level tile=$(CHECK_TILE_DEF) --level top=$(CHECK_TOP_DEF) \
		--lef $(CHECK_BUDGET_LEFS) --netlist $(CHECK_TILE_SYNTH) --tile-def $(CHECK_TILE_DEF) \
		--settings $(firstword $(TILE_SETTINGS)) > $(CHECK_DIR)/budgets.log 2>&1; \
	$(call check_verdict,$(CHECK_DIR)/budgets.log,budgets); exit $$failed

check-budgets-bad:
	@mkdir -p $(CHECK_CASES); failed=0; start=$$(date +%s); \
	python3 tests/cases/make_budget_cases.py $(CHECK_CASES)/budgets_good && \
	python3 tests/cases/make_budget_cases.py --bad $(CHECK_CASES)/budgets_bad || exit 1; \
	for case in good bad; do \
		python3 scripts/check_budgets.py --level tile=$(CHECK_CASES)/budgets_$$case/dpd_tile.def --lef $(TILE_LEFS) \
			--netlist $(CHECK_CASES)/budgets_$$case/dpd_tile.v --tile-def $(CHECK_CASES)/budgets_$$case/dpd_tile.def \
			--settings $(firstword $(TILE_SETTINGS)) > $(CHECK_CASES)/budgets_$$case.log 2>&1; \
		if [ $$case = good ]; then \
			$(call check_verdict,$(CHECK_CASES)/budgets_good.log,budgets on the good tile); \
		else \
			$(call check_expect_failure,$(CHECK_CASES)/budgets_bad.log,budgets on the bad tile,\
				'^FAIL SLVT share ' '^FAIL hold buffers ' '^FAIL starting utilisation '); \
		fi; \
	done; exit $$failed

# spare cells: count, area share, wiring, tie routing, places and reach at each level
CHECK_SPARE_GROUPS_TILE := 30
CHECK_SPARE_GROUPS_TOP := 16
CHECK_SPARE_SINGLES := dff nand2 nor2 buf aoi22 oai22 xor2 xnor2 ao22 tiehi tielo
CHECK_SPARE_KINDS := $(CHECK_SPARE_SINGLES) inv
CHECK_SPARE_ARGS_tile = --level tile --groups $(CHECK_SPARE_GROUPS_TILE) --lef $(TILE_LEFS)
# after a metal change, CHECK_SPARE_USED_top names the spares that it took
CHECK_SPARE_USED_top ?=
CHECK_SPARE_ARGS_top = --level top --groups $(CHECK_SPARE_GROUPS_TOP) --lef $(TOP_LEFS) $(CHECK_TILE_LEF) \
	--strip flow/strip.tcl $(if $(CHECK_SPARE_USED_top),--used $(CHECK_SPARE_USED_top))
CHECK_SPARE_DEF_tile = $(CHECK_TILE_DEF)
CHECK_SPARE_DEF_top = $(CHECK_TOP_DEF)
# cell views for the bad layouts that take wiring off a pin
CHECK_SPARE_CELLS_tile = $(foreach lef,$(TILE_LEFS),--lef $(lef))
CHECK_SPARE_CELLS_top = $(foreach lef,$(TOP_LEFS),--lef $(lef))

.PHONY: check-spares check-spares-bad
check-spares:
	@mkdir -p $(CHECK_DIR); failed=0; start=$$(date +%s); \
	python3 scripts/check_spares.py $(CHECK_SPARE_ARGS_tile) --def $(CHECK_TILE_DEF) > $(CHECK_DIR)/spares_tile.log 2>&1; \
	$(call check_verdict,$(CHECK_DIR)/spares_tile.log,spares tile); \
	start=$$(date +%s); \
	python3 scripts/check_spares.py $(CHECK_SPARE_ARGS_top) --def $(CHECK_TOP_DEF) > $(CHECK_DIR)/spares_top.log 2>&1; \
	$(call check_verdict,$(CHECK_DIR)/spares_top.log,spares top); exit $$failed

# $(call spare_bad_case,NAME,LEVEL,FAULT AND OPTIONS,DESCRIPTION,PATTERNS)
spare_bad_case = failed=0; \
	python3 tests/cases/make_bad_spares.py $(3) $(CHECK_SPARE_DEF_$(2)) $(CHECK_CASES)/spares_$(1).def \
		|| { echo "FAIL spares $(1): no bad layout"; bad=1; }; \
	python3 scripts/check_spares.py $(CHECK_SPARE_ARGS_$(2)) --def $(CHECK_CASES)/spares_$(1).def \
		> $(CHECK_CASES)/spares_$(1).log 2>&1; \
	$(call check_expect_failure,$(CHECK_CASES)/spares_$(1).log,spares on $(4),$(5)); \
	[ $$failed -eq 0 ] || bad=1

# the whole microns of the tile's east edge, where the moved column leaves the worst reach
CHECK_TILE_EAST := $(if $(filter dpd_tile_s7,$(TILE_LEVEL)),45,37)

# one planted fault a layout; a comma or an opening parenthesis in a pattern
# is spelt as a variable, since call would split or nest the pattern there
CHECK_COMMA := ,
CHECK_PAREN := (

check-spares-bad:
	@mkdir -p $(CHECK_CASES); bad=0; \
	$(call spare_bad_case,delete,tile,delete --group 07,the tile without group 07,\
		$(foreach kind,$(CHECK_SPARE_SINGLES),"^FAIL spare count tile $(kind): $$(($(CHECK_SPARE_GROUPS_TILE) - 1)) of $(CHECK_SPARE_GROUPS_TILE) ") \
		"^FAIL spare count tile inv: $$((2 * $(CHECK_SPARE_GROUPS_TILE) - 2)) of $$((2 * $(CHECK_SPARE_GROUPS_TILE))) " \
		'^FAIL spare groups tile: .* missing 07$$'); \
	$(call spare_bad_case,column,tile,column,the tile with its east column on the middle one,\
		$(foreach kind,$(CHECK_SPARE_KINDS),'^FAIL spare reach tile $(kind): worst [0-9.]+ um$(CHECK_COMMA) .* at [$(CHECK_PAREN)]$(CHECK_TILE_EAST)[.]')); \
	$(call spare_bad_case,input,tile,input --pin spare_05_nand2/A,the tile with a spare input on a functional net,\
		'^FAIL spare inputs tile: .*spare_05_nand2/A on [^ ]+$(CHECK_COMMA) not spare_05_high' \
		'^FAIL spare nets tile: .*first net [^ ]+ reaches spare_05_nand2/A'); \
	$(call spare_bad_case,clock,tile,clock --pin spare_05_dff/CLK,the tile with a spare flop on a clock leaf,\
		'^FAIL spare inputs tile: .*spare_05_dff/CLK on [^ ]+$(CHECK_COMMA) not spare_05_low' \
		'^FAIL spare nets tile: .*clock net [^ ]+ reaches spare_05_dff/CLK'); \
	$(call spare_bad_case,branch,tile,branch --pin spare_05_nand2/A $(CHECK_SPARE_CELLS_tile),the tile with the wiring to a spare input taken out,\
		'^FAIL spare tie routing tile: .* routed; 1 with no wire or via of spare_05_high on the pin [(]spare_05_nand2/A[)]$$' \
		'^  unrouted spare_05_nand2/A with no wire or via of spare_05_high on the pin$$'); \
	$(call spare_bad_case,tie_cut,tile,branch --pin spare_05_tiehi/H $(CHECK_SPARE_CELLS_tile),the tile with the wiring to a tie output taken out,\
		'^FAIL spare tie routing tile: .* routed; 13 on a piece of spare_05_high apart from its tie cell ' \
		'^  unrouted spare_05_xnor2/B on a piece of spare_05_high apart from its tie cell$$'); \
	$(call spare_bad_case,top,top,delete --group 07,the top without group 07,\
		$(foreach kind,$(CHECK_SPARE_SINGLES),"^FAIL spare count top $(kind): $$(($(CHECK_SPARE_GROUPS_TOP) - 1)) of $(CHECK_SPARE_GROUPS_TOP) ") \
		"^FAIL spare count top inv: $$((2 * $(CHECK_SPARE_GROUPS_TOP) - 2)) of $$((2 * $(CHECK_SPARE_GROUPS_TOP))) " \
		'^FAIL spare groups top: .* missing 07$$'); \
	$(call spare_bad_case,outside,top,outside,the top with a logic cell a tile pitch east of tile 0,\
		'^FAIL spare reach top outside the logic area: .* 1 beyond it; '); \
	$(call spare_bad_case,top_branch,top,branch --pin spare_03_dff/CLK $(CHECK_SPARE_CELLS_top),the top with the wiring to a spare clock pin taken out,\
		'^FAIL spare tie routing top: .* routed; 1 with no wire or via of spare_03_low on the pin [(]spare_03_dff/CLK[)]$$' \
		'^  unrouted spare_03_dff/CLK with no wire or via of spare_03_low on the pin$$'); \
	$(call spare_bad_case,top_unrouted,top,unrouted --net spare_12_low,the top with a tie net's routing taken out,\
		'^FAIL spare tie routing top: .* 31 of 32 tie nets routed; 14 on spare_12_low$(CHECK_COMMA) which is not routed ' \
		'^  unrouted spare_12_xor2/B on spare_12_low$(CHECK_COMMA) which is not routed$$'); \
	$(if $(CHECK_SPARE_USED_top),$(spare_used_bad_case)) \
	exit $$bad

# the metal change's list with its first spare left off, which the tie rules must then catch
spare_used_bad_case = failed=0; spare=$$(head -1 $(CHECK_SPARE_USED_top)); \
	sed 1d $(CHECK_SPARE_USED_top) > $(CHECK_CASES)/spares_used.txt; \
	python3 scripts/check_spares.py $(subst --used $(CHECK_SPARE_USED_top),--used $(CHECK_CASES)/spares_used.txt,$(CHECK_SPARE_ARGS_top)) \
		--def $(CHECK_TOP_DEF) > $(CHECK_CASES)/spares_used.log 2>&1; \
	$(call check_expect_failure,$(CHECK_CASES)/spares_used.log,spares with a used spare left off the list,\
		"^FAIL spare inputs top: .*$$spare/[A-Z0-9]+ on [^ ]+$(CHECK_COMMA) not spare_" "^FAIL spare outputs top: .*$$spare/Y drives "); \
	[ $$failed -eq 0 ] || bad=1; failed=0; \
	{ cat $(CHECK_SPARE_USED_top); echo spare_00_nor2; echo no_such_spare; } > $(CHECK_CASES)/spares_listed.txt; \
	python3 scripts/check_spares.py $(subst --used $(CHECK_SPARE_USED_top),--used $(CHECK_CASES)/spares_listed.txt,$(CHECK_SPARE_ARGS_top)) \
		--def $(CHECK_TOP_DEF) > $(CHECK_CASES)/spares_listed.log 2>&1; \
	$(call check_expect_failure,$(CHECK_CASES)/spares_listed.log,spares with an unused spare and a stranger on the list,\
		"^FAIL spare used top spare_00_nor2: listed as used but still on its ties" "^FAIL spares used top: .*not spares: no_such_spare"); \
	[ $$failed -eq 0 ] || bad=1;

# scan_en switching in shift, with the tester's delay after either clock, at SS and FF
CHECK_SCAN_ENABLE := $(CHECK_DIR)/scan_enable

# $(call scan_enable_timing,CORNER,TESTER DELAY,LOG[,TOP NETLIST])
scan_enable_timing = CHECK_CORNER=$(1) CHECK_LIBS="$(call check_libs,$(1))" CHECK_SDC=constraints/dpd_top_shift.sdc \
	CHECK_DESIGN=$(CHECK_MODULE) CHECK_MEMORIES=$(CHECK_SRAMS) CHECK_TOP_NETLIST=$(or $(4),$(CHECK_TOP_NETLIST)) CHECK_TILE_NETLIST=$(CHECK_TILE_NETLIST) \
	CHECK_TOP_SPEF=$(subst CORNER,$(1),$(CHECK_TOP_SPEF)) CHECK_TILE_SPEF=$(subst CORNER,$(1),$(CHECK_TILE_SPEF)) \
	CHECK_TESTER_DELAY=$(2) $(CHECK_PNR_CMD) scripts/check_scan_enable.tcl > $(3) 2>&1

.PHONY: check-scan-enable check-scan-enable-bad
check-scan-enable:
	@mkdir -p $(CHECK_SCAN_ENABLE); failed=0; \
	for corner in SS FF; do \
		start=$$(date +%s); \
		$(call scan_enable_timing,$${corner},2000,$(CHECK_SCAN_ENABLE)/$${corner}.log); \
		$(call check_verdict,$(CHECK_SCAN_ENABLE)/$$corner.log,scan enable $$corner); \
	done; exit $$failed

# a tester that switches scan_en 9.9 ns after the clock, 0.1 ns before the next edge
check-scan-enable-bad:
	@mkdir -p $(CHECK_SCAN_ENABLE) $(CHECK_CASES); failed=0; bad=0; \
	$(call scan_enable_timing,SS,9900,$(CHECK_CASES)/scan_enable_bad.log); \
	$(call check_expect_failure,$(CHECK_CASES)/scan_enable_bad.log,scan enable with a late tester,\
		'^FAIL scan enable SS setup to the memory enables and gates' '^FAIL scan enable SS setup to every endpoint'); \
	[ $$failed -eq 0 ] || bad=1; \
	$(if $(filter dpd_top_c512,$(CHECK_PRODUCT)),$(scan_enable_second_case)) \
	exit $$bad

# the long-capture product with its second code capture's enable pin and
# clock gate on the wrapper's register alone, which scan_en then no longer reaches
scan_enable_second_case = failed=0; \
	python3 tests/cases/make_old_memory_netlist.py --wrapper high_half.u_code_capture $(CHECK_TOP_NETLIST) \
		$(CHECK_CASES)/scan_enable_second_top.v > $(CHECK_CASES)/scan_enable_second.log 2>&1 \
		|| { cat $(CHECK_CASES)/scan_enable_second.log; exit 1; }; \
	$(call scan_enable_timing,SS,2000,$(CHECK_CASES)/scan_enable_second.log,$(CHECK_CASES)/scan_enable_second_top.v); \
	$(call check_expect_failure,$(CHECK_CASES)/scan_enable_second.log,scan enable with the second code capture ungated,\
		'^FAIL scan enable SS: 2 of 16 memory pins on no path from scan_en: high_half[.]u_code_capture[.]u_macro/ce_in$(CHECK_COMMA) high_half[.]u_code_capture[.]u_gate[.]u_cell/ENA$$'); \
	[ $$failed -eq 0 ] || bad=1;

# flat timing of the array, one mode and corner a session: setup at SS, hold at SS and FF
CHECK_TIMING := $(CHECK_DIR)/flat_timing
CHECK_SESSIONS := func:SS func:FF shift:SS shift:FF

# $(call flat_timing,MODE,CORNER,SDC,LOG)
flat_timing = CHECK_MODE=$(1) CHECK_CORNER=$(2) CHECK_LIBS="$(call check_libs,$(2))" CHECK_SDC=$(strip $(3)) \
	CHECK_DESIGN=$(CHECK_MODULE) CHECK_TOP_NETLIST=$(CHECK_TOP_NETLIST) CHECK_TILE_NETLIST=$(CHECK_TILE_NETLIST) \
	CHECK_TOP_SPEF=$(if $(filter none,$(CHECK_TOP_SPEF)),none,$(subst CORNER,$(2),$(CHECK_TOP_SPEF))) \
	CHECK_TILE_SPEF=$(subst CORNER,$(2),$(CHECK_TILE_SPEF)) \
	$(CHECK_PNR_CMD) scripts/check_flat_timing.tcl > $(strip $(4)) 2>&1

# $(call flat_session,MODE CORNER)
flat_session = start=$$(date +%s); \
	$(call flat_timing,$(word 1,$(1)),$(word 2,$(1)),constraints/dpd_top_$(word 1,$(1)).sdc,$(CHECK_TIMING)/$(word 1,$(1))_$(word 2,$(1)).log); \
	$(call check_verdict,$(CHECK_TIMING)/$(word 1,$(1))_$(word 2,$(1)).log,flat timing $(word 1,$(1)) $(word 2,$(1)))

.PHONY: check-flat-timing check-flat-timing-bad
check-flat-timing:
	@mkdir -p $(CHECK_TIMING); failed=0; \
	$(foreach session,$(CHECK_SESSIONS),$(call flat_session,$(subst :, ,$(session)));) \
	exit $$failed

# a clock period of 400 ps, 300 ps of hold uncertainty, 700 ps of source
# latency, every cell of tile 15 three times as slow, and one control hop untimed
CHECK_BAD_TIMING := 'set_clock_uncertainty -hold 300 [get_clocks clk]' \
	'set_false_path -through [get_pins {tile\[3\].u_tile/ctrl_in\[1\]}]' \
	'set_clock_latency -source 700 [get_clocks clk]' \
	'set_timing_derate -early -cell_delay 3.0 [get_cells {tile\[15\].u_tile/*}]' \
	'set_timing_derate -late -cell_delay 3.0 [get_cells {tile\[15\].u_tile/*}]'

check-flat-timing-bad:
	@mkdir -p $(CHECK_CASES); failed=0; \
	sed -e 's/^set clk_period 833.33$$/set clk_period 400/' constraints/dpd_top_func.sdc > $(CHECK_CASES)/timing_bad.sdc; \
	printf '%s\n' $(CHECK_BAD_TIMING) >> $(CHECK_CASES)/timing_bad.sdc; \
	grep -q '^set clk_period 400$$' $(CHECK_CASES)/timing_bad.sdc || { echo "FAIL flat timing bad: period not found"; exit 1; }; \
	$(call flat_timing,func,SS,$(CHECK_CASES)/timing_bad.sdc,$(CHECK_CASES)/timing_bad.log); \
	$(call check_expect_failure,$(CHECK_CASES)/timing_bad.log,flat timing under bad constraints,\
		'^FAIL setup func SS capt' '^FAIL hold func SS hist' '^FAIL setup func SS wrap:' '^FAIL insertion func SS' \
		'^FAIL skew func SS' '^FAIL wrap registers func SS' '^FAIL port registers func SS' \
		'^FAIL setup func SS ctrl: 1 of 45 receiving pins on no timed path' '^FAIL hold func SS every path'); \
	exit $$failed

# scan: each chain traced in the router, then flushed in the simulator with the kit's cell models
CHECK_SCAN := $(CHECK_DIR)/scan
CHECK_CELLS := $(CHECK_DIR)/cells

$(CHECK_CELLS)/cells.f: tests/sim/cell_models.py
	python3 tests/sim/cell_models.py $(ASAP7_DIR)/verilog/stdcell $(@D)

# spare flops, on no chain: 30 in each tile, and 16 of the top's own with the 16 tiles' 480
CHECK_TILE_SPARE_FLOPS := 30
CHECK_TOP_SPARE_FLOPS := 496

# $(call scan_check,NAME,TOP,CHAINS,FLOPS WITHOUT SCAN,SPARE FLOPS,NETLISTS,MODELS,DEFINES)
scan_check = start=$$(date +%s); \
	CHECK_LIBS="$(call check_libs,SS)" CHECK_NETLISTS="$(6)" CHECK_TOP=$(2) CHECK_CHAINS=$(3) CHECK_PLAIN_FLOPS=$(4) \
	CHECK_SPARE_FLOPS=$(5) CHECK_TABLE=$(CHECK_SCAN)/$(1)_chains.txt $(CHECK_PNR_CMD) scripts/trace_scan_chains.tcl \
	> $(CHECK_SCAN)/$(1)_trace.log 2>&1; \
	$(call check_verdict,$(CHECK_SCAN)/$(1)_trace.log,scan trace $(1)); \
	start=$$(date +%s); \
	{ cat $(CHECK_CELLS)/cells.f; printf '%s\n' $(7) $(6) tb/scan_flush_tb.sv; } > $(CHECK_SCAN)/$(1).f; \
	$(call check_sim,$(CHECK_SCAN)/$(1).f,scan_flush_tb,$(8),,chains=$(CHECK_SCAN)/$(1)_chains.txt) \
		> $(CHECK_SCAN)/$(1)_flush.log 2>&1; \
	$(call check_verdict,$(CHECK_SCAN)/$(1)_flush.log,scan flush $(1))

.PHONY: check-scan check-scan-tile check-scan-top check-scan-bad
check-scan: check-scan-tile check-scan-top

check-scan-tile: $(CHECK_CELLS)/cells.f
	@mkdir -p $(CHECK_SCAN); failed=0; \
	$(call scan_check,tile,dpd_tile,16,0,$(CHECK_TILE_SPARE_FLOPS),$(CHECK_TILE_NETLIST)); exit $$failed

# the top's reset synchronisers are its only flops without scan
check-scan-top: $(CHECK_CELLS)/cells.f
	@mkdir -p $(CHECK_SCAN); failed=0; \
	$(call scan_check,top,$(CHECK_MODULE),18,4,$(CHECK_TOP_SPARE_FLOPS),$(CHECK_TILE_NETLIST) $(CHECK_TOP_NETLIST),$(CHECK_MEMORY_MODELS) $(CHECK_STAND_IN),SCAN_TOP); \
	exit $$failed

check-scan-bad: $(CHECK_CELLS)/cells.f
	@mkdir -p $(CHECK_SCAN) $(CHECK_CASES); failed=0; \
	python3 tests/cases/make_bad_scan_netlist.py $(CHECK_TILE_NETLIST) $(CHECK_CASES)/scan_bad_tile.v || exit 1; \
	{ $(call scan_check,bad,dpd_tile,16,0,$(CHECK_TILE_SPARE_FLOPS),$(CHECK_CASES)/scan_bad_tile.v); } > /dev/null; \
	cat $(CHECK_SCAN)/bad_trace.log $(CHECK_SCAN)/bad_flush.log > $(CHECK_CASES)/scan_bad.log; \
	check_failed=$$failed; failed=0; (exit $$check_failed); \
	$(call check_expect_failure,$(CHECK_CASES)/scan_bad.log,scan check on the bad tile,\
		'^FAIL scan chain [0-9]+: open after' '^FAIL scan flush chain [0-9]+: [0-9]+ flops.* bits wrong' \
		'^FAIL scan flush chain [0-9]+: not in the chain table' \
		'^FAIL spare flops on no chain: [0-9]+ \(expected $(CHECK_TILE_SPARE_FLOPS)\)'); \
	exit $$failed

# memories idle in shift: the top's final netlist filled, shifted with random
# bits and read back, with the macros' clock and enable pins watched in shift
CHECK_MEMORY := $(CHECK_DIR)/memory

# $(call memory_scan_check,NAME,TOP NETLIST)
memory_scan_check = start=$$(date +%s); \
	CHECK_LIBS="$(call check_libs,SS)" CHECK_NETLISTS="$(CHECK_TILE_NETLIST) $(2)" CHECK_TOP=$(CHECK_MODULE) CHECK_CHAINS=18 \
	CHECK_PLAIN_FLOPS=4 CHECK_SPARE_FLOPS=$(CHECK_TOP_SPARE_FLOPS) CHECK_TABLE=$(CHECK_MEMORY)/$(1)_chains.txt $(CHECK_PNR_CMD) scripts/trace_scan_chains.tcl \
	> $(CHECK_MEMORY)/$(1)_trace.log 2>&1; \
	$(call check_verdict,$(CHECK_MEMORY)/$(1)_trace.log,memory scan trace $(1)); \
	start=$$(date +%s); \
	{ cat $(CHECK_CELLS)/cells.f; printf '%s\n' $(CHECK_MEMORY_MODELS) $(CHECK_TILE_NETLIST) $(2) tests/bench/memory_scan_tb.sv; } \
		> $(CHECK_MEMORY)/$(1).f; \
	$(call check_sim,$(CHECK_MEMORY)/$(1).f,memory_scan_tb,$(CHECK_DEFINES),,chains=$(CHECK_MEMORY)/$(1)_chains.txt) \
		> $(CHECK_MEMORY)/$(1)_sim.log 2>&1; \
	$(call check_verdict,$(CHECK_MEMORY)/$(1)_sim.log,memory scan $(1))

.PHONY: check-memory-scan check-memory-scan-bad
check-memory-scan: $(CHECK_CELLS)/cells.f
	@mkdir -p $(CHECK_MEMORY); failed=0; \
	$(call memory_scan_check,top,$(CHECK_TOP_NETLIST)); exit $$failed

# release 2.0's ports: each enable pin and clock gate on the wrapper's register alone
CHECK_MEMORY_FAULTS_both := '^FAIL memory scan: in shift: bank 0 write clock pin changed' \
	'^FAIL memory scan: in shift: bank 1 read enable pin not low' \
	'^FAIL memory scan: in shift: code capture clock pin changed' \
	'^FAIL memory scan: in shift: ADC capture enable pin not low' \
	'^FAIL memory scan: after the shift: (bank [01]|code capture|ADC capture) word'

# the clock gates alone on the register, the enable pins kept
CHECK_MEMORY_FAULTS_gates := '^FAIL memory scan: in shift: bank 0 write clock pin changed' \
	'^FAIL memory scan: in shift: bank 0 read clock pin changed' \
	'^FAIL memory scan: in shift: bank 1 write clock pin changed' \
	'^FAIL memory scan: in shift: bank 1 read clock pin changed' \
	'^FAIL memory scan: in shift: code capture clock pin changed' \
	'^FAIL memory scan: in shift: ADC capture clock pin changed'
CHECK_MEMORY_ABSENT_gates := '^FAIL memory scan: .* enable pin not low' '^FAIL memory scan: after the shift: '

# the enable pins alone on the register, the clock gates kept
CHECK_MEMORY_FAULTS_pins := '^FAIL memory scan: in shift: bank 0 write enable pin not low' \
	'^FAIL memory scan: in shift: bank 0 read enable pin not low' \
	'^FAIL memory scan: in shift: bank 1 write enable pin not low' \
	'^FAIL memory scan: in shift: bank 1 read enable pin not low' \
	'^FAIL memory scan: in shift: code capture enable pin not low' \
	'^FAIL memory scan: in shift: ADC capture enable pin not low'
CHECK_MEMORY_ABSENT_pins := '^FAIL memory scan: .* clock pin changed' '^FAIL memory scan: after the shift: '

# the long-capture product's second code capture alone, both its enable pin and its clock gate
CHECK_MEMORY_FAULTS_second := '^FAIL memory scan: in shift: second code capture clock pin changed' \
	'^FAIL memory scan: in shift: second code capture enable pin not low' \
	'^FAIL memory scan: after the shift: second code capture word'
CHECK_MEMORY_ABSENT_second := '^FAIL memory scan: [a-z ]+: (bank|code capture|ADC capture|second ADC capture)'

CHECK_MEMORY_OPTIONS_both := --rewire both
CHECK_MEMORY_OPTIONS_gates := --rewire gates
CHECK_MEMORY_OPTIONS_pins := --rewire pins
CHECK_MEMORY_OPTIONS_second := --rewire both --wrapper high_half.u_code_capture

# $(call memory_scan_bad,CASE,WHAT): the check on a netlist with the ports of CASE moved back
# must fail with every fault of CHECK_MEMORY_FAULTS_CASE and none of CHECK_MEMORY_ABSENT_CASE
memory_scan_bad = failed=0; \
	python3 tests/cases/make_old_memory_netlist.py $(CHECK_MEMORY_OPTIONS_$(1)) $(CHECK_TOP_NETLIST) \
		$(CHECK_CASES)/memory_old_$(1)_top.v > $(CHECK_CASES)/memory_old_$(1).log 2>&1 \
		|| { cat $(CHECK_CASES)/memory_old_$(1).log; exit 1; }; \
	{ $(call memory_scan_check,bad_$(1),$(CHECK_CASES)/memory_old_$(1)_top.v); } > /dev/null; \
	cat $(CHECK_MEMORY)/bad_$(1)_trace.log $(CHECK_MEMORY)/bad_$(1)_sim.log > $(CHECK_CASES)/memory_scan_bad_$(1).log; \
	check_failed=$$failed; failed=0; \
	for pattern in $(CHECK_MEMORY_ABSENT_$(1)); do \
		if grep -qE "$$pattern" $(CHECK_CASES)/memory_scan_bad_$(1).log; then \
			echo "FAIL memory scan with $(2): a line for a fault not planted, $$pattern"; failed=1; \
		fi; \
	done; \
	(exit $$check_failed); \
	$(call check_expect_failure,$(CHECK_CASES)/memory_scan_bad_$(1).log,memory scan with $(2),$(CHECK_MEMORY_FAULTS_$(1))); \
	[ $$failed -eq 0 ] || bad=1

check-memory-scan-bad: $(CHECK_CELLS)/cells.f
	@mkdir -p $(CHECK_MEMORY) $(CHECK_CASES); bad=0; \
	$(call memory_scan_bad,both,release 2.0's ports); \
	$(call memory_scan_bad,gates,release 2.0's clock gates); \
	$(call memory_scan_bad,pins,release 2.0's enable pins); \
	$(if $(filter dpd_top_c512,$(CHECK_PRODUCT)),$(call memory_scan_bad,second,the second code capture ungated);) \
	exit $$bad

# the memory bench on the RTL in the simulator, at the design's first clock period;
# MEMORY_RTL_ROOT points it at a copy of the RTL, as the mutant runs do
MEMORY_RTL_ROOT ?= .
MEMORY_TEST_DIR ?= $(CHECK_DIR)/memory_test
MEMORY_RUNS := shift resets read_ports
MEMORY_DESIGN := designs/$(CHECK_MODULE).json

.PHONY: memory-test memory-mutants
memory-test: $(CHECK_CELLS)/cells.f
	@mkdir -p $(MEMORY_TEST_DIR); failed=0; \
	period=$$(python3 -c "import json; print(json.load(open('$(MEMORY_DESIGN)'))['clocks'][0]['period_ns'])") || exit 1; \
	{ cat $(CHECK_CELLS)/cells.f; printf '%s\n' macros/*.sv; \
	  python3 -c "import json; print('\n'.join('$(MEMORY_RTL_ROOT)/' + f for f in json.load(open('$(MEMORY_DESIGN)'))['files']))"; \
	  echo tests/bench/memory_idle_tb.sv; } > $(MEMORY_TEST_DIR)/rtl.f || exit 1; \
	for run in $(MEMORY_RUNS); do \
		start=$$(date +%s); log=$(MEMORY_TEST_DIR)/$$run.log; \
		$(call check_sim,$(MEMORY_TEST_DIR)/rtl.f,memory_idle_tb,$(CHECK_DEFINES),,test=$$run period_ns=$$period) > $$log 2>&1; status=$$?; \
		if [ $$status -eq 0 ] && [ "$$(grep -E '^BENCH (PASS|FAIL)' $$log | tail -n 1)" = "BENCH PASS" ] && ! grep -q '^BENCH FAIL' $$log; then \
			echo "PASS memory bench $$run: $$(($$(date +%s) - start)) s"; \
		else \
			echo "FAIL memory bench $$run: exit $$status, $$(grep -c '^BENCH FAIL' $$log) failure lines, see $$log"; \
			grep -E '^BENCH FAIL|changed 32-bit words' $$log | head -n 6 | sed 's/^/    /'; failed=1; \
		fi; \
	done; exit $$failed

memory-mutants:
	@python3 tests/bench/memory_mutants.py --top $(CHECK_PRODUCT) $(CHECK_DIR)/memory_mutants

# reset: four states from unknown, on the synthesized and the final netlists of both levels
CHECK_RESET := $(CHECK_DIR)/reset

# $(call reset_check,NAME,TOP NETLIST,TILE NETLIST)
reset_check = start=$$(date +%s); mkdir -p $(CHECK_RESET)/$(1); \
	python3 tests/sim/reset_probes.py --scope $(CHECK_SCOPE) $(3) $(CHECK_RESET)/$(1)/reset_probes.svh > $(CHECK_RESET)/$(1).log 2>&1 \
		|| { cat $(CHECK_RESET)/$(1).log; exit 1; }; \
	{ cat $(CHECK_CELLS)/cells.f; printf '%s\n' $(CHECK_MEMORY_MODELS) $(3) $(2) $(CHECK_STAND_IN) tb/reset_x_tb.sv; } > $(CHECK_RESET)/$(1).f; \
	$(call check_sim,$(CHECK_RESET)/$(1).f,reset_x_tb,,$(CHECK_RESET)/$(1)) >> $(CHECK_RESET)/$(1).log 2>&1; \
	$(call check_verdict,$(CHECK_RESET)/$(1).log,reset $(1))

.PHONY: check-reset check-reset-bad
check-reset: $(CHECK_CELLS)/cells.f
	@failed=0; $(call reset_check,synth,$(CHECK_TOP_SYNTH),$(CHECK_TILE_SYNTH)); \
	$(call reset_check,final,$(CHECK_TOP_NETLIST),$(CHECK_TILE_NETLIST)); exit $$failed

check-reset-bad: $(CHECK_CELLS)/cells.f
	@mkdir -p $(CHECK_CASES); failed=0; \
	python3 tests/cases/make_bad_reset_netlists.py $(CHECK_TOP_SYNTH) $(CHECK_TILE_SYNTH) \
		$(CHECK_CASES)/reset_bad_top.v $(CHECK_CASES)/reset_bad_tile.v || exit 1; \
	{ $(call reset_check,bad,$(CHECK_CASES)/reset_bad_top.v,$(CHECK_CASES)/reset_bad_tile.v); } > /dev/null; \
	check_failed=$$failed; failed=0; (exit $$check_failed); \
	$(call check_expect_failure,$(CHECK_RESET)/bad.log,reset check on the bad netlists,\
		'^FAIL reset: AHB response' '^FAIL reset: tile\[[0-9]+\] u_coefficients.active_q\[2\]\[3\]' '^FAIL reset: scan outputs'); \
	first=$$failed; failed=0; \
	python3 tests/cases/make_bad_chain_end.py $(CHECK_TOP_NETLIST) $(CHECK_CASES)/reset_chain_end_top.v || exit 1; \
	{ $(call reset_check,chain_end,$(CHECK_CASES)/reset_chain_end_top.v,$(CHECK_TILE_NETLIST)); } > /dev/null; \
	check_failed=$$failed; failed=0; (exit $$check_failed); \
	$(call check_expect_failure,$(CHECK_RESET)/chain_end.log,reset check on the final netlists with chain 17 ending in flops without reset,\
		'^FAIL reset: scan outputs unknown at [1-8] of 8 shift edges'); \
	[ $$first -eq 0 ] || failed=1; exit $$failed

# scan chain ends: positions 0 to 8 of every chain on its own clock after reset, on the final netlists
CHECK_SCAN_ENDS := $(CHECK_DIR)/scan_ends

# $(call scan_ends_check,NAME,TOP NETLIST)
scan_ends_check = start=$$(date +%s); mkdir -p $(CHECK_SCAN_ENDS); \
	{ cat $(CHECK_CELLS)/cells.f; printf '%s\n' $(CHECK_MEMORY_MODELS) $(CHECK_TILE_NETLIST) $(2) tests/bench/scan_end_tb.sv; } \
		> $(CHECK_SCAN_ENDS)/$(1).f; \
	$(call check_sim,$(CHECK_SCAN_ENDS)/$(1).f,scan_end_tb,$(CHECK_DEFINES)) > $(CHECK_SCAN_ENDS)/$(1).log 2>&1; \
	$(call check_verdict,$(CHECK_SCAN_ENDS)/$(1).log,scan ends $(1))

# $(call scan_ends_bad,NAME,WHAT,FAULT PATTERNS,POSITIONS THAT MUST STAY KNOWN)
scan_ends_bad = failed=0; \
	{ $(call scan_ends_check,$(1),$(CHECK_CASES)/scan_ends_$(1)_top.v); } > /dev/null; \
	check_failed=$$failed; failed=0; \
	for pattern in $(4); do \
		if grep -qE "$$pattern" $(CHECK_SCAN_ENDS)/$(1).log; then \
			echo "FAIL scan ends with $(2): a line for a position not planted, $$pattern"; failed=1; \
		fi; \
	done; \
	(exit $$check_failed); \
	$(call check_expect_failure,$(CHECK_SCAN_ENDS)/$(1).log,scan ends with $(2),$(3)); \
	[ $$failed -eq 0 ] || bad=1

.PHONY: check-scan-ends check-scan-ends-bad
check-scan-ends: $(CHECK_CELLS)/cells.f
	@failed=0; $(call scan_ends_check,final,$(CHECK_TOP_NETLIST)); exit $$failed

check-scan-ends-bad: $(CHECK_CELLS)/cells.f
	@mkdir -p $(CHECK_CASES); bad=0; \
	python3 tests/cases/make_bad_scan_ends.py $(CHECK_TOP_NETLIST) \
		$(CHECK_CASES)/scan_ends_chain_17_top.v $(CHECK_CASES)/scan_ends_chain_16_top.v || exit 1; \
	$(call scan_ends_bad,chain_17,an unknown flop at position 0 of chain 17,\
		'^FAIL scan ends: scan_out\[17\] unknown at position 0$(CHECK_COMMA) before the first clk shift edge$$',\
		'^FAIL scan ends: scan_out\[([0-9]|1[0-6])\] ' '^FAIL scan ends: scan_out\[17\] unknown at position [1-8]'); \
	$(call scan_ends_bad,chain_16,unknown flops at positions 3 to 8 of chain 16,\
		$(foreach position,3 4 5 6 7 8,'^FAIL scan ends: scan_out\[16\] unknown at position $(position)$(CHECK_COMMA) after hclk shift edge $(position) '),\
		'^FAIL scan ends: scan_out\[([0-9]|1[0-57])\] ' '^FAIL scan ends: scan_out\[16\] unknown at position [0-2]$(CHECK_COMMA)'); \
	exit $$bad

# registers at the macro inputs and no asynchronous register, on the top's netlist
.PHONY: check-structure check-structure-bad
check-structure: $(CHECK_TOP_SYNTH)
	@mkdir -p $(CHECK_DIR)
	python3 scripts/check_structure.py $(CHECK_TOP_SYNTH)

check-structure-bad: $(CHECK_TOP_SYNTH)
	@mkdir -p $(CHECK_CASES)
	python3 tests/cases/make_bad_structure.py $(CHECK_TOP_SYNTH) $(CHECK_CASES)/bad_structure.v
	@if python3 scripts/check_structure.py $(CHECK_CASES)/bad_structure.v; then \
		echo "FAIL structure: the check passed a bad input"; exit 1; \
	else echo "PASS structure: the check failed on the bad input, as it must"; fi

# pin order for the neighbours' owners, from the top's final layout; the
# long-capture product keeps the base's and has no file of its own
.PHONY: pin-order
pin-order: $(CHECK_TOP_DEF)
	@[ "$(CHECK_PRODUCT)" != dpd_top_c512 ] || { echo "pin-order: dpd_top_c512 keeps the base's pin order"; exit 1; }
	python3 scripts/pin_order.py $(CHECK_TOP_DEF) doc/pin_order$(if $(filter dpd_top_s7,$(CHECK_PRODUCT)),_s7).csv
