# Featherfoil-PGEN build: every result lands in build/ and is made again only when the
# content of its inputs changes (each stage keeps a stamp with the sha256 of its inputs).

.DEFAULT_GOAL := all
.DELETE_ON_ERROR:
SHELL := /bin/bash

FLOW_HOME ?= /opt/orfs/flow
PLATFORM_DIR ?= $(FLOW_HOME)/platforms/asap7
SIGNOFF_SDC_DIR ?= /opt/signoff
NUM_CORES := 8

# Slow-corner cells, LVT and RVT (no SLVT)
VT_TAGS := L R
LIB_DIR := $(PLATFORM_DIR)/lib/NLDM
TECH_LEF := $(PLATFORM_DIR)/lef/asap7_tech_1x_201209.lef
SC_LEF := $(foreach vt,$(VT_TAGS),$(PLATFORM_DIR)/lef/asap7sc7p5t_28_$(vt)_1x_220121a.lef)
vt_name = $(if $(filter SL,$(1)),SLVT,$(1)VT)
LIB_FILES := $(foreach vt,$(VT_TAGS), \
	$(LIB_DIR)/asap7sc7p5t_INVBUF_$(call vt_name,$(vt))_SS_nldm_220122.lib.gz \
	$(LIB_DIR)/asap7sc7p5t_SIMPLE_$(call vt_name,$(vt))_SS_nldm_211120.lib.gz \
	$(LIB_DIR)/asap7sc7p5t_AO_$(call vt_name,$(vt))_SS_nldm_211120.lib.gz \
	$(LIB_DIR)/asap7sc7p5t_OA_$(call vt_name,$(vt))_SS_nldm_211120.lib.gz \
	$(LIB_DIR)/asap7sc7p5t_SEQ_$(call vt_name,$(vt))_SS_nldm_220123.lib)

# DFFHQx4 has no scan twin, and the kit's smallest cells crowd the routes
DONT_USE_CELLS := *x1p*_ASAP7* *xp*_ASAP7* DFFHQx4* DFFLQ* DHL* DLL* SDF* ICG*

export PLATFORM_DIR TECH_LEF SC_LEF LIB_FILES DONT_USE_CELLS NUM_CORES

.PHONY: all lane synth floorplan global_place place cts global_route detail_route route gds views equiv early check_floorplan picture runs_picture clean_lane FORCE

# Content stamp of the prerequisites; rewritten only when one of them changes
define stamp
	@mkdir -p $(@D)
	@sha256sum $(filter-out FORCE,$^) | sha256sum > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi
endef

all: lane

include tools/tools.mk
include flow/top/top.mk
include flow/eco.mk
include flow/checks.mk
include flow/sweep.mk
include flow/bond_runs.mk
include flow/release_checks.mk
include flow/handoff.mk
include flow/mutant_equivalence.mk
include flow/gating_equivalence.mk

# Lane partition
LANE := build/lane
LANE_DESIGN := designs/pgen_lane.json
LANE_RTL := $(shell python3 -c 'import json; print(" ".join(json.load(open("$(LANE_DESIGN)"))["files"]))')
LANE_SDC := constraints/pgen_lane.sdc
LANE_COMMON := flow/lane/settings.tcl flow/lane/libraries.tcl
LANE_FLOOR_FLOW := $(addprefix flow/lane/,floorplan.tcl pins.tcl pdn.tcl phy_region.tcl scan_swap.tcl)
LANE_NETLIST := $(LANE)/synth/pgen_lane.v
LANE_ENV = LANE_OUT=$(LANE) LANE_NETLIST=$(LANE_NETLIST) LANE_SDC=$(LANE_SDC)

# Cell libraries of a corner: SS, TT or FF
corner_libs = $(foreach vt,$(VT_TAGS), \
	$(LIB_DIR)/asap7sc7p5t_INVBUF_$(call vt_name,$(vt))_$(1)_nldm_220122.lib.gz \
	$(LIB_DIR)/asap7sc7p5t_SIMPLE_$(call vt_name,$(vt))_$(1)_nldm_211120.lib.gz \
	$(LIB_DIR)/asap7sc7p5t_AO_$(call vt_name,$(vt))_$(1)_nldm_211120.lib.gz \
	$(LIB_DIR)/asap7sc7p5t_OA_$(call vt_name,$(vt))_$(1)_nldm_211120.lib.gz \
	$(LIB_DIR)/asap7sc7p5t_SEQ_$(call vt_name,$(vt))_$(1)_nldm_220123.lib)

lane: gds views picture check_floorplan
synth: $(LANE_NETLIST)
floorplan: $(LANE)/2_floorplan.odb
global_place: $(LANE)/3_1_global_place.odb
place: $(LANE)/3_2_detail_place.odb

# The Makefile's own settings of synthesis, kept apart so that other edits of the Makefile
# leave the lane's netlist alone
$(LANE)/synth.vars: FORCE
	@mkdir -p $(@D)
	@echo "$(LIB_FILES) | $(DONT_USE_CELLS) | $(SYNTH_EFFORT) | $(NUM_CORES)" > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi
$(LANE)/synth.sha: $(LANE_RTL) $(LANE_DESIGN) $(LANE_SDC) tools/synth.tcl tools/tools.mk $(LANE)/synth.vars FORCE
	$(stamp)
# Synthesis and the equivalence reference read one copy of the sources
LANE_SOURCES := $(addprefix $(LANE)/synth/sources/,$(notdir $(LANE_RTL)))
$(LANE_NETLIST): $(LANE)/synth.sha
	@mkdir -p $(LANE)/logs
	rm -rf $(LANE)/synth && mkdir -p $(LANE)/synth/sources && cp $(LANE_RTL) $(LANE)/synth/sources/
	RESET_INPUTS="core_rst_n rx_rst_n" $(call synthesize,pgen_lane,$(LANE)/synth,$(LANE_SDC),$(LANE_SOURCES),$(LANE)/logs/1_synth.log)
	@grep -E "FLOW-040" $(LANE)/logs/1_synth.log
	$(call reference,pgen_lane,$(LANE)/synth/reference.v,$(LANE_SOURCES),scan_out) > $(LANE)/logs/1_reference.log 2>&1
$(LANE)/synth/reference.v: $(LANE_NETLIST) ;

$(LANE)/floorplan.sha: $(LANE_NETLIST) $(LANE_SDC) $(LANE_COMMON) $(LANE_FLOOR_FLOW) FORCE
	$(stamp)
$(LANE)/2_floorplan.odb: $(LANE)/floorplan.sha
	$(LANE_ENV) $(call layout,flow/lane/floorplan.tcl,$(LANE)/logs/2_floorplan.log)

$(LANE)/global_place.sha: $(LANE)/2_floorplan.odb $(LANE_SDC) $(LANE_COMMON) flow/lane/global_place.tcl flow/lane/scan_stitch.tcl flow/lane/spares.tcl flow/spares.tcl FORCE
	$(stamp)
$(LANE)/3_1_global_place.odb: $(LANE)/global_place.sha
	$(LANE_ENV) $(call layout,flow/lane/global_place.tcl,$(LANE)/logs/3_1_global_place.log)

$(LANE)/place.sha: $(LANE)/3_1_global_place.odb $(LANE_SDC) $(LANE_COMMON) flow/lane/detail_place.tcl FORCE
	$(stamp)
$(LANE)/3_2_detail_place.odb: $(LANE)/place.sha
	$(LANE_ENV) $(call layout,flow/lane/detail_place.tcl,$(LANE)/logs/3_2_detail_place.log)
	@grep -E "^worst slack|^tns" $(LANE)/logs/3_2_detail_place.log

# Clock trees and repair behind them, at the slow and the fast corner
cts: $(LANE)/4_cts.odb
$(LANE)/cts.sha: $(LANE)/3_2_detail_place.odb $(LANE_SDC) $(LANE_COMMON) flow/lane/cts.tcl FORCE
	$(stamp)
$(LANE)/4_cts.odb: $(LANE)/cts.sha
	$(LANE_ENV) FAST_LIB_FILES="$(call corner_libs,FF)" $(call layout,flow/lane/cts.tcl,$(LANE)/logs/4_cts.log)
	@grep -E "^worst slack|^tns" $(LANE)/logs/4_cts.log

# Global routing, judged before the detailed route
global_route: $(LANE)/5_1_global_route.odb
$(LANE)/global_route.sha: $(LANE)/4_cts.odb $(LANE_SDC) $(LANE_COMMON) flow/lane/global_route.tcl FORCE
	$(stamp)
$(LANE)/5_1_global_route.odb: $(LANE)/global_route.sha
	$(LANE_ENV) FAST_LIB_FILES="$(call corner_libs,FF)" $(call layout,flow/lane/global_route.tcl,$(LANE)/logs/5_1_global_route.log)
	@grep -E "^worst slack|^tns" $(LANE)/logs/5_1_global_route.log

# Detailed routing
detail_route: $(LANE)/5_2_route.odb
$(LANE)/route.sha: $(LANE)/5_1_global_route.odb $(LANE_SDC) $(LANE_COMMON) flow/lane/detail_route.tcl FORCE
	$(stamp)
$(LANE)/5_2_route.odb: $(LANE)/route.sha
	$(LANE_ENV) FAST_LIB_FILES="$(call corner_libs,FF)" $(call layout,flow/lane/detail_route.tcl,$(LANE)/logs/5_2_route.log)

# Fill, the final database, DEF, netlist and parasitics
route: $(LANE)/6_final.odb
$(LANE)/final.sha: $(LANE)/5_2_route.odb $(LANE_SDC) $(LANE_COMMON) flow/lane/finish.tcl flow/spares.tcl FORCE
	$(stamp)
$(LANE)/6_final.odb: $(LANE)/final.sha
	$(LANE_ENV) FAST_LIB_FILES="$(call corner_libs,FF)" $(call layout,flow/lane/finish.tcl,$(LANE)/logs/6_final.log)
	@grep -E "^worst slack|^tns" $(LANE)/logs/6_final.log
$(LANE)/6_final.def $(LANE)/6_final.v $(LANE)/6_final.spef: $(LANE)/6_final.odb ;

# GDS: the routed DEF with the kit's cell layouts merged in
LANE_CELL_GDS := $(foreach vt,$(VT_TAGS),$(PLATFORM_DIR)/gds/asap7sc7p5t_28_$(vt)_220121a.gds)
gds: $(LANE)/6_final.gds
$(LANE)/6_final.gds: $(LANE)/6_final.def flow/lane/stream.py
	klayout -zz -r flow/lane/stream.py -rd design=pgen_lane -rd def=$< -rd tech=$(PLATFORM_DIR)/KLayout/asap7.lyt \
		-rd lefs="$(TECH_LEF) $(SC_LEF)" -rd cells="$(LANE_CELL_GDS)" -rd out=$(LANE)/6_final.new.gds > $(LANE)/logs/6_gds.log 2>&1
	mv $(LANE)/6_final.new.gds $@

# Views for the top: the abstract and one timing model a corner, each corner in a session of its
# own, from the routed lane and its extracted wires
LANE_CORNERS := slow typical fast
CORNER_TAG_slow := SS
CORNER_TAG_typical := TT
CORNER_TAG_fast := FF
LANE_VIEWS := $(LANE)/views/pgen_lane.lef $(foreach corner,$(LANE_CORNERS),$(LANE)/views/pgen_lane_$(corner).lib)

views: $(LANE_VIEWS)
$(LANE)/views.sha: $(LANE)/6_final.odb $(LANE)/6_final.spef $(LANE_SDC) flow/lane/views.tcl flow/lane/settings.tcl flow/lane/libraries.tcl FORCE
	$(stamp)
$(LANE)/views/pgen_lane_%.lib: $(LANE)/views.sha
	@mkdir -p $(LANE)/views
	$(LANE_ENV) VIEW_DB=$(LANE)/6_final.odb VIEW_SPEF=$(LANE)/6_final.spef VIEW_CORNER=$* \
		LIB_FILES="$(call corner_libs,$(CORNER_TAG_$*))" $(call layout,flow/lane/views.tcl,$(LANE)/logs/views_$*.log)
$(LANE)/views/pgen_lane.lef: $(LANE)/views/pgen_lane_slow.lib ;
# One session at a time, to keep to the thread count
$(LANE)/views/pgen_lane_typical.lib: | $(LANE)/views/pgen_lane_slow.lib
$(LANE)/views/pgen_lane_fast.lib: | $(LANE)/views/pgen_lane_typical.lib

# Checks of the placed lane
check_floorplan: $(LANE)/3_2_detail_place.odb
	python3 scripts/check_floorplan.py --def $(LANE)/3_2_detail_place.def --settings flow/lane/settings.tcl --lef $(SC_LEF)

early: $(LANE)/3_2_detail_place.odb
	signoff run signoff/pgen_lane.toml --early $(LANE)/3_2_detail_place.def --out build/signoff_lane_early -j $(NUM_CORES)

# Equivalence in two proofs: the synthesized netlist against the RTL (the reference comes
# from the synthesis step's own copy of the sources), and the placed netlist against the
# synthesized one, register by register. Scan is held off and the scan outputs left out.
EQUIV = $(realpath $(LANE))/equiv
EQUIV_ARGS = --top pgen_lane --clocks clk_core rx_clk --hold scan_en=0 --drop-ports scan_out
$(LANE)/equiv.sha: $(LANE)/3_2_detail_place.odb $(LANE)/synth/reference.v tools/equiv_job.py tools/tools.mk FORCE
	$(stamp)
$(LANE)/equiv/pass: $(LANE)/equiv.sha
	python3 tools/equiv_job.py --folder $(EQUIV)/rtl --netlist $(LANE_NETLIST) --reference $(LANE)/synth/reference.v \
		--reset core_rst_n=0 rx_rst_n=0 $(EQUIV_ARGS)
	$(call equivalence,$(EQUIV)/rtl/job.yaml,$(EQUIV)/rtl/equivalence.log)
	python3 tools/equiv_job.py --folder $(EQUIV)/layout --netlist $(LANE)/3_2_detail_place.v --golden $(LANE_NETLIST) \
		$(EQUIV_ARGS)
	$(call equivalence,$(EQUIV)/layout/job.yaml,$(EQUIV)/layout/equivalence.log)
	touch $@
equiv: $(LANE)/equiv/pass

# Pictures of the placed and the routed lane; runs/ keeps copies for the documents (make runs_picture)
picture: $(LANE)/pgen_lane_placed.png $(LANE)/pgen_lane_routed.png
$(LANE)/pgen_lane_placed.png: $(LANE)/3_2_detail_place.odb scripts/lane_picture.tcl
	QT_QPA_PLATFORM=offscreen LANE_DEF=$(LANE)/3_2_detail_place.def PICTURE=$@ \
		openroad -no_init -no_splash -exit scripts/lane_picture.tcl > $(LANE)/logs/picture.log 2>&1
$(LANE)/pgen_lane_routed.png: $(LANE)/6_final.odb scripts/lane_picture.tcl
	QT_QPA_PLATFORM=offscreen LANE_DEF=$(LANE)/6_final.def PICTURE=$@ \
		openroad -no_init -no_splash -exit scripts/lane_picture.tcl > $(LANE)/logs/picture_routed.log 2>&1
runs_picture: $(LANE)/pgen_lane_placed.png $(LANE)/pgen_lane_routed.png
	cp $(LANE)/pgen_lane_placed.png runs/pgen_lane_placed.png
	cp $(LANE)/pgen_lane_routed.png runs/pgen_lane_routed.png

clean_lane:
	rm -rf $(LANE)

FORCE:
