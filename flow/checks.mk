# Own checks of both levels, beside the sign-off command

CHECK_OUT ?= build/checks
SIGNOFF_OUT ?= build/signoff
SIGNOFF_JOBS ?= 4

# Inputs from the level flows
CHECK_LANE_ROUTED ?= build/lane/6_final.v
CHECK_LANE_PLACED ?= build/lane/3_2_detail_place.v
CHECK_LANE_SPEF ?= build/lane/6_final.spef
CHECK_LANE_DEF ?= build/lane/6_final.def
CHECK_LANE_ABSTRACT ?= build/lane/views/pgen_lane.lef
CHECK_TOP_ROUTED ?= build/top/final.v
CHECK_TOP_PLACED ?= build/top/placed.v
CHECK_TOP_SPEF ?= build/top/final.spef
CHECK_TOP_DEF ?= build/top/final.def
CHECK_TOP_SDC ?= constraints/pgen_top.sdc
FOUR_STATE_RTL ?= rtl
GRAY_EXCERPT ?= runs/gray_skew.rst

# Scan flush takes the routed netlist of a level, or its placed one until routing is done
CHECK_LANE_SCAN ?= $(firstword $(wildcard $(CHECK_LANE_ROUTED)) $(CHECK_LANE_PLACED))
CHECK_TOP_SCAN ?= $(firstword $(wildcard $(CHECK_TOP_ROUTED)) $(CHECK_TOP_PLACED))

OWN_CHECKS := scan_flush four_state flat_timing clock_report gray_report slvt_share lane_outline ir_sum top_bumps_check

.PHONY: signoff own_checks $(OWN_CHECKS)
.PRECIOUS: $(CHECK_OUT)/netlists/%.sha $(CHECK_OUT)/netlists/%.v $(CHECK_OUT)/flat/%/results.txt

# The flows' outputs are named in recipes and never as prerequisites, so that no check starts a
# flow stage. A stamp of their names, sizes and times stands in for them, and a missing one fails.
# $(1) check, $(2) files
define input_stamp
	@mkdir -p $(@D)
	@for file in $(2); do test -f $$file || { echo "FAIL $(1): $$file is missing"; exit 1; }; done
	@stat -c '%n %s %Y' $(2) | sha256sum > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi
endef

# Netlists without filler, tap and decap cells
CHECK_SOURCE_lane_routed = $(CHECK_LANE_ROUTED)
CHECK_SOURCE_top_routed = $(CHECK_TOP_ROUTED)
CHECK_SOURCE_lane_scan = $(CHECK_LANE_SCAN)
CHECK_SOURCE_top_scan = $(CHECK_TOP_SCAN)
$(CHECK_OUT)/netlists/%.sha: FORCE
	$(call input_stamp,netlist $*,$(CHECK_SOURCE_$*))
$(CHECK_OUT)/netlists/%.v: $(CHECK_OUT)/netlists/%.sha scripts/gate_netlist.py
	python3 scripts/gate_netlist.py $(CHECK_SOURCE_$*) $@

# Simulation models of the cells, from the slow corner's Liberty. Liberty gives the clock gates
# as a state table, so they have a model of their own in scripts/.
$(CHECK_OUT)/models/cells.v: flow/checks.mk
	@mkdir -p $(@D)
	yosys -q -p "read_liberty -ignore_miss_func -ignore_miss_dir $(LIB_FILES); write_verilog -noattr $@"

# Scan flush
SCAN_MODELS = $(CHECK_OUT)/models/cells.v scripts/icg_sim_model.v scripts/scan_flush_driver.sv \
	$(PLATFORM_DIR)/verilog/fakeram_256x128.v $(PLATFORM_DIR)/verilog/fakeram_256x64.v
scan_flush: $(CHECK_OUT)/netlists/lane_scan.v $(CHECK_OUT)/netlists/top_scan.v $(CHECK_OUT)/models/cells.v
	@status=0; \
	python3 scripts/scan_flush.py --level pgen_lane --netlist $(CHECK_OUT)/netlists/lane_scan.v \
		--bench scan_flush_lane_tb --sources $(SCAN_MODELS) scripts/scan_flush_lane_tb.sv \
		--out $(CHECK_OUT)/scan/pgen_lane || status=1; \
	python3 scripts/scan_flush.py --level pgen_top --netlist $(CHECK_OUT)/netlists/top_scan.v \
		--block pgen_lane $(CHECK_OUT)/netlists/lane_scan.v \
		--bench scan_flush_top_tb --sources $(SCAN_MODELS) scripts/scan_flush_top_tb.sv \
		--out $(CHECK_OUT)/scan/pgen_top || status=1; \
	exit $$status

# Four-state reset check of the RTL of each level
four_state:
	@mkdir -p $(CHECK_OUT)/four_state
	@status=0; \
	python3 scripts/four_state_files.py --design designs/pgen_lane.json --rtl $(FOUR_STATE_RTL) \
		--last scripts/icg_sim_model.v scripts/four_state_lane_tb.sv > $(CHECK_OUT)/four_state/pgen_lane.f || status=1; \
	python3 scripts/four_state_files.py --design design.json --rtl $(FOUR_STATE_RTL) --first tb/models/pgen_tb_trace_pkg.sv \
		--last scripts/icg_sim_model.v scripts/four_state_top_tb.sv > $(CHECK_OUT)/four_state/pgen_top.f || status=1; \
	for level in lane top; do \
		log=$(CHECK_OUT)/four_state/pgen_$$level.log; \
		$(call simulate,$(CHECK_OUT)/four_state/pgen_$$level.f,four_state_$${level}_tb,1) > $$log 2>&1 || status=1; \
		grep -E "^(PASS|FAIL) four_state" $$log || { echo "FAIL four_state pgen_$$level: no result, see $$log"; status=1; }; \
		grep -q "^PASS four_state" $$log || status=1; \
	done; \
	exit $$status

# Flat timing, one session a mode and corner, with the lane's netlist and parasitics in every
# lane copy. Sessions are named MODE-CORNER.
FLAT_SESSIONS := func-SS func-FF scan_shift-SS scan_shift-FF
FLAT_INPUTS = $(CHECK_LANE_SPEF) $(CHECK_TOP_SPEF) $(CHECK_TOP_SDC)
$(CHECK_OUT)/flat/inputs.sha: FORCE
	$(call input_stamp,flat_timing,$(FLAT_INPUTS))

$(CHECK_OUT)/flat/%/results.txt: NUM_CORES := 4
$(CHECK_OUT)/flat/%/results.txt: $(CHECK_OUT)/flat/inputs.sha $(CHECK_OUT)/netlists/lane_routed.v \
		$(CHECK_OUT)/netlists/top_routed.v scripts/flat_timing.tcl
	@mkdir -p $(@D)
	@rm -f $@
	SIGNOFF_MODE=$(firstword $(subst -, ,$*)) FLAT_OUT=$(@D) FLAT_SDC=$(CHECK_TOP_SDC) \
		FLAT_LIBS="$(call corner_libs,$(lastword $(subst -, ,$*)))" FLAT_MACRO_LIBS="$(SRAM_LIBS)" \
		FLAT_LANE_NETLIST=$(CHECK_OUT)/netlists/lane_routed.v FLAT_LANE_SPEF=$(CHECK_LANE_SPEF) \
		FLAT_TOP_NETLIST=$(CHECK_OUT)/netlists/top_routed.v FLAT_TOP_SPEF=$(CHECK_TOP_SPEF) \
		$(call layout,scripts/flat_timing.tcl,$(@D)/session.log) || \
		{ echo "FAIL flat_timing $*: the session stopped, see $(@D)/session.log"; exit 1; }

# A driver left without parasitics passes only where the level's layout has no wire on its net
flat_timing: $(foreach session,$(FLAT_SESSIONS),$(CHECK_OUT)/flat/$(session)/results.txt)
	@python3 scripts/flat_timing_report.py $(foreach session,$(FLAT_SESSIONS),--session $(subst -, ,$(session)) $(CHECK_OUT)/flat/$(session)) \
		--layout pgen_lane $(CHECK_LANE_DEF) --layout pgen_top $(CHECK_TOP_DEF)

# The lane's timing models against flat timing on a few boundary paths, func mode at SS and FF.
# The model sessions pick the worst paths between the top's registers and the lanes' pins, and
# the flat sessions time those same paths, so each flat session waits for its corner's model.
COMPARE_OUT = $(CHECK_OUT)/model_compare
COMPARE_CORNERS := SS FF
COMPARE_MODEL_SS = $(dir $(CHECK_LANE_ABSTRACT))pgen_lane_slow.lib
COMPARE_MODEL_FF = $(dir $(CHECK_LANE_ABSTRACT))pgen_lane_fast.lib
$(COMPARE_OUT)/inputs.sha: FORCE
	$(call input_stamp,model_compare,$(FLAT_INPUTS) $(COMPARE_MODEL_SS) $(COMPARE_MODEL_FF))

# $(1) side, $(2) corner
compare_session = SIGNOFF_MODE=func COMPARE_SIDE=$(1) COMPARE_OUT=$(@D) COMPARE_SDC=$(CHECK_TOP_SDC) \
	COMPARE_LIBS="$(call corner_libs,$(2))" COMPARE_MACRO_LIBS="$(SRAM_LIBS)" COMPARE_LANE_MODEL=$(COMPARE_MODEL_$(2)) \
	COMPARE_LANE_NETLIST=$(CHECK_OUT)/netlists/lane_routed.v COMPARE_LANE_SPEF=$(CHECK_LANE_SPEF) \
	COMPARE_TOP_NETLIST=$(CHECK_OUT)/netlists/top_routed.v COMPARE_TOP_SPEF=$(CHECK_TOP_SPEF) \
	COMPARE_PICKS=$(COMPARE_OUT)/model-$(2)/paths.tsv \
	$(call layout,scripts/model_compare.tcl,$(@D)/session.log) || \
	{ echo "FAIL model_compare $(1)-$(2): the session stopped, see $(@D)/session.log"; exit 1; }

$(COMPARE_OUT)/%/paths.tsv: NUM_CORES := 4
$(COMPARE_OUT)/model-%/paths.tsv: $(COMPARE_OUT)/inputs.sha $(CHECK_OUT)/netlists/top_routed.v scripts/model_compare.tcl
	@mkdir -p $(@D)
	@rm -f $@
	$(call compare_session,model,$*)
$(COMPARE_OUT)/flat-%/paths.tsv: $(COMPARE_OUT)/model-%/paths.tsv $(CHECK_OUT)/netlists/lane_routed.v scripts/flat_port_reference.tcl
	@mkdir -p $(@D)
	@rm -f $@
	$(call compare_session,flat,$*)

.PHONY: model_compare
model_compare: $(foreach corner,$(COMPARE_CORNERS),$(COMPARE_OUT)/flat-$(corner)/paths.tsv $(COMPARE_OUT)/model-$(corner)/paths.tsv)
	@python3 scripts/model_compare.py $(foreach corner,$(COMPARE_CORNERS),--session $(corner) $(COMPARE_OUT)/flat-$(corner) $(COMPARE_OUT)/model-$(corner)) \
		--table $(COMPARE_OUT)/table.txt

# Clock insertion and skew, and the Gray-skew report, from the functional sessions
clock_report: $(CHECK_OUT)/flat/func-SS/results.txt $(CHECK_OUT)/flat/func-FF/results.txt
	@python3 scripts/clock_report.py --session SS $(CHECK_OUT)/flat/func-SS --session FF $(CHECK_OUT)/flat/func-FF

gray_report: $(CHECK_OUT)/flat/func-SS/results.txt $(CHECK_OUT)/flat/func-FF/results.txt
	@python3 scripts/gray_report.py --session SS $(CHECK_OUT)/flat/func-SS --session FF $(CHECK_OUT)/flat/func-FF \
		--table $(CHECK_OUT)/gray_report.txt --excerpt $(GRAY_EXCERPT)

# SLVT share of each level's routed cells
slvt_share:
	@python3 scripts/slvt_share.py --level pgen_lane $(CHECK_LANE_ROUTED) --level pgen_top $(CHECK_TOP_ROUTED)

# Lane outline and utilization, and the channels between the lanes at the top. The utilization
# band is 58% +-3 points. The outline is sized before routing from an estimate of the growth in
# cell area, and 3 points, about 5% of that area, is the error we accept before resizing it.
lane_outline:
	@python3 scripts/lane_outline.py --lane-def $(CHECK_LANE_DEF) --lef $(TECH_LEF) $(SC_LEF) \
		--top-def $(CHECK_TOP_DEF) --lane-lef $(CHECK_LANE_ABSTRACT) --utilization 55 61 --channel-max 10

# IR drop of both levels added rail by rail, from the sign-off reports
ir_sum:
	@python3 scripts/ir_sum.py --report pgen_lane $(SIGNOFF_OUT)/pgen_lane/report.json \
		--report pgen_top $(SIGNOFF_OUT)/pgen_top/report.json --max-pct 3.0

# The supply sources of the top's IR run are the bumps over the routed top's M9 straps:
# top_bumps writes them into the configuration, top_bumps_check fails where they differ
.PHONY: top_bumps top_bumps_check
top_bumps:
	python3 flow/top/bumps.py --def $(CHECK_TOP_DEF) --write signoff/pgen_top.toml
top_bumps_check:
	@python3 flow/top/bumps.py --def $(CHECK_TOP_DEF) --check signoff/pgen_top.toml

# Every own check, each one run even when an earlier one fails
own_checks:
	@failed=""; \
	for check in $(OWN_CHECKS); do $(MAKE) --no-print-directory $$check || failed="$$failed $$check"; done; \
	if [ -n "$$failed" ]; then echo "FAIL own checks:$$failed"; exit 1; fi; \
	echo "PASS own checks"

# Whole sign-off: both levels built to GDS, the sign-off command on the lane, then on the top,
# then the own checks. SIGNOFF_FLAGS passes --record or --release to both runs.
SIGNOFF_FLAGS ?=
signoff: gds views top_gds
	@status=0; \
	signoff run signoff/pgen_lane.toml --out $(SIGNOFF_OUT)/pgen_lane -j $(SIGNOFF_JOBS) $(SIGNOFF_FLAGS) || status=1; \
	signoff run signoff/pgen_top.toml --out $(SIGNOFF_OUT)/pgen_top -j $(SIGNOFF_JOBS) $(SIGNOFF_FLAGS) || status=1; \
	$(MAKE) --no-print-directory own_checks || status=1; \
	exit $$status

# Cells by unit of both synthesized netlists, for the specification's tables (outside the checks)
.PHONY: unit_cells
unit_cells:
	python3 scripts/unit_cells.py build/lane/synth/pgen_lane.v --top pgen_lane
	python3 scripts/unit_cells.py build/top/synth/pgen_top.v --top pgen_top
