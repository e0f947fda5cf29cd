# Equivalence of the top's surviving mutant u_regs.u_req (rtl/sync_bit.sv without its reset).
# The register file behind the top's reset release, as written and as mutated, is shown equal at
# every output that a lane reads, and the lane is shown to read cfg_addr and cfg_wdata only with
# cfg_wr_en or cfg_rd_en. A third run, on the raw cfg copies, must find a difference.

MUTANT_EQUIV := build/mutant_equiv
MUTANT_PROVE := python3 tests/equivalence/prove.py --timeout 900
REGS_SOURCES := rtl/pgen_pkg.sv rtl/clock_gate.sv tests/equivalence/icg_formal.sv rtl/sync_bit.sv rtl/sync_reset.sv rtl/regs.sv \
	tests/equivalence/regs_release.sv
LANE_CFG_SOURCES := rtl/pgen_pkg.sv rtl/clock_gate.sv tests/equivalence/icg_formal.sv rtl/lane_regs.sv tests/equivalence/lane_cfg.sv
# Synthesis maps the clock gates to the kit's cell, so its netlists go without the formal model
REGS_NETLIST_SOURCES := $(filter-out tests/equivalence/icg_formal.sv,$(REGS_SOURCES))
LANE_CFG_NETLIST_SOURCES := $(filter-out tests/equivalence/icg_formal.sv,$(LANE_CFG_SOURCES))

.PHONY: mutant_equivalence

$(MUTANT_EQUIV)/inputs.sha: $(REGS_SOURCES) $(LANE_CFG_SOURCES) tests/equivalence/prove.py tests/equivalence/sync_bit_unreset.py FORCE
	$(stamp)

$(MUTANT_EQUIV)/pass: $(MUTANT_EQUIV)/inputs.sha
	rm -rf $(MUTANT_EQUIV)/regs $(MUTANT_EQUIV)/regs_raw $(MUTANT_EQUIV)/lane_cfg $(MUTANT_EQUIV)/pass
	mkdir -p $(MUTANT_EQUIV)
	python3 tests/equivalence/sync_bit_unreset.py rtl/sync_bit.sv $(MUTANT_EQUIV)/sync_bit_unreset.sv
	$(MUTANT_PROVE) --folder $(MUTANT_EQUIV)/regs --golden regs_release --candidate regs_release \
		--gated-clocks --sources $(REGS_SOURCES) --replace rtl/sync_bit.sv=$(MUTANT_EQUIV)/sync_bit_unreset.sv
	$(MUTANT_PROVE) --folder $(MUTANT_EQUIV)/lane_cfg --golden lane_cfg_open --candidate lane_cfg_masked \
		--gated-clocks --sources $(LANE_CFG_SOURCES)
	sed 's/^\( *cfg_\(addr\|wdata\)_read\[lane\]\) = .*/\1 = cfg_\2[lane];/' \
		tests/equivalence/regs_release.sv > $(MUTANT_EQUIV)/regs_release_raw.sv
	$(MUTANT_PROVE) --folder $(MUTANT_EQUIV)/regs_raw --golden regs_release --candidate regs_release --expect fail \
		--gated-clocks --sources $(filter-out tests/equivalence/regs_release.sv,$(REGS_SOURCES)) $(MUTANT_EQUIV)/regs_release_raw.sv \
		--replace rtl/sync_bit.sv=$(MUTANT_EQUIV)/sync_bit_unreset.sv
	touch $@

mutant_equivalence: $(MUTANT_EQUIV)/pass

# The same two claims in the team's equivalence tool, on synthesized netlists of each side,
# compared from reset with free registers and unreset registers starting alike
MUTANT_TOOL := $(MUTANT_EQUIV)/tool
mutant_netlist = RESET_INPUTS=$(4) $(call synthesize,$(1),$(MUTANT_TOOL)/$(2),$(5),$(3),$(MUTANT_TOOL)/$(2).log)

.PHONY: mutant_equivalence_tool
mutant_equivalence_tool: $(MUTANT_EQUIV)/pass
	rm -rf $(MUTANT_TOOL) && mkdir -p $(MUTANT_TOOL)/sources
	cp $(REGS_NETLIST_SOURCES) $(LANE_CFG_NETLIST_SOURCES) $(MUTANT_TOOL)/sources/
	$(call mutant_netlist,regs_release,regs,$(addprefix $(MUTANT_TOOL)/sources/,$(notdir $(REGS_NETLIST_SOURCES))),rst_core_n,tests/equivalence/regs_release.sdc)
	cp $(MUTANT_EQUIV)/sync_bit_unreset.sv $(MUTANT_TOOL)/sources/sync_bit.sv
	$(call mutant_netlist,regs_release,regs_mutant,$(addprefix $(MUTANT_TOOL)/sources/,$(notdir $(REGS_NETLIST_SOURCES))),rst_core_n,tests/equivalence/regs_release.sdc)
	$(call mutant_netlist,lane_cfg_open,lane_cfg_open,$(addprefix $(MUTANT_TOOL)/sources/,$(notdir $(LANE_CFG_NETLIST_SOURCES))),core_rst_n,tests/equivalence/lane_cfg.sdc)
	$(call mutant_netlist,lane_cfg_masked,lane_cfg_masked,$(addprefix $(MUTANT_TOOL)/sources/,$(notdir $(LANE_CFG_NETLIST_SOURCES))),core_rst_n,tests/equivalence/lane_cfg.sdc)
	tool=$$(realpath $(MUTANT_TOOL)); status=0; \
	python3 tools/equiv_job.py --folder $$tool/regs_proof --top regs_release \
		--golden $(MUTANT_TOOL)/regs/regs_release.v --netlist $(MUTANT_TOOL)/regs_mutant/regs_release.v \
		--from-reset --clocks clk --reset rst_core_n=0 --reset-cycles 4 || exit 1; \
	python3 tools/equiv_job.py --folder $$tool/lane_cfg_proof --top lane_cfg_open --top2 lane_cfg_masked \
		--golden $(MUTANT_TOOL)/lane_cfg_open/lane_cfg_open.v --netlist $(MUTANT_TOOL)/lane_cfg_masked/lane_cfg_masked.v \
		--from-reset --clocks clk_core --reset core_rst_n=0 --reset-cycles 4 || exit 1; \
	($(call equivalence,$$tool/lane_cfg_proof/job.yaml,$$tool/lane_cfg_proof/equivalence.log)) || status=1; \
	($(call equivalence,$$tool/regs_proof/job.yaml,$$tool/regs_proof/equivalence.log)) || status=1; \
	exit $$status
