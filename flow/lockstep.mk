# dpd_top and dpd_top_c512 side by side at depth 256, every output compared at
# every edge, on the RTL or, for the planted faults, on a copy of it under
# LOCKSTEP_RTL_ROOT
LOCKSTEP_RTL_ROOT ?= .
LOCKSTEP_DIR ?= $(BENCH_DIR)/lockstep
LOCKSTEP_RUNS ?= registers captures resets random random_offset
LOCKSTEP_TOP := product_lockstep_tb
LOCKSTEP_FILES := tests/bench/dpd_top_c512_unit.sv tests/bench/product_lockstep_tb.sv

# The unit file includes dpd_top.sv by its bare name, so that the include
# folder, rtl/top of the root under test, decides which copy the derivative is
# built from. A path from the checkout would find the checkout's own file first.
.PHONY: lockstep-test lockstep-bad
lockstep-test: $(CHECK_CELLS)/cells.f
	@mkdir -p $(LOCKSTEP_DIR); \
	period=$$($(bench_period)) || exit 1; \
	{ $(call bench_rtl_list,$(LOCKSTEP_RTL_ROOT)) && printf '%s\n' $(LOCKSTEP_FILES); } > $(LOCKSTEP_DIR)/rtl.f || exit 1; \
	failed=0; \
	for run in $(LOCKSTEP_RUNS); do \
		start=$$(date +%s.%N); log=$(LOCKSTEP_DIR)/$$run.log; \
		$(call check_sim,$(LOCKSTEP_DIR)/rtl.f,$(LOCKSTEP_TOP),,$(LOCKSTEP_RTL_ROOT)/rtl/top,test=$$run period_ns=$$period) \
			> $$log 2>&1; status=$$?; \
		seconds=$$(echo "$$(date +%s.%N) - $$start" | bc); \
		if [ $$status -eq 0 ] && [ "$$(grep -E '^BENCH (PASS|FAIL)' $$log | tail -n 1 | cut -d ' ' -f 1-2)" = "BENCH PASS" ] \
			&& ! grep -q '^BENCH FAIL' $$log; then \
			printf 'PASS lockstep %s: %.1f s, %s\n' $$run $$seconds "$$(grep -m 1 '^BENCH PASS' $$log | cut -d ' ' -f 5-)"; \
		else \
			printf 'FAIL lockstep %s: exit %s, %s failure lines, %.1f s, see %s\n' $$run $$status \
				"$$(grep -c '^BENCH FAIL' $$log)" $$seconds $$log; \
			grep -E '^BENCH FAIL' $$log | head -n 4 | sed 's/^/    /'; failed=1; \
		fi; \
	done; exit $$failed

# Planted faults, each a copy of rtl/ with one line changed and the run that must
# catch it. The run must reach its end and fail, and its first failing line is
# printed.
LOCKSTEP_BAD_DIR := $(BENCH_DIR)/lockstep_bad
LOCKSTEP_ENGINE := rtl/top/dpd_capture_engine.sv
LOCKSTEP_SERVER := rtl/top/dpd_read_server.sv

# $(call lockstep_bad,NAME,FILE,SED SCRIPT,RUN,CHANGE)
lockstep_bad = copy=$(LOCKSTEP_BAD_DIR)/$(1); rm -rf $$copy && mkdir -p $$copy && cp -r rtl $$copy/ || exit 1; \
	sed -i '$(3)' $$copy/$(2) || exit 1; \
	if [ "$$(diff $(2) $$copy/$(2) | grep -c '^>')" != 1 ] || [ "$$(diff $(2) $$copy/$(2) | grep -c '^<')" != 1 ]; then \
		echo "FAIL lockstep bad $(1): the sed did not change exactly one line of $(2)"; bad=1; \
	else \
		start=$$(date +%s); \
		$(MAKE) -s --no-print-directory lockstep-test LOCKSTEP_RTL_ROOT=$$copy LOCKSTEP_DIR=$$copy/run LOCKSTEP_RUNS=$(4) \
			> $$copy/make.log 2>&1; status=$$?; \
		first=$$(grep -m 1 '^BENCH FAIL' $$copy/run/$(4).log); \
		if [ $$status -ne 0 ] && [ -n "$$first" ] && grep -q '^run $(4): ' $$copy/run/$(4).log; then \
			echo "PASS lockstep bad $(1): run $(4) failed on $(5), $$(($$(date +%s) - start)) s"; echo "    $$first"; \
		elif [ $$status -eq 0 ]; then \
			echo "FAIL lockstep bad $(1): run $(4) passed on $(5), see $$copy/run/$(4).log"; bad=1; \
		else \
			echo "FAIL lockstep bad $(1): run $(4) did not run to its end on $(5), see $$copy/make.log"; bad=1; \
		fi; \
	fi

# one sed script for each fault, the first two delaying the derivative's capture by
# one edge, at its start and at its end
LOCKSTEP_BAD_TAKE_LATE_SED = s/^\( *\)assign take = arrived \&\& !capture_enable;$$/\1logic take_late; always_ff @(posedge clk) take_late <= arrived \&\& !take; assign take = arrived \&\& !capture_enable \&\& (MAX_DEPTH <= 256 || take_late);/
LOCKSTEP_BAD_FINISH_LATE_SED = s/(long_capture ? 10'"'"'d512 : 10'"'"'d256)/(long_capture ? 10'"'"'d512 : 10'"'"'d257)/
LOCKSTEP_BAD_ADC_WORD_256_SED = s/^\( *assign adc_write_enable = capture_enable \&\& !adc_count\[9\]\) \&\& (long_capture || !adc_count\[8\]);$$/\1;/
LOCKSTEP_BAD_CODE_HALF_SED = s/= target_code ? address\[12\] : address\[9\];/= target_code ? address[11] : address[9];/
LOCKSTEP_BAD_ADC_HALF_SED = s/= target_code ? address\[12\] : address\[9\];/= target_code ? address[12] : address[8];/

lockstep-bad: $(CHECK_CELLS)/cells.f
	@bad=0; \
	$(call lockstep_bad,take_late,$(LOCKSTEP_ENGINE),$(LOCKSTEP_BAD_TAKE_LATE_SED),captures,the capture taken one edge late); \
	$(call lockstep_bad,finish_late,$(LOCKSTEP_ENGINE),$(LOCKSTEP_BAD_FINISH_LATE_SED),captures,the 256 finish term one edge late); \
	$(call lockstep_bad,adc_word_256,$(LOCKSTEP_ENGINE),$(LOCKSTEP_BAD_ADC_WORD_256_SED),captures,ADC word 256 written at N = 256); \
	$(call lockstep_bad,code_half,$(LOCKSTEP_SERVER),$(LOCKSTEP_BAD_CODE_HALF_SED),registers,code words read from the pair's second SRAM by address bit 13); \
	$(call lockstep_bad,adc_half,$(LOCKSTEP_SERVER),$(LOCKSTEP_BAD_ADC_HALF_SED),registers,ADC words read from the pair's second SRAM by address bit 10); \
	exit $$bad
