# Metal-only ECOs on the routed levels: make eco_lane ECO=CHANGE, make eco_top ECO=CHANGE, or
# make eco_trial for the trial change at each level and its checks. The lane variables are set
# after this file is read, so the rules name the lane's paths.

ECO_LABEL ?= trial
ECO_LANE := build/eco/lane/$(ECO_LABEL)
ECO_TOP := build/eco/top/$(ECO_LABEL)
ECO_LANE_CHANGE := $(or $(ECO),tests/cases/eco_lane_skp_reset.eco)
ECO_TOP_CHANGE := $(or $(ECO),tests/cases/eco_top_irq_mask.eco)
ECO_FLOW := flow/eco.tcl flow/spares.tcl

.PHONY: eco_lane eco_top eco_lane_checks eco_top_checks eco_trial

# The routed levels are read, never made from here: their content goes into a stamp of its own,
# so that no rule of the level's flow is started by an ECO
define eco_start_stamp
	@mkdir -p $(@D)
	@set -o pipefail; cat $(1) | sha256sum > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi
endef
$(ECO_LANE)/start.sha: FORCE
	$(call eco_start_stamp,build/lane/6_final.odb build/lane/6_final.spef build/lane/spares.txt)
$(ECO_TOP)/start.sha: FORCE
	$(call eco_start_stamp,build/top/final.odb build/top/final.spef build/top/spares.txt)

eco_lane: $(ECO_LANE)/6_final.gds
$(ECO_LANE)/6_final.odb: $(ECO_LANE)/start.sha $(ECO_LANE_CHANGE) $(ECO_FLOW)
	@mkdir -p $(ECO_LANE)/logs $(ECO_LANE)/reports
	ECO_START=build/lane/6_final.odb ECO_START_SPEF=build/lane/6_final.spef ECO_SPARES=build/lane/spares.txt \
		ECO_CHANGE=$(ECO_LANE_CHANGE) ECO_OUT=$(ECO_LANE) ECO_NAME=6_final ECO_VIEWS=flow/lane/libraries.tcl \
		ECO_SDC=$(LANE_SDC) ECO_PROPAGATE=0 ECO_SIGNAL_LAYERS=M2-M6 ECO_CLOCK_LAYERS=M4-M6 \
		ECO_BOTTOM_LAYER=M2 ECO_TOP_LAYER=M6 FAST_LIB_FILES="$(call corner_libs,FF)" \
		$(call layout,flow/eco.tcl,$(ECO_LANE)/logs/eco.log)
	@grep -E "^spare |^eco:|^router violations|^worst slack of the changed" $(ECO_LANE)/logs/eco.log
$(ECO_LANE)/6_final.def $(ECO_LANE)/6_final.v $(ECO_LANE)/6_final.spef: $(ECO_LANE)/6_final.odb ;

$(ECO_LANE)/6_final.gds: $(ECO_LANE)/6_final.def flow/lane/stream.py
	klayout -zz -r flow/lane/stream.py -rd design=pgen_lane -rd def=$< -rd tech=$(PLATFORM_DIR)/KLayout/asap7.lyt \
		-rd lefs="$(TECH_LEF) $(SC_LEF)" -rd cells="$(LANE_CELL_GDS)" -rd out=$(ECO_LANE)/6_final.new.gds \
		> $(ECO_LANE)/logs/gds.log 2>&1
	mv $(ECO_LANE)/6_final.new.gds $@

eco_top: $(ECO_TOP)/final.gds
$(ECO_TOP)/final.odb: $(ECO_TOP)/start.sha $(ECO_TOP_CHANGE) $(ECO_FLOW)
	@mkdir -p $(ECO_TOP)/logs $(ECO_TOP)/reports
	$(TOP_ENV) FAST_LIBS="$(TOP_FAST_LIBS)" FAST_MACRO_LIBS="$(SRAM_LIBS) $(TOP_LANE_FAST_LIB)" \
		ECO_START=build/top/final.odb ECO_START_SPEF=build/top/final.spef ECO_SPARES=build/top/spares.txt \
		ECO_CHANGE=$(ECO_TOP_CHANGE) ECO_OUT=$(ECO_TOP) ECO_NAME=final ECO_VIEWS=flow/top/views.tcl \
		ECO_SDC=$(TOP_SDC) ECO_PROPAGATE=1 ECO_SIGNAL_LAYERS=M2-M7 ECO_CLOCK_LAYERS=M4-M7 \
		ECO_BOTTOM_LAYER=M2 ECO_TOP_LAYER=M7 \
		$(call layout,flow/eco.tcl,$(ECO_TOP)/logs/eco.log)
	@grep -E "^spare |^eco:|^router violations|^worst slack of the changed" $(ECO_TOP)/logs/eco.log
$(ECO_TOP)/final.def $(ECO_TOP)/final.v $(ECO_TOP)/final.spef: $(ECO_TOP)/final.odb ;

$(ECO_TOP)/final.gds: $(ECO_TOP)/final.def flow/top/gds.py
	@test -f $(TOP_LANE_GDS) || { echo "no lane layout at $(TOP_LANE_GDS)"; exit 1; }
	PLATFORM_DIR=$(PLATFORM_DIR) DEF=$< GDS=$@ LEFS="$(abspath $(TECH_LEF) $(SC_LEF) $(SRAM_LEFS) $(TOP_LANE_LEF))" \
		LAYOUTS="$(LANE_CELL_GDS) $(abspath $(TOP_LANE_GDS))" \
		ABSTRACT_ONLY="fakeram_256x128 fakeram_256x64" klayout -zz -r flow/top/gds.py > $(ECO_TOP)/logs/gds.log 2>&1
	@tail -1 $(ECO_TOP)/logs/gds.log
	@test -f $@

# Checks of a trial: base layers against the signed-off build, then sign-off's drc, lvs and frozen
# on the layout that signoff/pgen_<level>.$(ECO_LABEL).toml names
eco_lane_checks: $(ECO_LANE)/6_final.gds
	python3 scripts/base_layers.py --name pgen_lane --reference-gds build/lane/6_final.gds --reference-def build/lane/6_final.def \
		--gds $(ECO_LANE)/6_final.gds --def $(ECO_LANE)/6_final.def --threads $(NUM_CORES)
	signoff run signoff/pgen_lane.toml -D layout=$(ECO_LABEL) --only drc,lvs,frozen --out build/signoff_$(ECO_LABEL)_lane -j $(NUM_CORES)

eco_top_checks: $(ECO_TOP)/final.gds
	python3 scripts/base_layers.py --name pgen_top --reference-gds build/top/final.gds --reference-def build/top/final.def \
		--gds $(ECO_TOP)/final.gds --def $(ECO_TOP)/final.def --threads $(NUM_CORES)
	signoff run signoff/pgen_top.toml -D layout=$(ECO_LABEL) --only drc,lvs,frozen --out build/signoff_$(ECO_LABEL)_top -j $(NUM_CORES)

# One heavy run at a time: the lane's trial and checks, then the top's
eco_trial: eco_lane eco_lane_checks eco_top eco_top_checks
