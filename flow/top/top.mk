# Top level

TOP := build/top
TOP_DESIGN := design.json
TOP_RTL = $(shell python3 -c 'import json; print(" ".join(json.load(open("$(TOP_DESIGN)"))["files"]))')
TOP_SDC := constraints/pgen_top.sdc
TOP_FLOOR_FLOW := $(addprefix flow/top/,floorplan.tcl views.tcl macros.tcl pins.tcl pdn.tcl scan.tcl)
TOP_NETLIST := $(TOP)/synth/pgen_top.v

SRAM_LEFS := $(PLATFORM_DIR)/lef/fakeram_256x128.lef $(PLATFORM_DIR)/lef/fakeram_256x64.lef
SRAM_LIBS := $(PLATFORM_DIR)/lib/NLDM/fakeram_256x128.lib $(PLATFORM_DIR)/lib/NLDM/fakeram_256x64.lib

# Lane views: the lane flow's own once they exist, until then a stand-in abstract without timing
TOP_LANE_VIEWS ?= build/lane/views
TOP_LANE_LEF = $(firstword $(wildcard $(TOP_LANE_VIEWS)/pgen_lane.lef) $(TOP)/standin/pgen_lane.lef)
TOP_LANE_LIB = $(wildcard $(TOP_LANE_VIEWS)/pgen_lane_slow.lib)
TOP_LANE_FAST_LIB = $(wildcard $(TOP_LANE_VIEWS)/pgen_lane_fast.lib)
TOP_FAST_LIBS = $(subst _SS_,_FF_,$(LIB_FILES))
TOP_STANDIN = $(filter $(TOP)/standin/%,$(TOP_LANE_LEF))

TOP_ENV = TOP_OUT=$(TOP) TOP_NETLIST=$(TOP_NETLIST) TOP_SDC=$(TOP_SDC) THREADS=$(NUM_CORES) \
	SLOW_LIBS="$(LIB_FILES)" CELL_LEFS="$(SC_LEF)" DONT_USE="$(DONT_USE_CELLS)" \
	MACRO_LEFS="$(SRAM_LEFS) $(TOP_LANE_LEF)" MACRO_LIBS="$(SRAM_LIBS) $(TOP_LANE_LIB)"

.PHONY: top top_synth top_floorplan top_place top_cts top_global_route top_route top_eco top_final top_gds top_early top_check top_picture clean_top ci ci_function ci_lane ci_top

top: top_place top_check top_picture

# Stand-in lane abstract at the lane's outline, for a top built before the lane (CI)
$(TOP)/standin/pgen_lane.lef: rtl/pgen_lane.sv rtl/pgen_pkg.sv flow/top/lane_standin.py
	@mkdir -p $(@D)
	python3 flow/top/lane_standin.py --rtl rtl/pgen_lane.sv --package rtl/pgen_pkg.sv --width 55.188 --height 165.51 -o $@

# The lane flow makes its views, and the top only reads the ones that exist. Their content goes
# into a stamp of its own, so that no rule of the lane is ever started from here.
$(TOP)/lane_views.sha: FORCE
	@mkdir -p $(@D)
	@cat /dev/null $(filter-out $(TOP_STANDIN),$(TOP_LANE_LEF)) $(TOP_LANE_LIB) $(TOP_LANE_FAST_LIB) | sha256sum > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi

# Synthesis of the top's own logic; the lanes stay black boxes at their ports
top_synth: $(TOP_NETLIST)
$(TOP)/synth.sha: $(TOP_RTL) $(TOP_DESIGN) $(TOP_SDC) $(TOP)/lane_views.sha tools/synth.tcl tools/tools.mk flow/top/top.mk FORCE
	$(stamp)
$(TOP_NETLIST): $(TOP)/synth.sha
	@mkdir -p $(TOP)/logs
	$(TOP_ENV) SLOW_LIBS="$(LIB_FILES) $(SRAM_LIBS) $(TOP_LANE_LIB)" RESET_INPUTS="rst_core_n presetn" \
		$(call synthesize_boxed,pgen_top,$(TOP)/synth,$(TOP_SDC),$(TOP_RTL),pgen_lane,$(TOP)/logs/1_synth.log)
	@grep -E "FLOW-040" $(TOP)/logs/1_synth.log

# Floorplan and placement
top_floorplan: $(TOP)/floorplan.odb
$(TOP)/floorplan.sha: $(TOP_NETLIST) $(TOP_SDC) $(TOP_FLOOR_FLOW) $(TOP)/lane_views.sha $(TOP_STANDIN) FORCE
	$(stamp)
$(TOP)/floorplan.odb: $(TOP)/floorplan.sha
	$(TOP_ENV) $(call layout,flow/top/floorplan.tcl,$(TOP)/logs/2_floorplan.log)

top_place: $(TOP)/placed.odb
$(TOP)/place.sha: $(TOP)/floorplan.odb $(TOP_SDC) flow/top/place.tcl flow/top/port_nets.tcl flow/top/scan.tcl flow/top/spares.tcl flow/spares.tcl scripts/check_stage.tcl $(TOP)/lane_views.sha FORCE
	$(stamp)
$(TOP)/placed.odb: $(TOP)/place.sha
	$(TOP_ENV) $(call layout,flow/top/place.tcl,$(TOP)/logs/3_place.log)
	@grep -E "^worst slack|^tns" $(TOP)/logs/3_place.log
	STAGE_DB=$@ STAGE_SDC=$(TOP_SDC) STAGE_LEFS="$(SRAM_LEFS) $(TOP_LANE_LEF)" STAGE_LIBS="$(SRAM_LIBS) $(TOP_LANE_LIB)" \
		$(call layout,scripts/check_stage.tcl,$(TOP)/logs/3_place_checks.log)

# Clock trees and the repair behind them, at the slow and the fast corner
top_cts: $(TOP)/cts.odb
$(TOP)/cts.sha: $(TOP)/placed.odb $(TOP_SDC) flow/top/cts.tcl flow/top/clock_procs.tcl flow/top/port_nets.tcl $(TOP)/lane_views.sha FORCE
	$(stamp)
$(TOP)/cts.odb: $(TOP)/cts.sha
	$(TOP_ENV) FAST_LIBS="$(TOP_FAST_LIBS)" FAST_MACRO_LIBS="$(SRAM_LIBS) $(TOP_LANE_FAST_LIB)" LANE_LIB="$(TOP_LANE_LIB)" \
		$(call layout,flow/top/cts.tcl,$(TOP)/logs/4_cts.log)
	@grep -E "^worst slack|^tns" $(TOP)/logs/4_cts.log

# Routing up to M7 under the M8 and M9 supply mesh, judged at global routing first
top_global_route: $(TOP)/global_route.odb
$(TOP)/global_route.sha: $(TOP)/cts.odb $(TOP_SDC) flow/top/global_route.tcl flow/top/port_nets.tcl $(TOP)/lane_views.sha FORCE
	$(stamp)
$(TOP)/global_route.odb: $(TOP)/global_route.sha
	$(TOP_ENV) FAST_LIBS="$(TOP_FAST_LIBS)" FAST_MACRO_LIBS="$(SRAM_LIBS) $(TOP_LANE_FAST_LIB)" \
		$(call layout,flow/top/global_route.tcl,$(TOP)/logs/5_1_global_route.log)
	@grep -E "^worst slack|^tns" $(TOP)/logs/5_1_global_route.log

top_route: $(TOP)/route.odb
$(TOP)/route.odb: $(TOP)/global_route.odb flow/top/detail_route.tcl
	$(TOP_ENV) $(call layout,flow/top/detail_route.tcl,$(TOP)/logs/5_2_route.log)

# ECO on the routed top: the clock branches brought to the lanes and hold repaired at both
# corners, on extracted wires
top_eco: $(TOP)/route_eco.odb
$(TOP)/route_eco.odb: $(TOP)/route.odb $(TOP_SDC) flow/top/route_eco.tcl flow/top/clock_procs.tcl flow/top/port_nets.tcl
	$(TOP_ENV) FAST_LIBS="$(TOP_FAST_LIBS)" FAST_MACRO_LIBS="$(SRAM_LIBS) $(TOP_LANE_FAST_LIB)" LANE_LIB="$(TOP_LANE_LIB)" \
		$(call layout,flow/top/route_eco.tcl,$(TOP)/logs/5_3_route_eco.log)
	@grep -E "delay cells more|nets rerouted|^worst slack|^tns" $(TOP)/logs/5_3_route_eco.log

# Fill, the final database and its timing on extracted wires
top_final: $(TOP)/final.odb
$(TOP)/final.odb: $(TOP)/route_eco.odb flow/top/finish.tcl flow/spares.tcl
	$(TOP_ENV) FAST_LIBS="$(TOP_FAST_LIBS)" FAST_MACRO_LIBS="$(SRAM_LIBS) $(TOP_LANE_FAST_LIB)" \
		$(call layout,flow/top/finish.tcl,$(TOP)/logs/6_final.log)
	@grep -E "^worst slack|^tns" $(TOP)/logs/6_final.log

# GDS with the cells' and the lane's layouts merged in
TOP_LANE_GDS := build/lane/6_final.gds
top_gds: $(TOP)/final.gds
$(TOP)/final.gds: $(TOP)/final.odb flow/top/gds.py
	@test -f $(TOP_LANE_GDS) || { echo "no lane layout at $(TOP_LANE_GDS)"; exit 1; }
	PLATFORM_DIR=$(PLATFORM_DIR) DEF=$(TOP)/final.def GDS=$@ LEFS="$(abspath $(TECH_LEF) $(SC_LEF) $(SRAM_LEFS) $(TOP_LANE_LEF))" \
		LAYOUTS="$(foreach vt,$(VT_TAGS),$(PLATFORM_DIR)/gds/asap7sc7p5t_28_$(vt)_220121a.gds) $(abspath $(TOP_LANE_GDS))" \
		ABSTRACT_ONLY="fakeram_256x128 fakeram_256x64" klayout -zz -r flow/top/gds.py > $(TOP)/logs/6_gds.log 2>&1
	@tail -1 $(TOP)/logs/6_gds.log
	@test -f $@

# Checks of the placed top
top_check: $(TOP)/placed.odb
	python3 scripts/check_top_floorplan.py --def $(TOP)/placed.def --lane-lef $(TOP_LANE_LEF) \
		--sram-lef $(SRAM_LEFS)

top_early: $(TOP)/placed.odb
	signoff run signoff/pgen_top.toml --early $(TOP)/placed.def -D lane=$(patsubst %/,%,$(dir $(TOP_LANE_LEF))) \
		--out build/signoff_top_early -j $(NUM_CORES)

top_picture: runs/pgen_top_placed.png runs/pgen_top_routed.png
runs/pgen_top_placed.png: $(TOP)/placed.odb flow/top/picture.tcl
	$(TOP_ENV) QT_QPA_PLATFORM=offscreen PICTURE_DEF=$(TOP)/placed.def PICTURE_PNG=$@ \
		openroad -no_init -no_splash -gui -exit flow/top/picture.tcl > $(TOP)/logs/picture.log 2>&1
runs/pgen_top_routed.png: $(TOP)/final.odb flow/top/picture.tcl
	$(TOP_ENV) QT_QPA_PLATFORM=offscreen PICTURE_DEF=$(TOP)/final.def PICTURE_PNG=$@ \
		openroad -no_init -no_splash -gui -exit flow/top/picture.tcl > $(TOP)/logs/picture_routed.log 2>&1

clean_top:
	rm -rf $(TOP)

# Landing checks
# Sources and benches of both levels, the lane's mutants, the lane through global placement
# with the stop checks and its equivalence with the RTL, the top placed on whatever lane
# abstract exists, early sign-off and the floorplan checks of both levels.
CI_OUT := build/ci

ci: cases_check ci_function ci_lane ci_top mutant_equivalence eb_depths bond_depths

# Bench cases, written by the models; the committed ones must match what the models write now
.PHONY: cases cases_check
cases:
	python3 model/make_cases.py
	python3 model/make_top_cases.py
cases_check:
	python3 model/make_cases.py --check
	python3 model/make_top_cases.py --check

ci_function:
	signoff run signoff/pgen_lane.toml --only lock,design,bench,mutants,coverage --out $(CI_OUT)/lane_function -j $(NUM_CORES)
	signoff run signoff/pgen_top.toml --only lock,design,bench,mutants,coverage --out $(CI_OUT)/top_function -j $(NUM_CORES)

# The lane variables are set after this file is read, so the target names its path. Cells
# stand off their rows until detailed placement, so the grid is traced without them.
ci_lane: build/lane/3_1_global_place.odb
	STAGE_DB=$< STAGE_SDC=$(LANE_SDC) STAGE_LEFS= STAGE_LIBS= STAGE_UNLEGALIZED=1 \
		$(call layout,scripts/check_stage.tcl,$(LANE)/logs/3_1_global_place_checks.log)
	python3 scripts/check_floorplan.py --def $(LANE)/3_1_global_place.def --settings flow/lane/settings.tcl --lef $(SC_LEF)
	python3 tools/equiv_job.py --folder $(EQUIV)/rtl --netlist $(LANE_NETLIST) --reference $(LANE)/synth/reference.v \
		--reset core_rst_n=0 rx_rst_n=0 $(EQUIV_ARGS)
	$(call equivalence,$(EQUIV)/rtl/job.yaml,$(EQUIV)/rtl/equivalence.log)
	signoff run signoff/pgen_lane.toml --early $(LANE)/3_1_global_place.def --out $(CI_OUT)/lane_early -j $(NUM_CORES)

ci_top: $(TOP)/placed.odb top_check
	signoff run signoff/pgen_top.toml --early $(TOP)/placed.def -D lane=$(patsubst %/,%,$(dir $(TOP_LANE_LEF))) \
		--out $(CI_OUT)/top_early -j $(NUM_CORES)
