# Top bench bonding runs at other elastic buffer depths, rates and seeds, outside the sign-off
# set. Each entry is the depth, then the run's plusargs joined by commas. Every setup of a
# bond_prbs run ends with the pairs of starts that share a marker.

BOND_DEPTH_OUT ?= build/bond_depths

# The simulator's own threads are not pinned by its command line, so the runs are held to
# four processors.
BOND_DEPTH_CPUS ?= 0-3

BOND_DEPTH_RUNS := \
	12:+test=bond_prbs,+mode=130,+ppm=0,+seed=1,+skewed_setups=2 \
	12:+test=bond_prbs,+mode=130,+ppm=0,+seed=2,+skewed_setups=2 \
	12:+test=bond_prbs,+mode=130,+ppm=0,+seed=3,+skewed_setups=2 \
	12:+test=bond_prbs,+mode=130,+ppm=0,+seed=4,+skewed_setups=2 \
	16:+test=bond_prbs,+mode=130,+ppm=0,+seed=2,+skewed_setups=2 \
	16:+test=bond_prbs,+mode=130,+ppm=0,+seed=3,+skewed_setups=2 \
	16:+test=bond_prbs,+mode=130,+ppm=0,+seed=4,+skewed_setups=2 \
	24:+test=bond_prbs,+mode=130,+ppm=0,+seed=1,+skewed_setups=2 \
	24:+test=bond_prbs,+mode=130,+ppm=0,+seed=2,+skewed_setups=2 \
	24:+test=bond_prbs,+mode=130,+ppm=0,+seed=3,+skewed_setups=2 \
	24:+test=bond_prbs,+mode=130,+ppm=0,+seed=4,+skewed_setups=2 \
	24:+test=bond_prbs,+mode=130,+ppm=0,+seed=5,+plain_setups=3 \
	12:+test=bond_prbs,+mode=130,+ppm=0,+seed=5,+plain_setups=3 \
	16:+test=bond_prbs,+mode=130,+ppm=mixed,+seed=1,+plain_setups=2 \
	16:+test=bond_prbs,+mode=130,+ppm=mixed,+seed=2,+plain_setups=2 \
	24:+test=bond_prbs,+mode=130,+ppm=mixed,+seed=1,+plain_setups=2 \
	24:+test=bond_prbs,+mode=130,+ppm=mixed,+seed=2,+plain_setups=2 \
	12:+test=bond_prbs,+mode=8,+ppm=0,+seed=1,+skewed_setups=1 \
	16:+test=bond_prbs,+mode=8,+ppm=0,+seed=2,+skewed_setups=1 \
	24:+test=bond_prbs,+mode=8,+ppm=0,+seed=1,+skewed_setups=1

.PHONY: bond_depths

bond_depths:
	@mkdir -p $(BOND_DEPTH_OUT)
	@rm -f $(BOND_DEPTH_OUT)/*.log
	@python3 -c "import sys; sys.path.insert(0, 'scripts'); import sweep; \
		print('\n'.join(sweep.file_list(sweep.read_design('design.json'))))" > $(BOND_DEPTH_OUT)/top.f
	@status=0; \
	for run in $(BOND_DEPTH_RUNS); do \
		depth=$${run%%:*}; plusargs=$$(echo $${run#*:} | tr ',' ' '); \
		log=$(BOND_DEPTH_OUT)/depth$${depth}_$$(echo $${run#*:} | tr -d '+' | tr ',=' '_-').log; \
		taskset -c $(BOND_DEPTH_CPUS) $(call simulate_defined,$(BOND_DEPTH_OUT)/top.f,pgen_top_tb,1,PGEN_EB_DEPTH=$$depth) \
			$$plusargs > $$log 2>&1; \
		if [ $$? -eq 0 ] && tail -n 1 $$log | grep -q '^BENCH PASS$$'; then \
			echo "pass EB_DEPTH=$$depth $$plusargs: $$(grep -o 'ready over [0-9]* values' $$log | grep -o '[0-9]*' | tr '\n' ' ')values"; \
		else \
			echo "FAIL EB_DEPTH=$$depth $$plusargs: $$(grep -m 1 'MISMATCH' $$log), see $$log"; status=1; \
		fi; \
	done; \
	exit $$status
