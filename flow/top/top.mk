# Top level

TOP := build/top
TOP_DESIGN := design.json
TOP_RTL = $(shell python3 -c 'import json; print(" ".join(json.load(open("$(TOP_DESIGN)"))["files"]))')
TOP_SDC := constraints/pgen_top.sdc
TOP_FLOW := $(wildcard flow/top/*.tcl)
TOP_NETLIST := $(TOP)/synth/pgen_top.v

SRAM_LEFS := $(PLATFORM_DIR)/lef/fakeram_256x128.lef $(PLATFORM_DIR)/lef/fakeram_256x64.lef
SRAM_LIBS := $(PLATFORM_DIR)/lib/NLDM/fakeram_256x128.lib $(PLATFORM_DIR)/lib/NLDM/fakeram_256x64.lib

# Lane views: the lane flow's own once they exist, until then a stand-in abstract without timing
TOP_LANE_LEF = $(firstword $(wildcard build/lane/views/pgen_lane.lef) $(TOP)/standin/pgen_lane.lef)
TOP_LANE_LIB = $(wildcard build/lane/views/pgen_lane_slow.lib)

TOP_ENV = TOP_OUT=$(TOP) TOP_NETLIST=$(TOP_NETLIST) TOP_SDC=$(TOP_SDC) THREADS=$(NUM_CORES) \
	SLOW_LIBS="$(LIB_FILES)" CELL_LEFS="$(SC_LEF)" DONT_USE="$(DONT_USE_CELLS)" \
	MACRO_LEFS="$(SRAM_LEFS) $(TOP_LANE_LEF)" MACRO_LIBS="$(SRAM_LIBS) $(TOP_LANE_LIB)"

.PHONY: top top_synth top_floorplan top_place top_early top_check top_picture clean_top ci

top: top_place top_check top_picture

# Stand-in lane abstract at the planned outline
$(TOP)/standin/pgen_lane.lef: rtl/pgen_lane.sv rtl/pgen_pkg.sv flow/top/lane_standin.py
	@mkdir -p $(@D)
	python3 flow/top/lane_standin.py --rtl rtl/pgen_lane.sv --package rtl/pgen_pkg.sv --width 49 --height 147 -o $@

# Synthesis of the top's own logic; the lanes stay black boxes at their ports
top_synth: $(TOP_NETLIST)
$(TOP)/synth.sha: $(TOP_RTL) $(TOP_DESIGN) $(TOP_SDC) $(TOP_LANE_LIB) tools/synth.tcl tools/tools.mk flow/top/top.mk FORCE
	$(stamp)
$(TOP_NETLIST): $(TOP)/synth.sha
	@mkdir -p $(TOP)/logs
	$(TOP_ENV) SLOW_LIBS="$(LIB_FILES) $(SRAM_LIBS) $(TOP_LANE_LIB)" RESET_INPUTS="rst_core_n presetn" \
		$(call synthesize_boxed,pgen_top,$(TOP)/synth,$(TOP_SDC),$(TOP_RTL),pgen_lane,$(TOP)/logs/1_synth.log)
	@grep -E "FLOW-040" $(TOP)/logs/1_synth.log

# Floorplan and placement
top_floorplan: $(TOP)/floorplan.odb
$(TOP)/floorplan.sha: $(TOP_NETLIST) $(TOP_SDC) $(TOP_FLOW) $(TOP_LANE_LEF) FORCE
	$(stamp)
$(TOP)/floorplan.odb: $(TOP)/floorplan.sha
	$(TOP_ENV) $(call layout,flow/top/floorplan.tcl,$(TOP)/logs/2_floorplan.log)

top_place: $(TOP)/placed.odb
$(TOP)/place.sha: $(TOP)/floorplan.odb $(TOP_SDC) $(TOP_FLOW) $(TOP_LANE_LIB) FORCE
	$(stamp)
$(TOP)/placed.odb: $(TOP)/place.sha
	$(TOP_ENV) $(call layout,flow/top/place.tcl,$(TOP)/logs/3_place.log)
	@grep -E "^worst slack|^tns" $(TOP)/logs/3_place.log

# Checks of the placed top
top_check: $(TOP)/placed.odb
	python3 scripts/check_top_floorplan.py --def $(TOP)/placed.def --lane-lef $(TOP_LANE_LEF) \
		--sram-lef $(SRAM_LEFS)

top_early: $(TOP)/placed.odb
	signoff run signoff/pgen_top.toml --early $(TOP)/placed.def -D lane=$(patsubst %/,%,$(dir $(TOP_LANE_LEF))) \
		--out build/signoff_top_early -j $(NUM_CORES)

top_picture: runs/pgen_top_placed.png
runs/pgen_top_placed.png: $(TOP)/placed.odb flow/top/picture.tcl
	$(TOP_ENV) QT_QPA_PLATFORM=offscreen PICTURE_DEF=$(TOP)/placed.def PICTURE_PNG=$@ \
		openroad -no_init -no_splash -gui -exit flow/top/picture.tcl > $(TOP)/logs/picture.log 2>&1

clean_top:
	rm -rf $(TOP)

# Landing checks, in order: sources and benches, the lane through global placement and its
# equivalence, early sign-off of both levels, and the floorplan checks
ci:
	signoff run signoff/pgen_lane.toml --only lock,design,bench
	signoff run signoff/pgen_top.toml --only lock,design,bench
	$(MAKE) global_place equiv
	$(MAKE) early top_early
	$(MAKE) check_floorplan top_check
