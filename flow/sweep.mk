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

# Lane bench runs at other elastic buffer depths, outside CI. Each entry is the depth, then
# the run's plusargs joined by commas.
EB_DEPTH_OUT ?= build/eb_depths
EB_DEPTH_RUNS := \
	24:+test=queue130,+case=long130,+ppm=300,+seed=4 \
	24:+test=queue130,+case=long130,+ppm=0,+seed=1 \
	24:+test=queue130,+case=long130,+ppm=-2362,+seed=1 \
	24:+test=queue130,+case=long130,+ppm=-4375,+seed=1 \
	24:+test=queue130,+case=long130,+ppm=-5300,+seed=2 \
	16:+test=queue130,+case=long130,+ppm=300,+seed=1 \
	16:+test=queue130,+case=long130,+ppm=-2362,+seed=2 \
	16:+test=queue130,+case=long130,+ppm=-5300,+seed=1 \
	12:+test=queue130,+case=long130,+ppm=300,+seed=1 \
	12:+test=queue130,+case=long130,+ppm=-5300,+seed=2

.PHONY: eb_depths

eb_depths:
	@mkdir -p $(EB_DEPTH_OUT)
	@rm -f $(EB_DEPTH_OUT)/*.log
	@python3 -c 'import json; d = json.load(open("$(LANE_DESIGN)")); \
		print("\n".join(d["files"] + d["bench"]["files"] + ["scripts/icg_sim_model.v"]))' > $(EB_DEPTH_OUT)/lane.f
	@status=0; \
	for run in $(EB_DEPTH_RUNS); do \
		depth=$${run%%:*}; plusargs=$$(echo $${run#*:} | tr ',' ' '); \
		log=$(EB_DEPTH_OUT)/depth$${depth}_$$(echo $${run#*:} | tr -d '+' | tr ',=' '_-').log; \
		$(call simulate_defined,$(EB_DEPTH_OUT)/lane.f,pgen_lane_tb,1,PGEN_EB_DEPTH=$$depth) $$plusargs > $$log 2>&1; \
		if [ $$? -eq 0 ] && tail -n 1 $$log | grep -q '^BENCH PASS$$'; then \
			echo "pass EB_DEPTH=$$depth $$plusargs"; \
		else \
			echo "FAIL EB_DEPTH=$$depth $$plusargs: $$(grep -m 1 'BENCH FAIL' $$log), see $$log"; status=1; \
		fi; \
	done; \
	exit $$status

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
