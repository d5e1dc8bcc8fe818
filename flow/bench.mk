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

# Release 2.1's accept term, without the capture, in a copy of the RTL. The bench
# must run to its end and fail there.
CAPTURE_SERIES_BAD_DIR := $(BENCH_DIR)/capture_series_bad
CAPTURE_SERIES_ACCEPT := assign accept = sampled && !window_running && !load_running

capture-series-bad: $(CHECK_CELLS)/cells.f
	@rm -rf $(CAPTURE_SERIES_BAD_DIR) && mkdir -p $(CAPTURE_SERIES_BAD_DIR) && cp -r rtl $(CAPTURE_SERIES_BAD_DIR)/ || exit 1; \
	swap=$(CAPTURE_SERIES_BAD_DIR)/rtl/top/dpd_swap_control.sv; \
	sed -i 's/^\( *$(CAPTURE_SERIES_ACCEPT)\) && !capture_running;$$/\1;/' $$swap; \
	if [ "$$(diff rtl/top/dpd_swap_control.sv $$swap | grep -c '^>')" != 1 ]; then \
		echo "FAIL capture series bad: the accept term was not changed in exactly one line"; exit 1; \
	fi; \
	start=$$(date +%s); log=$(CAPTURE_SERIES_BAD_DIR)/capture_series.log; \
	$(MAKE) -s --no-print-directory capture-series-test CAPTURE_SERIES_RTL_ROOT=$(CAPTURE_SERIES_BAD_DIR) \
		CAPTURE_SERIES_DIR=$(CAPTURE_SERIES_BAD_DIR) > $(CAPTURE_SERIES_BAD_DIR)/make.log 2>&1; status=$$?; \
	first=$$(grep -m 1 '^BENCH FAIL' $$log); \
	if [ $$status -ne 0 ] && [ -n "$$first" ] && grep -q '^run capture_series: ' $$log; then \
		echo "PASS capture series bad: the bench failed on release 2.1's accept term, as it must, $$(($$(date +%s) - start)) s"; \
		echo "    $$first"; \
	elif [ $$status -eq 0 ]; then \
		echo "FAIL capture series bad: the bench passed release 2.1's accept term, see $$log"; exit 1; \
	else \
		echo "FAIL capture series bad: the bench did not run to its end, see $(CAPTURE_SERIES_BAD_DIR)/make.log"; exit 1; \
	fi
