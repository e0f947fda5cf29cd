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
