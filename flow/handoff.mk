# Hand-off views of both levels for the chip

# This file is read ahead of the lane's variables, so the lane's paths are written out.
HANDOFF := build/handoff
HANDOFF_LANE := $(HANDOFF)/pgen_lane
HANDOFF_TOP := $(HANDOFF)/pgen_top
HANDOFF_SCRIPT := flow/top/handoff_views.tcl
HANDOFF_CORNERS := slow typical fast
HANDOFF_MODES := func scan_shift
HANDOFF_TAG_slow := SS
HANDOFF_TAG_typical := TT
HANDOFF_TAG_fast := FF

# Sessions of this file take their own thread count. NUM_CORES stays as it is, since the lane's
# synthesis stamp records it and a new value would rebuild both levels.
HANDOFF_CORES ?= 2

HANDOFF_VIEWS := $(foreach level,pgen_lane pgen_top, \
	$(addprefix $(HANDOFF)/$(level)/$(level),.gds .lef .v \
		$(foreach corner,$(HANDOFF_CORNERS),_$(corner).lib _$(corner).spef) \
		$(foreach mode,$(HANDOFF_MODES),_$(mode).sdc)))

.PHONY: handoff pin_order clean_handoff
handoff: $(HANDOFF_VIEWS)
	@ls -l $(HANDOFF_LANE) $(HANDOFF_TOP)

# Copies of what the flows write
define handoff_copy
	@mkdir -p $(@D)
	cp $(1) $@.new
	mv $@.new $@
endef
$(HANDOFF_LANE)/pgen_lane.gds: build/lane/6_final.gds
	$(call handoff_copy,$<)
$(HANDOFF_LANE)/pgen_lane.lef: build/lane/views/pgen_lane.lef
	$(call handoff_copy,$<)
$(HANDOFF_LANE)/pgen_lane_%.lib: build/lane/views/pgen_lane_%.lib
	$(call handoff_copy,$<)
$(HANDOFF_LANE)/pgen_lane.v: build/lane/6_final.v
	$(call handoff_copy,$<)
$(HANDOFF_TOP)/pgen_top.gds: $(TOP)/final.gds
	$(call handoff_copy,$<)
# The top's finishing step writes its netlist beside the database
$(HANDOFF_TOP)/pgen_top.v: $(TOP)/final.odb
	$(call handoff_copy,$(TOP)/final.v)

# Inputs of the sessions, staged by content
$(HANDOFF_LANE)/corners.sha: build/lane/6_final.odb $(HANDOFF_SCRIPT) FORCE
	$(stamp)
$(HANDOFF_LANE)/modes.sha: build/lane/6_final.odb constraints/pgen_lane.sdc $(HANDOFF_SCRIPT) FORCE
	$(stamp)
$(HANDOFF_TOP)/corners.sha: $(TOP)/final.odb $(TOP_SDC) $(SRAM_LIBS) \
		$(foreach corner,$(HANDOFF_CORNERS),build/lane/views/pgen_lane_$(corner).lib) $(HANDOFF_SCRIPT) FORCE
	$(stamp)
$(HANDOFF_TOP)/modes.sha: $(TOP)/final.odb $(TOP_SDC) $(SRAM_LIBS) build/lane/views/pgen_lane_slow.lib \
		$(HANDOFF_SCRIPT) FORCE
	$(stamp)

# Sessions one at a time, at HANDOFF_CORES threads
.NOTPARALLEL: handoff
$(HANDOFF)/%: private NUM_CORES := $(HANDOFF_CORES)

# Lane: parasitics of each corner, and the constraints of each mode
$(HANDOFF_LANE)/pgen_lane_%.spef: $(HANDOFF_LANE)/corners.sha
	@mkdir -p $(HANDOFF)/logs
	HANDOFF_LEVEL=pgen_lane HANDOFF_OUT=$(HANDOFF_LANE) HANDOFF_DB=build/lane/6_final.odb HANDOFF_CORNER=$* \
		HANDOFF_LIBS="$(call corner_libs,$(HANDOFF_TAG_$*))" \
		$(call layout,$(HANDOFF_SCRIPT),$(HANDOFF)/logs/pgen_lane_$*.log)

$(HANDOFF_LANE)/pgen_lane_%.sdc: $(HANDOFF_LANE)/modes.sha $(HANDOFF_LANE)/pgen_lane_slow.spef
	@mkdir -p $(HANDOFF)/logs
	HANDOFF_LEVEL=pgen_lane HANDOFF_OUT=$(HANDOFF_LANE) HANDOFF_DB=build/lane/6_final.odb HANDOFF_MODE=$* \
		HANDOFF_LIBS="$(call corner_libs,SS)" HANDOFF_SPEF=$(HANDOFF_LANE)/pgen_lane_slow.spef \
		HANDOFF_SDC=constraints/pgen_lane.sdc $(call layout,$(HANDOFF_SCRIPT),$(HANDOFF)/logs/pgen_lane_$*.log)

# Top: parasitics, timing model and (at the slow corner) abstract of each corner, with the lane's
# model of the same corner, and the constraints of each mode
$(HANDOFF_TOP)/pgen_top_%.lib $(HANDOFF_TOP)/pgen_top_%.spef: $(HANDOFF_TOP)/corners.sha
	@mkdir -p $(HANDOFF)/logs
	HANDOFF_LEVEL=pgen_top HANDOFF_OUT=$(HANDOFF_TOP) HANDOFF_DB=$(TOP)/final.odb HANDOFF_CORNER=$* HANDOFF_MODEL=1 \
		HANDOFF_LIBS="$(call corner_libs,$(HANDOFF_TAG_$*)) $(SRAM_LIBS) build/lane/views/pgen_lane_$*.lib" \
		HANDOFF_SDC=$(TOP_SDC) $(if $(filter-out typical,$*),HANDOFF_ESTIMATE="arcs through the SRAMs rest on their typical model") \
		$(call layout,$(HANDOFF_SCRIPT),$(HANDOFF)/logs/pgen_top_$*.log)
$(HANDOFF_TOP)/pgen_top.lef: $(HANDOFF_TOP)/pgen_top_slow.lib ;

$(HANDOFF_TOP)/pgen_top_%.sdc: $(HANDOFF_TOP)/modes.sha $(HANDOFF_TOP)/pgen_top_slow.spef
	@mkdir -p $(HANDOFF)/logs
	HANDOFF_LEVEL=pgen_top HANDOFF_OUT=$(HANDOFF_TOP) HANDOFF_DB=$(TOP)/final.odb HANDOFF_MODE=$* \
		HANDOFF_LIBS="$(call corner_libs,SS) $(SRAM_LIBS) build/lane/views/pgen_lane_slow.lib" \
		HANDOFF_SPEF=$(HANDOFF_TOP)/pgen_top_slow.spef HANDOFF_SDC=$(TOP_SDC) \
		$(call layout,$(HANDOFF_SCRIPT),$(HANDOFF)/logs/pgen_top_$*.log)

# PHY-edge pin order of both levels, for the integration notes
pin_order: build/lane/6_final.def build/lane/views/pgen_lane.lef $(TOP)/final.odb scripts/pin_order.py
	python3 scripts/pin_order.py --lane-def build/lane/6_final.def --top-def $(TOP)/final.def \
		--lane-lef build/lane/views/pgen_lane.lef -o doc/pin_order.rst

clean_handoff:
	rm -rf $(HANDOFF)
