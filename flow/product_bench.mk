C512_DESIGN := designs/dpd_top_c512.json
C512_BENCH_TOP := dpd_top_c512_tb
C512_BENCH_FILE := tests/bench/dpd_top_c512_tb.sv

# the RTL under a root, with the cell models and memories, from a design file
# $(call c512_rtl_list,RTL ROOT,DESIGN FILE)
c512_rtl_list = cat $(CHECK_CELLS)/cells.f && printf '%s\n' macros/*.sv && \
	python3 -c "import json, sys; print('\n'.join(sys.argv[1] + '/' + f for f in json.load(open(sys.argv[2]))['files']))" $(1) $(2)
c512_runs := $(shell python3 -c "import json; print(' '.join(a.lstrip('+') for a in json.load(open('$(C512_DESIGN)'))['bench']['plusargs']))" 2>/dev/null)
c512_period = python3 -c "import json; print(json.load(open('$(C512_DESIGN)'))['clocks'][0]['period_ns'])"

# $(call c512_bench_runs,FOLDER,RTL ROOT,DESIGN FILE,DEFINES,RUNS,LABEL): each run in
# the simulator, PASS or FAIL with its seconds; fails when any run fails
c512_bench_runs = mkdir -p $(1) || exit 1; \
	period=$$($(c512_period)) || exit 1; \
	{ $(call c512_rtl_list,$(2),$(3)) && echo $(C512_BENCH_FILE); } > $(1)/rtl.f || exit 1; \
	failed=0; \
	for run in $(5); do \
		name=$$(echo $$run | cut -d = -f 2); start=$$(date +%s.%N); log=$(1)/$$name.log; \
		$(call check_sim,$(1)/rtl.f,$(C512_BENCH_TOP),$(4),,$$run period_ns=$$period) > $$log 2>&1; status=$$?; \
		seconds=$$(echo "$$(date +%s.%N) - $$start" | bc); \
		if [ $$status -eq 0 ] && [ "$$(grep -E '^BENCH (PASS|FAIL)' $$log | tail -n 1)" = "BENCH PASS" ] && ! grep -q '^BENCH FAIL' $$log; then \
			printf 'PASS %s %s: %.1f s, %s\n' '$(6)' $$name $$seconds "$$(grep -m 1 '^run ' $$log | cut -d ' ' -f 3-5 | tr -d ,)"; \
		else \
			printf 'FAIL %s %s: exit %s, %s failure lines, %.1f s, see %s\n' '$(6)' $$name $$status \
				"$$(grep -c '^BENCH FAIL' $$log)" $$seconds $$log; \
			grep -E '^BENCH FAIL' $$log | head -n 4 | sed 's/^/    /'; failed=1; \
		fi; \
	done; exit $$failed

C512_BENCH_DIR := $(BENCH_DIR)/c512
C512_BENCH_BASE_DIR := $(BENCH_DIR)/c512_base
C512_RTL_ROOT ?= .
C512_RUNS ?= $(c512_runs)

.PHONY: c512-bench c512-bench-base c512-bench-bad

# the derivative's bench on the derivative
c512-bench: $(CHECK_CELLS)/cells.f
	@$(call c512_bench_runs,$(C512_BENCH_DIR),$(C512_RTL_ROOT),$(C512_DESIGN),DPD_TOP_C512,$(C512_RUNS),c512 bench)

# the same bench, without the define, on dpd_top and its answers
c512-bench-base: $(CHECK_CELLS)/cells.f
	@$(call c512_bench_runs,$(C512_BENCH_BASE_DIR),.,designs/dpd_top.json,,$(C512_RUNS),c512 bench on dpd_top)

# Planted faults, one for each test that the derivative adds: a copy of rtl/ with
# one line changed, and the run that holds the test. The run must end on BENCH
# FAIL, and its first failing line is printed.
C512_BAD_DIR := $(BENCH_DIR)/c512_bad
C512_ENGINE := rtl/top/dpd_capture_engine.sv
C512_SLAVE := rtl/top/dpd_ahb_slave.sv
C512_TOP := rtl/top/dpd_top.sv

# $(call c512_bad,NAME,FILE,SED SCRIPT,RUN,CHANGE)
c512_bad = copy=$(C512_BAD_DIR)/$(1); rm -rf $$copy && mkdir -p $$copy && cp -r rtl $$copy/ || exit 1; \
	sed -i '$(3)' $$copy/$(2) || exit 1; \
	if [ "$$(diff $(2) $$copy/$(2) | grep -c '^>')" != 1 ] || [ "$$(diff $(2) $$copy/$(2) | grep -c '^<')" != 1 ]; then \
		echo "FAIL c512 bad $(1): the sed did not change exactly one line of $(2)"; bad=1; \
	else \
		$(MAKE) -s --no-print-directory c512-bench C512_RTL_ROOT=$$copy C512_BENCH_DIR=$$copy/run C512_RUNS='test=$(4)' \
			> $$copy/make.log 2>&1; status=$$?; \
		first=$$(grep -m 1 '^BENCH FAIL' $$copy/run/$(4).log); \
		if [ $$status -ne 0 ] && [ -n "$$first" ] && grep -q '^run $(4): ' $$copy/run/$(4).log; then \
			echo "PASS c512 bad $(1): run $(4) failed on $(5)"; echo "    $$first"; \
		elif [ $$status -eq 0 ]; then \
			echo "FAIL c512 bad $(1): run $(4) passed on $(5), see $$copy/run/$(4).log"; bad=1; \
		else \
			echo "FAIL c512 bad $(1): run $(4) did not run to its end on $(5), see $$copy/make.log"; bad=1; \
		fi; \
	fi

# one sed script, run and change for each fault
C512_BAD_ADC_HIGH_LATE_SED = s/^\( *assign adc_write_high = adc_count\[8\]\);$$/\1 \&\& adc_count[7:0] != 8'"'"'d0;/
C512_BAD_FINISH_256_SED = s/(long_capture ? 10'"'"'d512 : 10'"'"'d256)/(long_capture ? 10'"'"'d256 : 10'"'"'d256)/
C512_BAD_SHORT_UNSTOPPED_SED = s/^\( *assign write_enable = capture_enable \&\& !count\[9\]\) \&\& (long_capture || !count\[8\]);$$/\1;/
C512_BAD_DEPTH_STICKY_SED = s/^\( *long_capture <= long_request\);$$/\1 \&\& !long_capture;/
C512_BAD_ADC_HIGH_CODE_SED = s/^\( *assign adc_write_high = \)adc_count\[8\];$$/\1count[8];/
C512_BAD_ID_PRODUCT_SED = s/1'"'"'(MAX_DEPTH > 256)/1'"'"'b0/
C512_BAD_MAP_SHIFTED_SED = s/ || ahb_haddr\[15:13\] == 3'"'"'b010;$$/ || ahb_haddr[15:13] == 3'"'"'b011;/
C512_BAD_DEPTH_BIT_SED = s/(ahb_hwdata\[9\])/(ahb_hwdata[8])/
C512_BAD_DEPTH_FABRIC_RESET_SED = /^ *if (!reset_n)$$/{N;s/^\( *if (!reset_n\))\(\n *capture_long <= 1'"'"'b0;\)$$/\1 \&\& !compute_ready)\2/;}
C512_BAD_DEPTH_COMPUTE_RESET_SED = /^ *if (!reset_n)$$/{N;s/^\( *if (\)!reset_n\()\n *capture_long <= 1'"'"'b0;\)$$/\1!link_reset_n\2/;}
C512_BAD_WINDOW_256_SED = /^ *dpd_swap_control u_swap_control (/,/^ *);/s/^\( *\.capture_running *(capture_enable\)),$$/\1 \&\& !(capture_high \&\& capture_write)),/
C512_BAD_SCAN_HIGH_SED = /^ *if (CAPTURE_DEPTH > 256) begin : high_half/,/^ *);/s/^\( *\.scan_en *(\)scan_en),$$/\11'"'"'b0),/

c512-bench-bad: $(CHECK_CELLS)/cells.f
	@bad=0; \
	$(call c512_bad,adc_high_late,$(C512_ENGINE),$(C512_BAD_ADC_HIGH_LATE_SED),capture,the ADC pair select one word late); \
	$(call c512_bad,finish_256,$(C512_ENGINE),$(C512_BAD_FINISH_256_SED),capture,the 512 finish term at 256); \
	$(call c512_bad,short_unstopped,$(C512_ENGINE),$(C512_BAD_SHORT_UNSTOPPED_SED),capture,a capture at N = 256 writing code words past 255); \
	$(call c512_bad,depth_sticky,$(C512_ENGINE),$(C512_BAD_DEPTH_STICKY_SED),capture,a capture at N = 512 straight after one at 512 run at 256); \
	$(call c512_bad,adc_high_code,$(C512_ENGINE),$(C512_BAD_ADC_HIGH_CODE_SED),delay_capture,the ADC pair select taken from the code count); \
	$(call c512_bad,id_product,$(C512_SLAVE),$(C512_BAD_ID_PRODUCT_SED),ahb,ID bit 15 stuck at 0); \
	$(call c512_bad,map_shifted,$(C512_SLAVE),$(C512_BAD_MAP_SHIFTED_SED),ahb,code words 256 to 511 decoded at 0x6000); \
	$(call c512_bad,depth_bit,$(C512_TOP),$(C512_BAD_DEPTH_BIT_SED),delay_register,the depth taken from data bit 8); \
	$(call c512_bad,depth_fabric_reset,$(C512_SLAVE),$(C512_BAD_DEPTH_FABRIC_RESET_SED),delay_register,the depth register reset only with the compute side); \
	$(call c512_bad,depth_compute_reset,$(C512_SLAVE),$(C512_BAD_DEPTH_COMPUTE_RESET_SED),reset_compute,the depth register cleared by rst_n); \
	$(call c512_bad,window_256,$(C512_TOP),$(C512_BAD_WINDOW_256_SED),swap,the strobe drop window closed over code words 256 to 511); \
	$(call c512_bad,scan_high,$(C512_TOP),$(C512_BAD_SCAN_HIGH_SED),delay_resets,the second code SRAM enabled in scan shift); \
	exit $$bad

# The long-capture tests, in a bench of their own with hclk at 250 MHz: the reset's
# stop edge, strobes at the drop window's edges, and the SRAM pairs' enables on reads.
LONG_CAPTURE_TOP := long_capture_tb
LONG_CAPTURE_FILE := tests/bench/long_capture_tb.sv
LONG_CAPTURE_DIR ?= $(BENCH_DIR)/long_capture
LONG_CAPTURE_RTL_ROOT ?= .
LONG_CAPTURE_RUNS ?= reset_edge reset_strobes strobe_edges pair_reads
LONG_CAPTURE_SECONDS ?= 120

.PHONY: long-capture-test long-capture-bad
long-capture-test: $(CHECK_CELLS)/cells.f
	@mkdir -p $(LONG_CAPTURE_DIR) || exit 1; \
	period=$$($(c512_period)) || exit 1; \
	{ $(call c512_rtl_list,$(LONG_CAPTURE_RTL_ROOT),$(C512_DESIGN)) && echo $(LONG_CAPTURE_FILE); } \
		> $(LONG_CAPTURE_DIR)/rtl.f || exit 1; \
	failed=0; \
	for run in $(LONG_CAPTURE_RUNS); do \
		start=$$(date +%s.%N); log=$(LONG_CAPTURE_DIR)/$$run.log; \
		timeout $(LONG_CAPTURE_SECONDS) $(call check_sim,$(LONG_CAPTURE_DIR)/rtl.f,$(LONG_CAPTURE_TOP),DPD_TOP_C512,,test=$$run period_ns=$$period) \
			> $$log 2>&1; status=$$?; \
		seconds=$$(echo "$$(date +%s.%N) - $$start" | bc); \
		if [ $$status -eq 0 ] && [ "$$(grep -E '^BENCH (PASS|FAIL)' $$log | tail -n 1)" = "BENCH PASS" ] && ! grep -q '^BENCH FAIL' $$log; then \
			printf 'PASS long capture %s: %.1f s, %s\n' $$run $$seconds "$$(grep -m 1 '^run ' $$log | cut -d ' ' -f 3-5 | tr -d ,)"; \
		else \
			printf 'FAIL long capture %s: exit %s%s, %s failure lines, %.1f s, see %s\n' $$run $$status \
				"$$([ $$status -eq 124 ] && echo ' (time-out)')" "$$(grep -c '^BENCH FAIL' $$log)" $$seconds $$log; \
			grep -E '^BENCH FAIL' $$log | head -n 4 | sed 's/^/    /'; failed=1; \
		fi; \
	done; exit $$failed

# Planted faults for the long-capture tests, by the rules of c512-bench-bad.
LONG_CAPTURE_BAD_DIR := $(BENCH_DIR)/long_capture_bad
LONG_CAPTURE_SWAP := rtl/top/dpd_swap_control.sv
LONG_CAPTURE_CODE_SRAM := rtl/common/dpd_sram_256x256.sv
LONG_CAPTURE_ADC_SRAM := rtl/common/dpd_sram_256x64.sv

# $(call long_capture_bad,NAME,FILE,SED SCRIPT,RUN,CHANGE)
long_capture_bad = $(call planted_fault,long capture,$(LONG_CAPTURE_BAD_DIR),long-capture-test,LONG_CAPTURE,$(1),$(2),$(3),$(4),$(5))

# one sed script for each fault
LONG_CAPTURE_ENGINE_RESET = assign engine_reset_n = compute_reset_n \&\& fabric_reset_seen_n;
LONG_CAPTURE_BAD_FABRIC_LATE_SED = s/^\( *\)$(LONG_CAPTURE_ENGINE_RESET)$$/\1logic fabric_late_n; always_ff @(posedge clk) fabric_late_n <= fabric_reset_seen_n; assign engine_reset_n = compute_reset_n \&\& fabric_late_n;/
LONG_CAPTURE_BAD_COMPUTE_LATE_SED = s/^\( *\)$(LONG_CAPTURE_ENGINE_RESET)$$/\1logic compute_late_n; always_ff @(posedge clk) compute_late_n <= compute_reset_n; assign engine_reset_n = compute_late_n \&\& fabric_reset_seen_n;/
LONG_CAPTURE_BAD_UNGATED_SED = s/^\( *assign macro_enable = enable_q\) \&\& reset_n \&\& !scan_en;$$/\1 \&\& !scan_en;/
LONG_CAPTURE_BAD_ENABLE_COMPUTE_SED = /^ *) u_capture_engine (/,/^ *);/s/^\( *\.reset_n *(\)engine_reset_n),$$/\1fabric_reset_seen_n),/
LONG_CAPTURE_BAD_ENABLE_FABRIC_SED = /^ *) u_capture_engine (/,/^ *);/s/^\( *\.reset_n *(\)engine_reset_n),$$/\1compute_reset_n),/
LONG_CAPTURE_BAD_WINDOW_LATE_SED = s/^\( *\)assign accept = sampled \&\& !window_running \&\& !load_running \&\& !capture_running;$$/\1logic capture_late; always_ff @(posedge clk) capture_late <= capture_running; assign accept = sampled \&\& !window_running \&\& !load_running \&\& !capture_late;/
LONG_CAPTURE_BAD_WINDOW_EARLY_SED = /^ *dpd_swap_control u_swap_control (/,/^ *);/s/^\( *\.capture_running *(capture_enable\)),$$/\1 || u_capture_engine.arrived),/
LONG_CAPTURE_BAD_WINDOW_SHORT_SED = /^ *dpd_swap_control u_swap_control (/,/^ *);/s/^\( *\.capture_running *(capture_enable\)),$$/\1 \&\& !u_capture_engine.finish),/
LONG_CAPTURE_BAD_CODE_HIGH_READ_SED = s/ || (server_code_read \&\& server_word_high)),$$/ || server_code_read),/
LONG_CAPTURE_BAD_ADC_LOW_READ_SED = s/ || (server_adc_read \&\& !server_word_high)),$$/ || server_adc_read),/

long-capture-bad: $(CHECK_CELLS)/cells.f
	@bad=0; \
	$(call long_capture_bad,fabric_late,$(C512_TOP),$(LONG_CAPTURE_BAD_FABRIC_LATE_SED),reset_edge,the fabric reset reaching the capture one clk edge late); \
	$(call long_capture_bad,compute_late,$(C512_TOP),$(LONG_CAPTURE_BAD_COMPUTE_LATE_SED),reset_edge,the compute reset reaching the capture one clk edge late); \
	$(call long_capture_bad,code_ungated,$(LONG_CAPTURE_CODE_SRAM),$(LONG_CAPTURE_BAD_UNGATED_SED),reset_edge,the code SRAMs' macro enable not gated by their reset); \
	$(call long_capture_bad,adc_ungated,$(LONG_CAPTURE_ADC_SRAM),$(LONG_CAPTURE_BAD_UNGATED_SED),reset_edge,the ADC SRAMs' macro enable not gated by their reset); \
	$(call long_capture_bad,enable_compute,$(C512_TOP),$(LONG_CAPTURE_BAD_ENABLE_COMPUTE_SED),reset_strobes,the capture enable kept through rst_n); \
	$(call long_capture_bad,enable_fabric,$(C512_TOP),$(LONG_CAPTURE_BAD_ENABLE_FABRIC_SED),reset_strobes,the capture enable kept through hresetn); \
	$(call long_capture_bad,window_late,$(LONG_CAPTURE_SWAP),$(LONG_CAPTURE_BAD_WINDOW_LATE_SED),strobe_edges,the drop window one edge late at both ends); \
	$(call long_capture_bad,window_early,$(C512_TOP),$(LONG_CAPTURE_BAD_WINDOW_EARLY_SED),strobe_edges,the drop window opened at e - 1); \
	$(call long_capture_bad,window_short,$(C512_TOP),$(LONG_CAPTURE_BAD_WINDOW_SHORT_SED),strobe_edges,the drop window closed at F - 1); \
	$(call long_capture_bad,code_high_read,$(C512_TOP),$(LONG_CAPTURE_BAD_CODE_HIGH_READ_SED),pair_reads,the second code SRAM enabled on every code read); \
	$(call long_capture_bad,adc_low_read,$(C512_TOP),$(LONG_CAPTURE_BAD_ADC_LOW_READ_SED),pair_reads,the first ADC SRAM enabled on every ADC read); \
	exit $$bad
