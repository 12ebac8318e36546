# Milkfish-PRACH implementation flow

SHELL := /bin/bash
.SHELLFLAGS := -o pipefail -c

export FLOW_HOME ?= /opt/orfs/flow
export FLOW_THREADS ?= 4

BUILD := build/flow
LANE := $(BUILD)/prach_lane
TOP := $(BUILD)/prach_top

PACKAGES := rtl/prach_pkg.sv rtl/prach_tables_pkg.sv

FLOW_LIB := flow/lib/asap7.tcl flow/lib/flow.tcl flow/lib/scan_stitch.tcl
# $(call OPENROAD,BLOCK,FOLDER,SCRIPT): flow/SCRIPT.tcl on the block's build folder
OPENROAD = BLOCK=$(1) BUILD_DIR=$(abspath $(2)) openroad -no_init -no_splash -exit \
	  flow/$(3).tcl > $(2)/$(notdir $(3)).log 2>&1 || (tail -5 $(2)/$(notdir $(3)).log; exit 1)

.PHONY: all synth-lane floorplan-lane place-lane cts-lane cts-repair-lane global-route-lane route-lane \
	fill-lane final-lane gds-lane abstract-lane synth-top floorplan-top place-top cts-top cts-repair-top \
	global-route-top route-top fill-top final-top gds-top ci-flow check-floorplan clean-flow FORCE

all: place-lane place-top

.DELETE_ON_ERROR:

# Each stage's .sum holds the hashes of its inputs and is rewritten only when
# they change, so a stage reruns on a change of content and never on a touch.
# The hashes go to a file of the shell's own, because CI runs two makes that
# stamp the partition's early stages at once.
define stamp
	@mkdir -p $(@D)
	@sha256sum $(filter-out FORCE,$^) > $@.$$$$.new; \
	if cmp -s $@.$$$$.new $@; then rm $@.$$$$.new; else mv $@.$$$$.new $@; fi
endef

# Every stage of a block: $(1) is the block, $(2) its build folder, $(3) what
# its floorplan and placement read beyond its own netlist, $(4) what its clock
# tree and later stages read as well, $(5) the GDS merged into its stream
# beyond the standard cells.
define block_stages
$(2)/synth.sum: $$(PACKAGES) $$($(1)_RTL) flow/synth.tcl flow/lib/asap7.tcl flow/$(1)/setup.tcl FORCE
	$$(stamp)

$(2)/synth.v: $(2)/synth.sum
	BLOCK=$(1) BUILD_DIR=$$(abspath $(2)) RTL_FILES="$$(abspath $$(PACKAGES) $$($(1)_RTL))" \
	  yosys -q -l $(2)/synth.log -c flow/synth.tcl > /dev/null 2>&1 || (tail -5 $(2)/synth.log; exit 1)

$(2)/floorplan.sum: $(2)/synth.sum $(3) flow/floorplan.tcl flow/lib/scan.tcl flow/$(1)/floorplan.tcl \
	constraints/$(1).sdc $$(FLOW_LIB) FORCE
	$$(stamp)

$(2)/floorplan.odb: $(2)/floorplan.sum $(2)/synth.v
	$$(call OPENROAD,$(1),$(2),floorplan)

$(call stage,$(1),$(2),global_place,floorplan,flow/global_place.tcl)
$(call stage,$(1),$(2),repair,global_place,flow/repair.tcl)
$(call stage,$(1),$(2),place,repair,flow/place.tcl)

$(2)/cts.sum: $(2)/place.sum flow/$(1)/clock.tcl flow/lib/clock.tcl $(4) FORCE
	$$(stamp)

$(2)/cts.odb: $(2)/cts.sum $(2)/place.odb
	BLOCK=$(1) BUILD_DIR=$$(abspath $(2)) openroad -no_init -no_splash -exit \
	  flow/$(1)/clock.tcl > $(2)/cts.log 2>&1 || (tail -5 $(2)/cts.log; exit 1)

$(call stage,$(1),$(2),cts_repair,cts,flow/cts_repair.tcl flow/lib/finish.tcl flow/$(1)/route.tcl)
$(call stage,$(1),$(2),global_route,cts_repair,flow/global_route.tcl)
$(call stage,$(1),$(2),route,global_route,flow/detail_route.tcl,detail_route)
$(call stage,$(1),$(2),eco,route,flow/eco.tcl flow/extract.tcl flow/lib/eco.tcl flow/$(1)/eco.tcl)
$(call stage,$(1),$(2),fill,eco,flow/fill.tcl)
$(call stage,$(1),$(2),final,fill,flow/final.tcl)
$(call stream,$(1),$(2),$(5))
endef

# The layer properties are generated next to the DEF, because KLayout reads
# their LEF paths from the DEF's folder and drops vias when they miss. The
# kit's SRAM has no layout, so its cell stays empty in the stream. $(3) is
# the GDS merged beyond the standard cells.
define stream
$(2)/final.gds: $(2)/final.odb $(3)
	python3 $$(FLOW_HOME)/util/generate_klayout_tech.py --template $$(ASAP7)/KLayout/asap7.lyt \
	  --output $(2)/klayout.lyt --reference-dir $(2) --lef-files $$(ASAP7)/lef/asap7_tech_1x_201209.lef \
	  $$(foreach flavour,L R SL,$$(ASAP7)/lef/asap7sc7p5t_28_$$(flavour)_1x_220121a.lef)
	GDS_ALLOW_EMPTY='fakeram_.*' klayout -zz -rd design_name=$(1) -rd in_def=$(2)/final.def -rd in_files="$$(CELL_GDS) $(3)" \
	  -rd seal_file= -rd out_file=$(2)/final.partial.gds -rd tech_file=$(2)/klayout.lyt -rd layer_map= \
	  -r $$(FLOW_HOME)/util/def2stream.py > $(2)/gds.log 2>&1 || (tail -5 $(2)/gds.log; exit 1)
	mv $(2)/final.partial.gds $$@
endef

# One stage run by flow/$(3).tcl, or by flow/$(6).tcl where the script is
# named otherwise: $(4) is the stage it starts from, $(5) its own scripts.
define stage
$(2)/$(3).sum: $(2)/$(4).sum $(5) FORCE
	$$(stamp)

$(2)/$(3).odb: $(2)/$(3).sum $(2)/$(4).odb
	$$(call OPENROAD,$(1),$(2),$(if $(6),$(6),$(3)))
endef

ASAP7 := $(FLOW_HOME)/platforms/asap7
CELL_GDS := $(foreach flavour,L R SL,$(ASAP7)/gds/asap7sc7p5t_28_$(flavour)_220121a.gds)

# lane partition
prach_lane_RTL := $(wildcard rtl/common/*.sv) $(wildcard rtl/lane/*.sv)
$(eval $(call block_stages,prach_lane,$(LANE)))

# short names: synth-lane, route-top and so on; final.tcl also writes
# final.def, final.v and final.spef beside the database
STAGE_FILES := synth/synth.v floorplan/floorplan.odb place/place.odb cts/cts.odb cts-repair/cts_repair.odb \
	global-route/global_route.odb route/route.odb eco/eco.odb fill/fill.odb final/final.odb gds/final.gds
$(foreach pair,$(STAGE_FILES),$(eval $(patsubst %/,%-lane,$(dir $(pair))): $(LANE)/$(notdir $(pair))))
$(foreach pair,$(STAGE_FILES),$(eval $(patsubst %/,%-top,$(dir $(pair))): $(TOP)/$(notdir $(pair))))
abstract-lane: $(LANE)/views/prach_lane.lef

# Views for the top, one session each, so that every Liberty keeps its own
# corner's clock-to-output. LANE_VIEW_STAGE=floorplan gives early views from
# the partition's floorplan, with its ports buffered, so that the top can be
# placed beside the partition's own flow.
LANE_VIEW_STAGE ?= final

$(LANE)/abstract.sum: $(LANE)/$(LANE_VIEW_STAGE).sum flow/abstract.tcl flow/lib/views.tcl FORCE
	$(stamp)

$(LANE)/views/prach_lane.lef: $(LANE)/abstract.sum $(LANE)/$(LANE_VIEW_STAGE).odb
	@pids=""; \
	for view in netlist lef ss tt ff; do \
	  VIEW=$$view VIEW_STAGE=$(LANE_VIEW_STAGE) BLOCK=prach_lane BUILD_DIR=$(abspath $(LANE)) FLOW_THREADS=1 \
	    openroad -no_init -no_splash -exit flow/abstract.tcl > $(LANE)/abstract_$$view.log 2>&1 & \
	  pids="$$pids $$!"; \
	done; \
	failed=0; \
	for pid in $$pids; do wait $$pid || failed=1; done; \
	if [ $$failed -ne 0 ]; then tail -n 3 $(LANE)/abstract_*.log; exit 1; fi

# top
prach_top_RTL := $(wildcard rtl/common/*.sv) $(wildcard rtl/top/*.sv) $(wildcard rtl/lane/*.sv)
# The top's floorplan and placement read the partition's LEF, and its tree and
# later stages the partition's Liberty too, so a partition change that keeps
# its outline and pins reruns the top from the tree.
# write_timing_model writes the same arcs in a different order from run to
# run, so the Liberty views are hashed by their sorted lines. The digest is
# written under a name of its own process, as stamps are, since make signoff
# runs several makes in one build folder at once.
LANE_LIBS := $(foreach corner,ss tt ff,$(LANE)/views/prach_lane_$(corner).lib)
$(LANE)/views/libs.digest: $(LANE)/views/prach_lane.lef FORCE
	@for lib in $(LANE_LIBS); do echo "$$(LC_ALL=C sort $$lib | sha256sum | cut -c1-64)  $$lib"; done > $@.$$$$.new; \
	if cmp -s $@.$$$$.new $@; then rm $@.$$$$.new; else mv $@.$$$$.new $@; fi
$(eval $(call block_stages,prach_top,$(TOP),$(LANE)/views/prach_lane.lef,$(LANE)/views/libs.digest,$(LANE)/final.gds))


# the partition through global placement, then its CI checks
# ci-checks holds the placed database to its constraints, macros and
# supplies as it stands, so ci.sh runs it beside the partition's next stages.
.PHONY: ci-checks
ci-flow: $(LANE)/global_place.odb
	$(MAKE) --no-print-directory ci-checks

ci-checks:
	BLOCK=prach_lane BUILD_DIR=$(abspath $(LANE)) openroad -no_init -no_splash -exit \
	  flow/ci_checks.tcl 2>&1 | tee $(LANE)/ci_checks.log | grep -E "FAIL|passed|Error" 

# the top bench at one and three carriers per lane (CI), and the floorplan
# outline of both levels at one to three from their netlists (outside CI)
.PHONY: carrier-range carrier-outline extra-runs
carrier-range:
	scripts/carrier_range.sh

# the top bench's runs beyond design.json's twelve at the planned count (CI)
extra-runs:
	scripts/extra_runs.sh

carrier-outline:
	scripts/carrier_outline.sh

# floorplan and scan targets on the placed levels; FLOORPLAN_SETTINGS adds a
# settings file read after the block's own
check-floorplan: $(LANE)/place.odb $(TOP)/place.odb
	BLOCK=prach_lane BUILD_DIR=$(abspath $(LANE)) SETTINGS=$(FLOORPLAN_SETTINGS) \
	  openroad -no_init -no_splash -exit scripts/check_floorplan.tcl
	BLOCK=prach_top BUILD_DIR=$(abspath $(TOP)) SETTINGS=$(FLOORPLAN_SETTINGS) \
	  openroad -no_init -no_splash -exit scripts/check_floorplan.tcl

# the ECO's slew targets on a netlist written by the test, with the nets
# that an absolute target misses (no build folder needed)
.PHONY: eco-slew-checks
eco-slew-checks:
	openroad -no_init -no_splash -exit tests/cases/eco_slew_targets.tcl

# The whole sign-off, from a clean checkout: both levels to GDS, the command
# on each, the project's own measurements and the scan shift of the routed
# netlists.
include scripts/measure/measure.mk
include scripts/views/views.mk
include scripts/pictures.mk
include scripts/power/power.mk
include eco/eco.mk

SIGNOFF_JOBS ?= 8

.PHONY: signoff signoff-lane signoff-top scan-shift

signoff-lane: $(LANE)/final.gds $(LANE)/views/prach_lane.lef
	signoff run signoff/prach_lane.toml -j $(SIGNOFF_JOBS) --out build/signoff/prach_lane

signoff-top: $(TOP)/final.gds
	signoff run signoff/prach_top.toml -j $(SIGNOFF_JOBS) --out build/signoff/prach_top

scan_shift = scripts/scan_shift.sh --lane-netlist $(LANE)/final.v --top-netlist $(TOP)/final.v $(1)

scan-shift: $(LANE)/final.odb $(TOP)/final.odb
	$(call scan_shift,lane)
	$(call scan_shift,top)

# make signoff runs its steps side by side where their inputs allow, with
# every step's threads pinned, so that at most 15 run at once. The release
# run's record gives each step's times.
#
#   step               waits for                              threads
#   lane-flow          -                                      8
#   top-flow           lane-flow                              8
#   lane-signoff       lane-flow                              6
#   lane-scan-shift    lane-flow                              1
#   top-signoff        top-flow, lane-scan-shift              14
#   top-scan-shift     top-flow                               1
#   measure-timing     top-signoff, lane-signoff              6
#   power-breakdown    top-signoff, lane-signoff              2
#   views              top-signoff, lane-signoff, timing      4
#   measure-bad-cases  top-signoff, lane-signoff, views       4
#   measure-layout     top-flow, lane-signoff, bad cases      4
#
# The partition's flow runs alone, so it takes eight threads; its detailed
# routing takes more than twice as long on four. At most 15 threads run
# together: top-flow, lane-signoff and lane-scan-shift; then top-signoff and
# top-scan-shift; then measure-timing and power-breakdown, and after them
# the views, the bad cases and the layout figures one after another. The
# top's sign-off spends most of its time on the DRC windows, which share its
# jobs. measure-timing runs its seven sessions three at a time on two
# threads each. The top's sign-off waits for the lane scan shift, and the
# views, bad cases and layout figures for each other, only to hold that
# bound. The clock, offset and flat timing figures, the bad cases and the
# hand-off views (built, read back and set against the routed top) read the
# netlists and parasitics that the two sign-off runs write, so they wait for
# both. The longest chain is lane-flow, top-flow, top-signoff,
# measure-timing, views, measure-bad-cases and measure-layout.
#
# Both sign-off runs take --record, so that runs/signoff.csv gains the
# release's figures (commit it afterwards); without it the record check
# fails on any design change that moves them by more than 2%.
#
# A step runs when the steps it waits for have ended, whatever their verdict,
# except that nothing runs on a flow that failed, because its sub-make would
# build that flow again. Each step writes build/signoff_run/STEP.log, and one
# line (step, start, end, status) to build/signoff_run.log when it ends. The
# target fails at the end, naming every step that failed or was skipped.
SIGNOFF_RUN := build/signoff_run
SIGNOFF_STEPS := lane-flow top-flow lane-signoff lane-scan-shift top-signoff top-scan-shift \
	measure-layout measure-timing measure-bad-cases views power-breakdown

$(SIGNOFF_RUN)/lane-flow.status: COMMAND = $(MAKE) -j1 FLOW_THREADS=8 gds-lane abstract-lane

$(SIGNOFF_RUN)/top-flow.status: $(SIGNOFF_RUN)/lane-flow.status
$(SIGNOFF_RUN)/top-flow.status: FLOWS = lane-flow
$(SIGNOFF_RUN)/top-flow.status: COMMAND = $(MAKE) -j1 FLOW_THREADS=8 gds-top

$(SIGNOFF_RUN)/lane-signoff.status: $(SIGNOFF_RUN)/lane-flow.status
$(SIGNOFF_RUN)/lane-signoff.status: FLOWS = lane-flow
$(SIGNOFF_RUN)/lane-signoff.status: COMMAND = signoff run signoff/prach_lane.toml -j 6 --record --out build/signoff/prach_lane

$(SIGNOFF_RUN)/lane-scan-shift.status: $(SIGNOFF_RUN)/lane-flow.status
$(SIGNOFF_RUN)/lane-scan-shift.status: FLOWS = lane-flow
$(SIGNOFF_RUN)/lane-scan-shift.status: COMMAND = $(call scan_shift,lane)

$(SIGNOFF_RUN)/top-signoff.status: $(SIGNOFF_RUN)/top-flow.status $(SIGNOFF_RUN)/lane-scan-shift.status
$(SIGNOFF_RUN)/top-signoff.status: FLOWS = lane-flow top-flow
$(SIGNOFF_RUN)/top-signoff.status: COMMAND = signoff run signoff/prach_top.toml -j 14 --record --out build/signoff/prach_top

$(SIGNOFF_RUN)/top-scan-shift.status: $(SIGNOFF_RUN)/top-flow.status
$(SIGNOFF_RUN)/top-scan-shift.status: FLOWS = lane-flow top-flow
$(SIGNOFF_RUN)/top-scan-shift.status: COMMAND = $(call scan_shift,top)

$(SIGNOFF_RUN)/measure-layout.status: $(SIGNOFF_RUN)/top-flow.status $(SIGNOFF_RUN)/lane-signoff.status \
	$(SIGNOFF_RUN)/measure-bad-cases.status
$(SIGNOFF_RUN)/measure-layout.status: FLOWS = lane-flow top-flow
$(SIGNOFF_RUN)/measure-layout.status: COMMAND = $(MAKE) -j1 -k $(MEASURE_LAYOUT)

$(SIGNOFF_RUN)/measure-timing.status: $(SIGNOFF_RUN)/top-signoff.status $(SIGNOFF_RUN)/lane-signoff.status
$(SIGNOFF_RUN)/measure-timing.status: FLOWS = lane-flow top-flow
$(SIGNOFF_RUN)/measure-timing.status: COMMAND = $(MAKE) -j3 -k MEASURE_THREADS=2 $(MEASURE_TIMING) hold-buffer-endpoints

$(SIGNOFF_RUN)/measure-bad-cases.status: $(SIGNOFF_RUN)/top-signoff.status $(SIGNOFF_RUN)/lane-signoff.status \
	$(SIGNOFF_RUN)/views.status
$(SIGNOFF_RUN)/measure-bad-cases.status: FLOWS = lane-flow top-flow
$(SIGNOFF_RUN)/measure-bad-cases.status: COMMAND = $(MAKE) -j1 -k measure-bad-cases

$(SIGNOFF_RUN)/power-breakdown.status: $(SIGNOFF_RUN)/top-signoff.status $(SIGNOFF_RUN)/lane-signoff.status
$(SIGNOFF_RUN)/power-breakdown.status: FLOWS = lane-flow top-flow
$(SIGNOFF_RUN)/power-breakdown.status: COMMAND = $(MAKE) -j2 POWER_THREADS=1 power-breakdown

$(SIGNOFF_RUN)/views.status: $(SIGNOFF_RUN)/top-signoff.status $(SIGNOFF_RUN)/lane-signoff.status \
	$(SIGNOFF_RUN)/measure-timing.status
$(SIGNOFF_RUN)/views.status: FLOWS = lane-flow top-flow
$(SIGNOFF_RUN)/views.status: COMMAND = $(MAKE) -j2 views && $(MAKE) -j1 views-check views-check-bad views-compare

# one step: its log, its line in the run log, and pass, fail or skipped in
# its status file; the recipe itself never fails, so that later steps run
$(SIGNOFF_RUN)/%.status: FORCE
	@start=$$(date +%FT%T); \
	failed_flows=$$(for flow in $(FLOWS); do grep -qx pass $(@D)/$$flow.status || echo $$flow; done); \
	if [ -n "$$failed_flows" ]; then \
	  echo "$* skipped:" $$failed_flows "did not pass" > $(@D)/$*.log; \
	  status=skipped; \
	else \
	  { echo "$* started $$start: $(COMMAND)"; ( $(COMMAND) ); } > $(@D)/$*.log 2>&1 && status=pass || status=fail; \
	fi; \
	end=$$(date +%FT%T); \
	echo "$* ended $$end: $$status" >> $(@D)/$*.log; \
	printf '%-18s %s  %s  %s\n' $* "$$start" "$$end" "$$status" | tee -a $(SIGNOFF_RUN).log; \
	echo "$$status" > $@

signoff:
	@rm -rf $(SIGNOFF_RUN)
	@mkdir -p $(SIGNOFF_RUN)
	@printf '%-18s %-19s  %-19s  %s\n' step start end status > $(SIGNOFF_RUN).log
	$(MAKE) --no-print-directory -k -j $(words $(SIGNOFF_STEPS)) $(SIGNOFF_STEPS:%=$(SIGNOFF_RUN)/%.status)
	@failed=""; \
	for step in $(SIGNOFF_STEPS); do \
	  grep -qx pass $(SIGNOFF_RUN)/$$step.status 2>/dev/null || failed="$$failed $$step"; \
	done; \
	if [ -n "$$failed" ]; then echo "signoff: failed or skipped:$$failed"; exit 1; fi; \
	echo "signoff: every step passed"

clean-flow:
	rm -rf $(BUILD)

FORCE:

# the test command of the README and of CI
.PHONY: ci xcheck
ci:
	scripts/ci.sh

xcheck:
	scripts/xcheck.sh

# the top's feed points for sign-off's IR drop, from its floorplan
.PHONY: power-sources
power-sources: $(TOP)/floorplan.odb
	DB=$(TOP)/floorplan.odb OUT=signoff/prach_top.power.toml openroad -no_init -no_splash -exit scripts/power_sources.tcl
