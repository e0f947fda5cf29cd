# Seed sweep of the lane and top testbenches, outside CI

SWEEP_OUT ?= build/sweep
SWEEP_JOBS ?= 6
SWEEP_LANE_SEEDS ?= 240
SWEEP_TOP_SEEDS ?= 40
SWEEP_TESTS ?=

# The simulator's own threads are not pinned by its command line, so the sweep is held to as
# many processors as it has jobs.
SWEEP_CPUS ?= 0-$(shell echo $$(($(SWEEP_JOBS) - 1)))

.PHONY: sweep

sweep:
	@mkdir -p $(SWEEP_OUT)
	@rm -f $(SWEEP_OUT)/summary.rst
	SWEEP_SIMULATE='$(call simulate,{files},{top},{seed})' taskset -c $(SWEEP_CPUS) \
		python3 scripts/sweep.py --out $(SWEEP_OUT) --jobs $(SWEEP_JOBS) \
		--lane-seeds $(SWEEP_LANE_SEEDS) --top-seeds $(SWEEP_TOP_SEEDS) \
		$(if $(SWEEP_TESTS),--tests '$(SWEEP_TESTS)') > $(SWEEP_OUT)/sweep.log 2>&1; \
		status=$$?; cat $(SWEEP_OUT)/summary.rst 2>/dev/null || tail -n 20 $(SWEEP_OUT)/sweep.log; \
		exit $$status

# Expect queue runs of the lane bench at the accepted elastic buffer depths, outside CI. A run
# is named DEPTH_PPM_SEED_FAREND, where the far end follows its clock by SKP adds and drops
# (steady) or also draws each SKP block's length from 8 to 24 bytes (vary). Depth 12, where the
# buffer has the least room, gets more seeds. As in the sweep, the simulator is held to as many
# processors as there are jobs.
EB_DEPTH_OUT ?= build/eb_depths
EB_DEPTH_JOBS ?= 4
EB_DEPTH_CPUS ?= 0-$(shell echo $$(($(EB_DEPTH_JOBS) - 1)))
EB_DEPTH_RATES := 300 -300 -800 -1300 -1800 -2300 -2800 -3300 -3800 -4300 -4800 -5300
eb_depth_runs = $(foreach rate,$(EB_DEPTH_RATES),$(foreach seed,$(2),$(foreach far,steady vary,$(1)_$(rate)_$(seed)_$(far))))
# The last run is a case in which a SKP word with nothing behind it, if output, runs the
# buffer empty ahead of a start's marker.
EB_DEPTH_RUNS := $(call eb_depth_runs,12,1 2 3 4) $(call eb_depth_runs,16,1 2) $(call eb_depth_runs,24,1 2) \
	12_-4038_59_vary

.PHONY: eb_depths

eb_depths:
	@rm -rf $(EB_DEPTH_OUT) && mkdir -p $(EB_DEPTH_OUT)
	@python3 -c 'import json; d = json.load(open("$(LANE_DESIGN)")); \
		print("\n".join(d["files"] + d["bench"]["files"] + ["scripts/icg_sim_model.v"]))' > $(EB_DEPTH_OUT)/lane.f
	@for run in $(EB_DEPTH_RUNS); do echo $$run; done | taskset -c $(EB_DEPTH_CPUS) xargs -P $(EB_DEPTH_JOBS) -I RUN \
		sh -c 'set -- $$(echo RUN | tr _ " "); log=$(EB_DEPTH_OUT)/RUN.log; \
		$(call simulate_defined,$(EB_DEPTH_OUT)/lane.f,pgen_lane_tb,1,PGEN_EB_DEPTH=$$1) +test=queue130 +case=long130 \
			+ppm=$$2 +seed=$$3 $$([ $$4 = vary ] && echo +skp_vary) > $$log 2>&1; \
		if [ $$? -eq 0 ] && tail -n 1 $$log | grep -q "^BENCH PASS$$"; then echo "pass RUN"; \
		else echo "FAIL RUN: $$(grep -m 1 "BENCH FAIL" $$log)"; fi' | sort -k 2 > $(EB_DEPTH_OUT)/results.txt
	@cat $(EB_DEPTH_OUT)/results.txt
	@for depth in 12 16 24; do \
		cat $(EB_DEPTH_OUT)/$${depth}_*.log | awk -v depth=$$depth \
			'/^FIGURE eb_fill_min/ { if (fill == "" || $$3 < fill) fill = $$3 } \
			/^FIGURE expect_queue_min/ { if (low == "" || $$3 < low) low = $$3 } \
			/^FIGURE expect_queue_max/ { if (high == "" || $$3 > high) high = $$3 } \
			END { printf "EB_DEPTH %s: expect queue %s..%s words, lowest elastic buffer fill %s\n", depth, low, high, fill }'; \
	done
	@! grep -q '^FAIL' $(EB_DEPTH_OUT)/results.txt

# Top bench runs kept out of the sign-off set, one simulation each
BENCH_EXTRA_OUT ?= build/bench_extra
BENCH_EXTRA_RUNS = \
	'+test=skew_ports +ppm=-5300 +seed=2' \
	'+test=fail_ports +ppm=-5300 +seed=4' \
	'+test=bond_prbs +mode=130 +ppm=mixed +seed=1' \
	'+test=bond_prbs +mode=8 +ppm=0 +seed=1' \
	'+test=restart_prbs +mode=8 +ppm=0 +seed=1' \
	'+test=rx_idle +ppm=mixed +seed=1' \
	'+test=rx_idle +mode=130 +ppm=300 +seed=2' \
	'+test=rx_idle +ppm=-5300 +seed=3'

.PHONY: bench_extra

bench_extra:
	@mkdir -p $(BENCH_EXTRA_OUT)
	python3 -c "import sys; sys.path.insert(0, 'scripts'); import sweep; \
		print('\n'.join(sweep.file_list(sweep.read_design('design.json'))))" > $(BENCH_EXTRA_OUT)/top.f
	@status=0; index=0; for run in $(BENCH_EXTRA_RUNS); do \
		index=$$((index + 1)); log=$(BENCH_EXTRA_OUT)/run$$index.log; \
		$(call simulate,$(BENCH_EXTRA_OUT)/top.f,pgen_top_tb,1) $$run > $$log 2>&1; \
		if [ $$? -eq 0 ] && grep -q '^BENCH PASS' $$log && ! grep -q 'BENCH FAIL' $$log; then \
			echo "pass $$run"; else echo "FAIL $$run ($$log)"; status=1; fi; \
	done; exit $$status
