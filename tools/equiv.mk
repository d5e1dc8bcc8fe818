EQUIV_THREADS ?= 8
EQUIV_WALL_S ?= 900

TILE_EQUIV := $(TILE_BUILD)/equiv
TILE_EQUIV_JOB := $(TOOLS_DIR)/equiv_tile.yaml
TILE_EQUIV_NETLIST ?= $(TILE_BUILD)/4_place.v

# placed netlist
$(TILE_BUILD)/4_place.v: $(TILE_BUILD)/4_place.odb $(TILE_FLOW)/netlist.tcl
	$(call tile_pnr,netlist)

# reference without the scan outputs, which the RTL ties low
$(TILE_STAMPS)/equiv_ref: FORCE
	$(call content_stamp,$(TILE_RTL),$(GATESYN) ref $(EQUIV_THREADS) $(TILE_LIBS))

$(TILE_EQUIV)/ref.v: $(TILE_STAMPS)/equiv_ref
	mkdir -p $(@D) $(TILE_LOGS)
	$(GATESYN) ref --top $(TILE) $(foreach lib,$(TILE_LIBS),--lib $(lib)) --remove-port scan_out \
		--findings $(@D)/ref.findings --threads $(EQUIV_THREADS) -o $@ $(TILE_RTL) \
		> $(TILE_LOGS)/equiv_ref.log 2>&1 || (tail -20 $(TILE_LOGS)/equiv_ref.log; exit 1)

# netlist copy with scan_out as an inner wire, made anew each time
$(TILE_EQUIV)/net.v: $(TILE_EQUIV_NETLIST) FORCE
	mkdir -p $(@D)
	sed -e '/^    scan_out,$$/d' -e 's/^ output \[15:0\] scan_out;$$/ wire [15:0] scan_out;/' $< > $@.part
	grep -q '^ wire \[15:0\] scan_out;$$' $@.part && ! sed -n '1,/;/p' $@.part | grep -q scan_out \
		|| { echo "$<: scan_out is not declared where the writer puts it"; exit 1; }
	mv $@.part $@

# copy with every scan input tied low
$(TILE_EQUIV)/guard.v: $(TILE_EQUIV)/net.v
	sed -E "s/\.SI\([^()]*\)/.SI(1'b0)/" $< > $@.part
	flops=$$(grep -c '^ SDFH' $@.part); ties=$$(grep -c "\.SI(1'b0)" $@.part); \
	[ "$$flops" -gt 0 ] && [ "$$ties" -eq "$$flops" ] \
		|| { echo "$<: $$ties scan inputs tied for $$flops scan flops"; exit 1; }
	mv $@.part $@

# $(call equiv_run,FOLDER,NETLIST,JOB LINES): eqcheck runs in the real folder, since it
# refuses paths through the build link, and leaves its exit code and seconds there
equiv_run = rm -rf $(1) && mkdir -p $(1)/in && \
	cp $(TILE_EQUIV)/ref.v $(TILE_EQUIV)/ref.v.boxes $(1)/in/ && cp $(2) $(1)/in/net.v && \
	{ cat $(TILE_EQUIV_JOB); printf '%s\n' $(3) 'threads: $(EQUIV_THREADS)' 'budget_wall_s: $(EQUIV_WALL_S)' \
		"liberty_files: [$$(echo $(TILE_LIBS) | sed 's/ /, /g')]"; } > $(1)/job.yaml && \
	cd "$$(readlink -f $(1))" && start=$$(date +%s) && \
	{ $(EQCHECK) --config job.yaml > run.log 2>&1; echo $$? > status; } && \
	echo $$(($$(date +%s) - start)) > seconds

equiv_verdict = $$(sed -n 's/.*Verdict: //p' $(1)/run.log | tail -1)

# spare groups of the tile's grid, whose flip-flops are the only points that may go unpaired
TILE_SPARE_GROUPS := $(shell awk '$$1 == "set" && $$2 == "spare_grid" { gsub(/[{}]/, ""); print $$3 * $$4 }' $(TILE_SETTINGS))

# The control rule takes each scan link for a new path into a register even with
# scan_en_in held, so the proof runs without it. The guard keeps the rule on the copy
# whose scan inputs are tied low; its clocks and resets are those of the proof.
# The listing job reruns the proof's netlist with no_guess, which stops on the list of
# pairings and unpaired registers that a pass would take as found; only it names them.
# It lists at most 64 of each kind, so more unpaired registers than that fail on the count.
.PHONY: tile-equiv tile-equiv-bad tile-equiv-bad-gate tile-equiv-bad-unpaired
tile-equiv: $(TILE_EQUIV)/ref.v $(TILE_EQUIV)/net.v $(TILE_EQUIV)/guard.v
	@$(call equiv_run,$(TILE_EQUIV)/proof,$(TILE_EQUIV)/net.v,'control_rule: off')
	@$(call equiv_run,$(TILE_EQUIV)/guard,$(TILE_EQUIV)/guard.v)
	@$(call equiv_run,$(TILE_EQUIV)/listing,$(TILE_EQUIV)/net.v,'control_rule: off' 'mode: strict' 'no_guess: true')
	@failed=0; for job in proof guard; do \
		status=$$(cat $(TILE_EQUIV)/$$job/status); \
		if [ "$$status" != 0 ]; then \
			echo "tile-equiv: FAIL, $$job: eqcheck exit $$status: $(call equiv_verdict,$(TILE_EQUIV)/$$job)"; \
			failed=1; \
		fi; \
	done; \
	unpaired=$$(python3 $(TOOLS_DIR)/unpaired_points.py --listing $(TILE_EQUIV)/listing/report.json \
		--listing-status "$$(cat $(TILE_EQUIV)/listing/status)" --job proof=$(TILE_EQUIV)/proof/report.json \
		--job guard=$(TILE_EQUIV)/guard/report.json --spare-groups "$(TILE_SPARE_GROUPS)" \
		--table $(TILE_EQUIV)/unpaired.txt 2>&1) \
		|| { echo "$$unpaired" | sed -e 's/^FAIL /tile-equiv: FAIL, /' -e t -e 's/^/tile-equiv: FAIL, /'; failed=1; }; \
	[ $$failed = 0 ] || exit 1; \
	summary=$$(echo "$$unpaired" | sed -n '1s/^PASS //p'); \
	echo "tile-equiv: pass, $(TILE_EQUIV_NETLIST) equals the RTL register by register," \
		"with $$summary (proof $$(cat $(TILE_EQUIV)/proof/seconds) s, guard $$(cat $(TILE_EQUIV)/guard/seconds) s," \
		"listing $$(cat $(TILE_EQUIV)/listing/seconds) s, $(EQUIV_THREADS) threads)"; \
	echo "  proof: $(call equiv_verdict,$(TILE_EQUIV)/proof)"; \
	echo "  guard: $(call equiv_verdict,$(TILE_EQUIV)/guard)"; \
	echo "$$unpaired" | sed -n '2,$$s/^/  /p'; \
	echo "  points: $(TILE_EQUIV)/unpaired.txt"

# both bad cases, one after the other
.NOTPARALLEL: tile-equiv-bad
tile-equiv-bad: tile-equiv-bad-gate tile-equiv-bad-unpaired

# one AND2 of the netlist made an OR2: eqcheck must answer not equivalent (exit 1)
tile-equiv-bad-gate: $(TILE_EQUIV)/ref.v $(TILE_EQUIV)/net.v
	python3 tests/cases/make_bad_netlist.py $(TILE_EQUIV)/net.v $(TILE_EQUIV)/bad.v
	@$(call equiv_run,$(TILE_EQUIV)/bad,$(TILE_EQUIV)/bad.v,'control_rule: off')
	@status=$$(cat $(TILE_EQUIV)/bad/status); \
	if [ "$$status" != 1 ]; then \
		echo "tile-equiv-bad: FAIL, eqcheck exit $$status on the bad netlist, 1 expected: $(call equiv_verdict,$(TILE_EQUIV)/bad)"; \
		exit 1; \
	fi; \
	echo "tile-equiv-bad: pass, the bad netlist is not equivalent ($$(cat $(TILE_EQUIV)/bad/seconds) s):" \
		"$(call equiv_verdict,$(TILE_EQUIV)/bad)"

# Two flip-flops that pair with nothing and are not spares, added to the placed netlist.
# The whole of tile-equiv runs on the copy in a folder of its own; the proof and guard
# must pass, and the check must fail on exactly the two added points.
TILE_EQUIV_UNPAIRED := $(TILE_EQUIV)/unpaired_case
tile-equiv-bad-unpaired: $(TILE_EQUIV_NETLIST)
	mkdir -p $(TILE_EQUIV_UNPAIRED)
	python3 tests/cases/make_unpaired_netlist.py $< $(TILE_EQUIV_UNPAIRED)/placed.v $(TILE_EQUIV_UNPAIRED)/names.txt
	@start=$$(date +%s); \
	$(MAKE) --no-print-directory tile-equiv TILE_EQUIV=$(TILE_EQUIV_UNPAIRED) TILE_EQUIV_NETLIST=$(TILE_EQUIV_UNPAIRED)/placed.v \
		> $(TILE_EQUIV_UNPAIRED)/make.log 2>&1; status=$$?; seconds=$$(($$(date +%s) - start)); \
	grep -h '^tile-equiv' $(TILE_EQUIV_UNPAIRED)/make.log; \
	fails=$$(grep -c '^tile-equiv: FAIL, ' $(TILE_EQUIV_UNPAIRED)/make.log); \
	planted=$$(grep -c . $(TILE_EQUIV_UNPAIRED)/names.txt); \
	[ $$status != 0 ] || { echo "tile-equiv-bad: FAIL, tile-equiv passed the netlist with unpaired points that are not spares"; exit 1; }; \
	for job in proof guard; do \
		[ "$$(cat $(TILE_EQUIV_UNPAIRED)/$$job/status 2>/dev/null)" = 0 ] \
			|| { echo "tile-equiv-bad: FAIL, the $$job job did not pass on the copy, so the case tests nothing"; exit 1; }; \
	done; \
	while read -r name; do \
		awk -v want="tile-equiv: FAIL, unpaired point $$name of the candidate is not a listed spare (" \
			'index($$0, want) == 1 { found = 1 } END { exit !found }' $(TILE_EQUIV_UNPAIRED)/make.log \
			|| { echo "tile-equiv-bad: FAIL, $$name is not named as an unpaired point outside the spares"; exit 1; }; \
	done < $(TILE_EQUIV_UNPAIRED)/names.txt; \
	[ "$$fails" = "$$planted" ] || { echo "tile-equiv-bad: FAIL, $$fails failures for $$planted planted points"; exit 1; }; \
	echo "tile-equiv-bad: pass, tile-equiv failed on the $$planted added flip-flops and on nothing else ($$seconds s)"
