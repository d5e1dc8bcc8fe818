BENCH_DIR := $(BUILD_DIR)/bench
BENCH_DESIGN := designs/dpd_top.json

# file lists from the design file: $(call bench_rtl_list,RTL ROOT) gives the cell
# models, the memories and the top's RTL under RTL ROOT, bench_tb_list the locked testbench
bench_rtl_list = cat $(CHECK_CELLS)/cells.f && printf '%s\n' macros/*.sv && \
	python3 -c "import json, sys; print('\n'.join(sys.argv[1] + '/' + f for f in json.load(open('$(BENCH_DESIGN)'))['files']))" $(1)
bench_tb_list = python3 -c "import json; print('\n'.join(json.load(open('$(BENCH_DESIGN)'))['bench']['files']))"
bench_period = python3 -c "import json; print(json.load(open('$(BENCH_DESIGN)'))['clocks'][0]['period_ns'])"

# the strobe tests of the locked testbench, on the RTL or, for the mutant runs,
# on a copy of it under STROBE_RTL_ROOT
STROBE_RTL_ROOT ?= .
STROBE_TEST_DIR ?= $(BENCH_DIR)/strobe_test

.PHONY: strobe-test strobe-mutants
strobe-test: $(CHECK_CELLS)/cells.f
	@mkdir -p $(STROBE_TEST_DIR); \
	period=$$($(bench_period)) || exit 1; \
	{ $(call bench_rtl_list,$(STROBE_RTL_ROOT)) && $(bench_tb_list); } > $(STROBE_TEST_DIR)/rtl.f || exit 1; \
	start=$$(date +%s); log=$(STROBE_TEST_DIR)/capture_strobes.log; \
	$(call check_sim,$(STROBE_TEST_DIR)/rtl.f,dpd_top_tb,,,test=capture_strobes period_ns=$$period) > $$log 2>&1; status=$$?; \
	if [ $$status -eq 0 ] && grep -q '^BENCH PASS' $$log && ! grep -q '^BENCH FAIL' $$log; then \
		echo "PASS strobe bench capture_strobes: $$(($$(date +%s) - start)) s"; \
	else \
		echo "FAIL strobe bench capture_strobes: exit $$status, $$(grep -c '^BENCH FAIL' $$log) failure lines, see $$log"; \
		grep -E '^BENCH FAIL' $$log | head -n 4 | sed 's/^/    /'; exit 1; \
	fi

strobe-mutants: $(CHECK_CELLS)/cells.f
	@python3 tests/bench/strobe_mutants.py $(BENCH_DIR)/strobe_mutants

# back-to-back captures holding off a swap, on the RTL or on a copy of it under
# CAPTURE_SERIES_RTL_ROOT
CAPTURE_SERIES_RTL_ROOT ?= .
CAPTURE_SERIES_DIR ?= $(BENCH_DIR)/capture_series

.PHONY: capture-series-test capture-series-bad
capture-series-test: $(CHECK_CELLS)/cells.f
	@mkdir -p $(CAPTURE_SERIES_DIR); \
	period=$$($(bench_period)) || exit 1; \
	{ $(call bench_rtl_list,$(CAPTURE_SERIES_RTL_ROOT)) && echo tests/bench/capture_series_tb.sv; } \
		> $(CAPTURE_SERIES_DIR)/rtl.f || exit 1; \
	start=$$(date +%s); log=$(CAPTURE_SERIES_DIR)/capture_series.log; \
	$(call check_sim,$(CAPTURE_SERIES_DIR)/rtl.f,capture_series_tb,,,period_ns=$$period) > $$log 2>&1; status=$$?; \
	if [ $$status -eq 0 ] && grep -q '^BENCH PASS' $$log && ! grep -q '^BENCH FAIL' $$log; then \
		echo "PASS capture series bench: $$(grep -m 1 '^BENCH PASS' $$log | cut -d ' ' -f 4-), $$(($$(date +%s) - start)) s"; \
	else \
		echo "FAIL capture series bench: exit $$status, $$(grep -c '^BENCH FAIL' $$log) failure lines, see $$log"; \
		grep -E '^BENCH FAIL' $$log | head -n 4 | sed 's/^/    /'; exit 1; \
	fi

# Broken copies of the RTL, each with one line changed. The bench must run to its
# end on every copy and fail there.
CAPTURE_SERIES_BAD_DIR := $(BENCH_DIR)/capture_series_bad
CAPTURE_SERIES_EARLY_DIR := $(BENCH_DIR)/capture_series_early

# $(call capture_series_broken,COPY,CHANGE): the bench on the copy under COPY, with
# its first failing line
capture_series_broken = start=$$(date +%s); log=$(1)/capture_series.log; \
	$(MAKE) -s --no-print-directory capture-series-test CAPTURE_SERIES_RTL_ROOT=$(1) \
		CAPTURE_SERIES_DIR=$(1) > $(1)/make.log 2>&1; status=$$?; \
	first=$$(grep -m 1 '^BENCH FAIL' $$log); \
	if [ $$status -ne 0 ] && [ -n "$$first" ] && grep -q '^run capture_series: ' $$log; then \
		echo "PASS capture series bad: the bench failed on $(2), as it must, $$(($$(date +%s) - start)) s"; \
		echo "    $$first"; \
	elif [ $$status -eq 0 ]; then \
		echo "FAIL capture series bad: the bench passed $(2), see $$log"; exit 1; \
	else \
		echo "FAIL capture series bad: the bench did not run to its end on $(2), see $(1)/make.log"; exit 1; \
	fi

.PHONY: capture-series-bad-accept capture-series-bad-early
capture-series-bad: capture-series-bad-accept capture-series-bad-early

# release 2.1's accept term, without the capture
CAPTURE_SERIES_ACCEPT := assign accept = sampled && !window_running && !load_running

capture-series-bad-accept: $(CHECK_CELLS)/cells.f
	@rm -rf $(CAPTURE_SERIES_BAD_DIR) && mkdir -p $(CAPTURE_SERIES_BAD_DIR) && cp -r rtl $(CAPTURE_SERIES_BAD_DIR)/ || exit 1; \
	swap=$(CAPTURE_SERIES_BAD_DIR)/rtl/top/dpd_swap_control.sv; \
	sed -i 's/^\( *$(CAPTURE_SERIES_ACCEPT)\) && !capture_running;$$/\1;/' $$swap; \
	if [ "$$(diff rtl/top/dpd_swap_control.sv $$swap | grep -c '^>')" != 1 ]; then \
		echo "FAIL capture series bad: the accept term was not changed in exactly one line"; exit 1; \
	fi; \
	$(call capture_series_broken,$(CAPTURE_SERIES_BAD_DIR),release 2.1's accept term)

# The drop window opened one edge early, at e - 1, where the command has arrived on
# the clk side and the enable is still low. Only the swap control's port changes,
# since the read server takes the same signal.
CAPTURE_SERIES_EARLY := capture_enable || u_capture_engine.arrived

capture-series-bad-early: $(CHECK_CELLS)/cells.f
	@rm -rf $(CAPTURE_SERIES_EARLY_DIR) && mkdir -p $(CAPTURE_SERIES_EARLY_DIR) && cp -r rtl $(CAPTURE_SERIES_EARLY_DIR)/ || exit 1; \
	top=$(CAPTURE_SERIES_EARLY_DIR)/rtl/top/dpd_top.sv; \
	sed -i '/^ *dpd_swap_control u_swap_control (/,/^ *);/s/^\( *\.capture_running *(\)capture_enable),$$/\1$(CAPTURE_SERIES_EARLY)),/' $$top; \
	if [ "$$(diff rtl/top/dpd_top.sv $$top | grep -c '^>')" != 1 ] || ! grep -q '$(CAPTURE_SERIES_EARLY)' $$top; then \
		echo "FAIL capture series bad: the swap control's capture_running was not changed in exactly one line"; exit 1; \
	fi; \
	$(call capture_series_broken,$(CAPTURE_SERIES_EARLY_DIR),the drop window opened at e - 1)

# A planted fault: a copy of rtl/ with one line changed by a sed script, and the
# bench target run on it, which must fail the named run. The target takes its
# RTL root, folder and runs from PREFIX_RTL_ROOT, PREFIX_DIR and PREFIX_RUNS.
# $(call planted_fault,LABEL,FOLDER,TARGET,PREFIX,NAME,FILE,SED SCRIPT,RUN,CHANGE)
planted_fault = copy=$(2)/$(5); rm -rf $$copy && mkdir -p $$copy && cp -r rtl $$copy/ || exit 1; \
	sed -i '$(7)' $$copy/$(6) || exit 1; \
	if [ "$$(diff $(6) $$copy/$(6) | grep -c '^>')" != 1 ] || [ "$$(diff $(6) $$copy/$(6) | grep -c '^<')" != 1 ]; then \
		echo "FAIL $(1) bad $(5): the sed did not change exactly one line of $(6)"; bad=1; \
	else \
		$(MAKE) -s --no-print-directory $(3) $(4)_RTL_ROOT=$$copy $(4)_DIR=$$copy/run $(4)_RUNS='$(8)' \
			> $$copy/make.log 2>&1; status=$$?; \
		first=$$(grep -m 1 '^BENCH FAIL' $$copy/run/$(8).log); \
		if [ $$status -ne 0 ] && [ -n "$$first" ] && grep -q '^run $(8): ' $$copy/run/$(8).log; then \
			echo "PASS $(1) bad $(5): run $(8) failed on $(9)"; echo "    $$first"; \
		elif [ $$status -eq 0 ]; then \
			echo "FAIL $(1) bad $(5): run $(8) passed on $(9), see $$copy/run/$(8).log"; bad=1; \
		else \
			echo "FAIL $(1) bad $(5): run $(8) did not run to its end on $(9), see $$copy/make.log"; bad=1; \
		fi; \
	fi

# The product of the benches below that run on both: the base or, with
# TOP=dpd_top_c512, the long capture. $(call product_rtl_list,RTL ROOT)
ifeq ($(TOP),dpd_top_c512)
PRODUCT_DEFINES := DPD_TOP_C512
PRODUCT_SUFFIX := _c512
product_rtl_list = $(call c512_rtl_list,$(1),$(C512_DESIGN))
else
PRODUCT_DEFINES :=
PRODUCT_SUFFIX :=
product_rtl_list = $(call bench_rtl_list,$(1))
endif

# $(call bench_runs,LABEL,TOP MODULE,FILE,FOLDER,RTL ROOT,RUNS,SECONDS): each run
# of a bench of its own on the product, one simulation each under a time limit;
# a run passes when it exits 0 and its last verdict line is BENCH PASS
bench_runs = mkdir -p $(4) || exit 1; \
	period=$$($(bench_period)) || exit 1; \
	{ $(call product_rtl_list,$(5)) && echo $(3); } > $(4)/rtl.f || exit 1; \
	failed=0; \
	for run in $(6); do \
		start=$$(date +%s.%N); log=$(4)/$$run.log; \
		timeout $(7) $(call check_sim,$(4)/rtl.f,$(2),$(PRODUCT_DEFINES),,test=$$run period_ns=$$period) \
			> $$log 2>&1; status=$$?; \
		seconds=$$(echo "$$(date +%s.%N) - $$start" | bc); \
		if [ $$status -eq 0 ] && [ "$$(grep -E '^BENCH (PASS|FAIL)' $$log | tail -n 1)" = "BENCH PASS" ] && ! grep -q '^BENCH FAIL' $$log; then \
			printf 'PASS $(1) %s: %.1f s, %s\n' $$run $$seconds "$$(grep -m 1 '^run ' $$log | cut -d ' ' -f 3-5 | tr -d ,)"; \
		else \
			printf 'FAIL $(1) %s: exit %s%s, %s failure lines, %.1f s, see %s\n' $$run $$status \
				"$$([ $$status -eq 124 ] && echo ' (time-out)')" "$$(grep -c '^BENCH FAIL' $$log)" $$seconds $$log; \
			grep -E '^BENCH FAIL' $$log | head -n 4 | sed 's/^/    /'; failed=1; \
		fi; \
	done; exit $$failed

# Coefficient sets, in a bench of their own: a load cut by hresetn at tile 4's
# word, and swaps straight after rst_n. On the RTL or on a copy of it under
# SETS_RTL_ROOT.
SETS_DIR ?= $(BENCH_DIR)/sets$(PRODUCT_SUFFIX)
SETS_RTL_ROOT ?= .
SETS_RUNS ?= load_cut reset_swap
SETS_SECONDS ?= 120

.PHONY: sets-test sets-bad
sets-test: $(CHECK_CELLS)/cells.f
	@$(call bench_runs,coefficient sets,coefficient_sets_tb,tests/bench/coefficient_sets_tb.sv,$(SETS_DIR),$(SETS_RTL_ROOT),$(SETS_RUNS),$(SETS_SECONDS))

# Planted faults, each a copy of rtl/ with one line changed and the run that must
# fail on it. The first failing line is printed.
SETS_BAD_DIR := $(BENCH_DIR)/sets_bad$(PRODUCT_SUFFIX)
SETS_COEFFICIENTS := rtl/tile/dpd_tile_coefficients.sv

# $(call sets_bad,NAME,FILE,SED SCRIPT,RUN,CHANGE)
sets_bad = $(call planted_fault,coefficient sets,$(SETS_BAD_DIR),sets-test,SETS,$(1),$(2),$(3),$(4),$(5))

# one sed script for each fault
SETS_BAD_GATE_SED = s/^\( *\.enable *(reset || load_valid\)),$$/\1 || tile_index == 4'"'"'d4),/
SETS_BAD_UNRESET_SED = /^ *always_ff @(posedge standby_clk) begin$$/,/^ *end$$/s/^\( *\)if (reset) begin$$/\1if (1'"'"'b0) begin/
sets_bad_unity_sed = s/^\( *standby_q\[t\] <= unity(t)\);$$/\1 ^ 12'"'"'(t == $(1));/

sets-bad: $(CHECK_CELLS)/cells.f
	@bad=0; \
	$(call sets_bad,gate_tile4,$(SETS_COEFFICIENTS),$(SETS_BAD_GATE_SED),load_cut,tile 4's standby gate open on any word); \
	$(call sets_bad,standby_unreset,$(SETS_COEFFICIENTS),$(SETS_BAD_UNRESET_SED),reset_swap,a standby set that rst_n never resets); \
	$(call sets_bad,unity_term1,$(SETS_COEFFICIENTS),$(call sets_bad_unity_sed,1),reset_swap,bit 0 of term 1's standby reset value inverted); \
	$(call sets_bad,unity_term3,$(SETS_COEFFICIENTS),$(call sets_bad_unity_sed,3),reset_swap,bit 0 of term 3's standby reset value inverted); \
	$(call sets_bad,unity_term7,$(SETS_COEFFICIENTS),$(call sets_bad_unity_sed,7),reset_swap,bit 0 of term 7's standby reset value inverted); \
	exit $$bad

# IRQ_STATUS, in a bench of its own: both bits held, with all ones on the write
# data, through a read of IRQ_STATUS, IDLE and BUSY cycles and another slave's
# transfers at its address, byte and halfword writes to it that get ERROR, and a
# bank write and read at an address with the same bits 4:2; then cleared bit by
# bit by word writes. On the RTL or on a copy of it under IRQ_RTL_ROOT.
IRQ_DIR ?= $(BENCH_DIR)/irq$(PRODUCT_SUFFIX)
IRQ_RTL_ROOT ?= .
IRQ_RUNS ?= status_hold
IRQ_SECONDS ?= 120

.PHONY: irq-test irq-bad
irq-test: $(CHECK_CELLS)/cells.f
	@$(call bench_runs,irq status,irq_status_tb,tests/bench/irq_status_tb.sv,$(IRQ_DIR),$(IRQ_RTL_ROOT),$(IRQ_RUNS),$(IRQ_SECONDS))

# a planted fault: the clear of IRQ_STATUS taken on its address alone
IRQ_BAD_DIR := $(BENCH_DIR)/irq_bad$(PRODUCT_SUFFIX)
IRQ_BAD_ADDRESS_SED = s/^\( *data_irq_status <= accepted && ahb_hwrite && in_registers\) && \(index == IRQ_STATUS;\)$$/\1 || \2/

irq-bad: $(CHECK_CELLS)/cells.f
	@bad=0; \
	$(call planted_fault,irq status,$(IRQ_BAD_DIR),irq-test,IRQ,address_only,rtl/top/dpd_ahb_slave.sv,$(IRQ_BAD_ADDRESS_SED),status_hold,an IRQ_STATUS clear on the address alone); \
	exit $$bad
