# Command lines of the team's tools. Every call of synthesis, layout, simulation and
# equivalence in the project goes through one of these.

SYNTH_EFFORT ?= medium

# Synthesis: $(1) top, $(2) output folder, $(3) constraints, $(4) sources, $(5) log
synthesize = SIGNOFF_SDC_DIR=$(SIGNOFF_SDC_DIR) SYNTH_EFFORT=$(SYNTH_EFFORT) \
	gatesyn tools/synth.tcl $(1) $(2) $(3) $(4) > $(5) 2>&1

# The same with hardened blocks left as instances: $(5) their modules, $(6) log
synthesize_boxed = SYNTH_BLACKBOXES="$(5)" $(call synthesize,$(1),$(2),$(3),$(4),$(6))

# Equivalence reference of the RTL: $(1) top, $(2) output file, $(3) sources, $(4) ports left out
reference = gatesyn ref --top $(1) $(foreach lib,$(LIB_FILES),--lib $(lib)) \
	$(foreach port,$(4),--remove-port $(port)) --findings $(2).findings -o $(2) $(3)

# Layout: $(1) script, $(2) log
layout = laypnr -no_init -threads $(NUM_CORES) -exit -log $(2) $(1) > /dev/null

# Equivalence: $(1) job file, run in its own folder; $(2) log
equivalence = cd $(dir $(1)) && eqcheck --config $(notdir $(1)) > $(2) 2>&1

# Simulation: $(1) file list, $(2) bench top, $(3) seed
simulate = poppy sim -f $(1) --top $(2) --seed $(3)

# Top level
# Synthesis with modules kept as black boxes at their ports (the hardened lane): the boxes go to
# read_rtl as options ahead of the sources. $(1) top, $(2) output folder, $(3) constraints,
# $(4) sources, $(5) modules kept as boxes, $(6) log
synthesize_boxed = SIGNOFF_SDC_DIR=$(SIGNOFF_SDC_DIR) SYNTH_EFFORT=$(SYNTH_EFFORT) \
	gatesyn tools/synth.tcl $(1) $(2) $(3) $(foreach box,$(5),-blackbox $(box)) $(4) > $(6) 2>&1

# Simulation with a define: $(1) file list, $(2) bench top, $(3) seed, $(4) NAME=VALUE
simulate_defined = poppy sim -f $(1) --top $(2) --seed $(3) -D $(4)
