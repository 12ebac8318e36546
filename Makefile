# Milkfish-PRACH implementation flow

SHELL := /bin/bash
.SHELLFLAGS := -o pipefail -c

export FLOW_HOME ?= /opt/orfs/flow
export FLOW_THREADS ?= 4

BUILD := build/flow
LANE := $(BUILD)/prach_lane
TOP := $(BUILD)/prach_top

PACKAGES := rtl/prach_pkg.sv rtl/prach_tables_pkg.sv
LANE_RTL ?= $(PACKAGES) $(wildcard rtl/common/*.sv) $(wildcard rtl/lane/*.sv)
TOP_RTL ?= $(PACKAGES) $(wildcard rtl/common/*.sv) $(wildcard rtl/top/*.sv) $(wildcard rtl/lane/*.sv)

FLOW_LIB := flow/lib/asap7.tcl flow/lib/flow.tcl flow/lib/scan_stitch.tcl
OPENROAD = BLOCK=$(1) BUILD_DIR=$(abspath $(BUILD)/$(1)) openroad -no_init -no_splash -exit \
	  flow/$(2).tcl > $(BUILD)/$(1)/$(2).log 2>&1 || (tail -5 $(BUILD)/$(1)/$(2).log; exit 1)

.PHONY: all synth-lane floorplan-lane place-lane cts-lane cts-repair-lane global-route-lane route-lane \
	fill-lane final-lane gds-lane abstract-lane synth-top floorplan-top place-top \
	cts-trial-top ci-flow check-floorplan clean-flow FORCE

all: place-lane place-top

.DELETE_ON_ERROR:

# Each stage's .sum holds the hashes of its inputs and is rewritten only when
# they change, so a stage reruns on a change of content and never on a touch.
define stamp
	@mkdir -p $(@D)
	@sha256sum $(filter-out FORCE,$^) > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi
endef

# lane partition
synth-lane: $(LANE)/synth.v
floorplan-lane: $(LANE)/floorplan.odb
place-lane: $(LANE)/place.odb
cts-lane: $(LANE)/cts.odb
cts-repair-lane: $(LANE)/cts_repair.odb
global-route-lane: $(LANE)/global_route.odb
route-lane: $(LANE)/route.odb
fill-lane: $(LANE)/fill.odb
final-lane: $(LANE)/final.odb
gds-lane: $(LANE)/final.gds
abstract-lane: $(LANE)/views/prach_lane.lef

$(LANE)/synth.sum: $(LANE_RTL) flow/synth.tcl flow/lib/asap7.tcl flow/prach_lane/setup.tcl FORCE
	$(stamp)

$(LANE)/synth.v: $(LANE)/synth.sum
	BLOCK=prach_lane BUILD_DIR=$(abspath $(LANE)) RTL_FILES="$(abspath $(LANE_RTL))" \
	  yosys -q -l $(LANE)/synth.log -c flow/synth.tcl > /dev/null 2>&1 || (tail -5 $(LANE)/synth.log; exit 1)

$(LANE)/floorplan.sum: $(LANE)/synth.sum flow/floorplan.tcl flow/lib/scan.tcl flow/prach_lane/floorplan.tcl \
	constraints/prach_lane.sdc $(FLOW_LIB) FORCE
	$(stamp)

$(LANE)/floorplan.odb: $(LANE)/floorplan.sum $(LANE)/synth.v
	$(call OPENROAD,prach_lane,floorplan)

$(LANE)/global_place.sum: $(LANE)/floorplan.sum flow/global_place.tcl FORCE
	$(stamp)

$(LANE)/global_place.odb: $(LANE)/global_place.sum $(LANE)/floorplan.odb
	$(call OPENROAD,prach_lane,global_place)

$(LANE)/repair.sum: $(LANE)/global_place.sum flow/repair.tcl FORCE
	$(stamp)

$(LANE)/repair.odb: $(LANE)/repair.sum $(LANE)/global_place.odb
	$(call OPENROAD,prach_lane,repair)

$(LANE)/place.sum: $(LANE)/repair.sum flow/place.tcl FORCE
	$(stamp)

$(LANE)/place.odb: $(LANE)/place.sum $(LANE)/repair.odb
	$(call OPENROAD,prach_lane,place)

$(LANE)/cts.sum: $(LANE)/place.sum flow/prach_lane/clock.tcl flow/lib/clock.tcl FORCE
	$(stamp)

$(LANE)/cts.odb: $(LANE)/cts.sum $(LANE)/place.odb
	BLOCK=prach_lane BUILD_DIR=$(abspath $(LANE)) openroad -no_init -no_splash -exit \
	  flow/prach_lane/clock.tcl > $(LANE)/cts.log 2>&1 || (tail -5 $(LANE)/cts.log; exit 1)

# after the tree: repair at SS and FF, routing, fill and the final database
ROUTE_LIB := flow/lib/finish.tcl flow/prach_lane/route.tcl

$(LANE)/cts_repair.sum: $(LANE)/cts.sum flow/cts_repair.tcl $(ROUTE_LIB) FORCE
	$(stamp)

$(LANE)/cts_repair.odb: $(LANE)/cts_repair.sum $(LANE)/cts.odb
	$(call OPENROAD,prach_lane,cts_repair)

$(LANE)/global_route.sum: $(LANE)/cts_repair.sum flow/global_route.tcl FORCE
	$(stamp)

$(LANE)/global_route.odb: $(LANE)/global_route.sum $(LANE)/cts_repair.odb
	$(call OPENROAD,prach_lane,global_route)

$(LANE)/route.sum: $(LANE)/global_route.sum flow/detail_route.tcl FORCE
	$(stamp)

$(LANE)/route.odb: $(LANE)/route.sum $(LANE)/global_route.odb
	$(call OPENROAD,prach_lane,detail_route)

$(LANE)/fill.sum: $(LANE)/route.sum flow/fill.tcl FORCE
	$(stamp)

$(LANE)/fill.odb: $(LANE)/fill.sum $(LANE)/route.odb
	$(call OPENROAD,prach_lane,fill)

$(LANE)/final.sum: $(LANE)/fill.sum flow/final.tcl FORCE
	$(stamp)

# final.tcl also writes final.def, final.v and final.spef beside the database
$(LANE)/final.odb: $(LANE)/final.sum $(LANE)/fill.odb
	$(call OPENROAD,prach_lane,final)

# The layer properties are generated next to the DEF, because KLayout reads
# their LEF paths from the DEF's folder and drops vias when they miss.
ASAP7 := $(FLOW_HOME)/platforms/asap7
CELL_GDS := $(foreach flavour,L R SL,$(ASAP7)/gds/asap7sc7p5t_28_$(flavour)_220121a.gds)

$(LANE)/final.gds: $(LANE)/final.odb
	python3 $(FLOW_HOME)/util/generate_klayout_tech.py --template $(ASAP7)/KLayout/asap7.lyt \
	  --output $(LANE)/klayout.lyt --reference-dir $(LANE) --lef-files $(ASAP7)/lef/asap7_tech_1x_201209.lef \
	  $(foreach flavour,L R SL,$(ASAP7)/lef/asap7sc7p5t_28_$(flavour)_1x_220121a.lef)
	klayout -zz -rd design_name=prach_lane -rd in_def=$(LANE)/final.def -rd in_files="$(CELL_GDS)" \
	  -rd seal_file= -rd out_file=$(@:.gds=.partial.gds) -rd tech_file=$(LANE)/klayout.lyt -rd layer_map= \
	  -r $(FLOW_HOME)/util/def2stream.py > $(LANE)/gds.log 2>&1 || (tail -5 $(LANE)/gds.log; exit 1)
	mv $(@:.gds=.partial.gds) $@

# Views for the top, one session each, so that every Liberty keeps its own
# corner's clock-to-output. LANE_VIEW_STAGE=cts gives early views from the
# unrouted tree, so that the top can be placed before the lane is routed.
LANE_VIEW_STAGE ?= final

$(LANE)/abstract.sum: $(LANE)/$(LANE_VIEW_STAGE).sum flow/abstract.tcl FORCE
	$(stamp)

$(LANE)/views/prach_lane.lef: $(LANE)/abstract.sum $(LANE)/$(LANE_VIEW_STAGE).odb
	for view in netlist lef ss tt ff; do \
	  VIEW=$$view VIEW_STAGE=$(LANE_VIEW_STAGE) BLOCK=prach_lane BUILD_DIR=$(abspath $(LANE)) \
	    openroad -no_init -no_splash -exit flow/abstract.tcl > $(LANE)/abstract_$$view.log 2>&1 \
	    || (tail -5 $(LANE)/abstract_$$view.log; exit 1) || exit 1; \
	done

# top
synth-top: $(TOP)/synth.v
floorplan-top: $(TOP)/floorplan.odb
place-top: $(TOP)/place.odb
cts-trial-top: $(TOP)/cts.odb

$(TOP)/synth.sum: $(TOP_RTL) flow/synth.tcl flow/lib/asap7.tcl flow/prach_top/setup.tcl FORCE
	$(stamp)

$(TOP)/synth.v: $(TOP)/synth.sum
	BLOCK=prach_top BUILD_DIR=$(abspath $(TOP)) RTL_FILES="$(abspath $(TOP_RTL))" \
	  yosys -q -l $(TOP)/synth.log -c flow/synth.tcl > /dev/null 2>&1 || (tail -5 $(TOP)/synth.log; exit 1)

$(TOP)/floorplan.sum: $(TOP)/synth.sum $(LANE)/abstract.sum flow/floorplan.tcl flow/lib/scan.tcl \
	flow/prach_top/floorplan.tcl constraints/prach_top.sdc $(FLOW_LIB) FORCE
	$(stamp)

$(TOP)/floorplan.odb: $(TOP)/floorplan.sum $(TOP)/synth.v $(LANE)/views/prach_lane.lef
	$(call OPENROAD,prach_top,floorplan)

$(TOP)/global_place.sum: $(TOP)/floorplan.sum flow/global_place.tcl FORCE
	$(stamp)

$(TOP)/global_place.odb: $(TOP)/global_place.sum $(TOP)/floorplan.odb
	$(call OPENROAD,prach_top,global_place)

$(TOP)/repair.sum: $(TOP)/global_place.sum flow/repair.tcl FORCE
	$(stamp)

$(TOP)/repair.odb: $(TOP)/repair.sum $(TOP)/global_place.odb
	$(call OPENROAD,prach_top,repair)

$(TOP)/place.sum: $(TOP)/repair.sum flow/place.tcl FORCE
	$(stamp)

$(TOP)/place.odb: $(TOP)/place.sum $(TOP)/repair.odb
	$(call OPENROAD,prach_top,place)

$(TOP)/cts.sum: $(TOP)/place.sum flow/prach_top/clock.tcl flow/lib/clock.tcl FORCE
	$(stamp)

$(TOP)/cts.odb: $(TOP)/cts.sum $(TOP)/place.odb
	BLOCK=prach_top BUILD_DIR=$(abspath $(TOP)) openroad -no_init -no_splash -exit \
	  flow/prach_top/clock.tcl > $(TOP)/cts.log 2>&1 || (tail -5 $(TOP)/cts.log; exit 1)

# CI: the lane partition from RTL through global placement, held to its
# constraints, macros and supplies
ci-flow: $(LANE)/global_place.odb
	BLOCK=prach_lane BUILD_DIR=$(abspath $(LANE)) openroad -no_init -no_splash -exit \
	  flow/ci_checks.tcl 2>&1 | tee $(LANE)/ci_checks.log | grep -E "FAIL|passed|Error" 

# floorplan and scan targets on the placed levels; FLOORPLAN_SETTINGS adds a
# settings file read after the block's own
check-floorplan: $(LANE)/place.odb $(TOP)/place.odb
	BLOCK=prach_lane BUILD_DIR=$(abspath $(LANE)) SETTINGS=$(FLOORPLAN_SETTINGS) \
	  openroad -no_init -no_splash -exit scripts/check_floorplan.tcl
	BLOCK=prach_top BUILD_DIR=$(abspath $(TOP)) SETTINGS=$(FLOORPLAN_SETTINGS) \
	  openroad -no_init -no_splash -exit scripts/check_floorplan.tcl

clean-flow:
	rm -rf $(BUILD)

FORCE:

# the test command of the README and of CI
.PHONY: ci xcheck
ci:
	scripts/ci.sh

xcheck:
	scripts/xcheck.sh
