# Hand-off views of both levels from their signed-off routed databases, for
# inclusion in the Makefile. Each view is a stage with a .sum of its inputs,
# like the flow's.

VIEWS_OUT ?= build/views
VIEWS_SIGNOFF ?= build/signoff
# The databases are named by absolute path, which no rule of the flow
# matches, so the views take them as they stand and never rebuild them. A
# missing database stops make with "No rule to make target".
VIEWS_FLOW := $(abspath $(BUILD))
# threads of each OpenROAD session, so that make -j2 views keeps to four
VIEWS_THREADS ?= 2

VIEWS_OPENROAD := openroad -no_init -no_splash -exit
VIEWS_STA := sta -no_init -no_splash -threads 1 -exit
VIEWS_CORNERS := SS TT FF
VIEWS_MODES := func shift
views_lower = $(subst S,s,$(subst T,t,$(subst F,f,$(1))))

.PHONY: views views-check views-check-bad views-compare

# Sign-off's parasitics of a corner where its run exists, otherwise the
# flow's own extraction, which serves every corner because the kit has one
# set of extraction rules
views_spef = $(firstword $(wildcard $(VIEWS_SIGNOFF)/$(1)/parasitics/$(2).spef) $(VIEWS_FLOW)/$(1)/final.spef)

# $(call view_copy,BLOCK,VIEW,SOURCE,STAGE): a view copied from the flow
define view_copy
$(VIEWS_OUT)/$(1)/$(4).sum: $(3) FORCE
	$$(stamp)

$(VIEWS_OUT)/$(1)/$(2): $(VIEWS_OUT)/$(1)/$(4).sum
	cp $(3) $$@.partial
	mv $$@.partial $$@
endef

# $(call view_written,BLOCK,VIEW,STAGE,INPUTS,SETTINGS): a view that
# write_view.tcl writes from the routed database
define view_written
$(VIEWS_OUT)/$(1)/$(3).sum: $(VIEWS_FLOW)/$(1)/final.odb $(4) scripts/views/write_view.tcl flow/lib/views.tcl \
	$$(FLOW_LIB) flow/$(1)/setup.tcl FORCE
	$$(stamp)

$(VIEWS_OUT)/$(1)/$(2): $(VIEWS_OUT)/$(1)/$(3).sum
	BLOCK=$(1) BUILD_DIR=$$(abspath $(VIEWS_FLOW)/$(1)) FLOW_THREADS=$(VIEWS_THREADS) OUTPUT=$$@ $(5) \
	  $(VIEWS_OPENROAD) scripts/views/write_view.tcl > $(VIEWS_OUT)/$(1)/$(3).log 2>&1 \
	  || (tail -5 $(VIEWS_OUT)/$(1)/$(3).log; exit 1)
endef

# The top reads the partition's Liberty wherever it is timed.
views_partition_libs = $(if $(filter prach_top,$(1)),$(VIEWS_FLOW)/prach_lane/views/libs.digest)

# GDS, netlist, SPEF and SDC of each level
$(foreach block,prach_lane prach_top,\
  $(eval $(call view_copy,$(block),$(block).gds,$(VIEWS_FLOW)/$(block)/final.gds,gds))\
  $(eval $(call view_copy,$(block),$(block).v,$(VIEWS_FLOW)/$(block)/final.v,netlist))\
  $(foreach corner,$(VIEWS_CORNERS),$(eval $(call view_copy,$(block),$(block)_$(call views_lower,$(corner)).spef,\
    $(call views_spef,$(block),$(corner)),spef_$(corner))))\
  $(foreach mode,$(VIEWS_MODES),$(eval $(call view_written,$(block),$(block)_$(mode).sdc,sdc_$(mode),\
    $(call views_spef,$(block),SS) constraints/$(block).sdc $(call views_partition_libs,$(block)),\
    VIEW=sdc MODE=$(mode) SPEF=$(call views_spef,$(block),SS)))))

# The partition's LEF and Liberty are those written for the top, which must
# come from its routed database and not from an earlier stage (LANE_VIEW_STAGE).
VIEWS_LANE_SOURCE := $(VIEWS_FLOW)/prach_lane/views
VIEWS_LANE_LIBS := $(foreach corner,ss tt ff,$(VIEWS_OUT)/prach_lane/prach_lane_$(corner).lib)
views_lane_routed = grep -q '/final\.sum$$' $(VIEWS_FLOW)/prach_lane/abstract.sum \
	|| { echo "$(VIEWS_LANE_SOURCE) does not come from the routed database"; exit 1; }

$(VIEWS_OUT)/prach_lane/lef.sum: $(VIEWS_LANE_SOURCE)/prach_lane.lef FORCE
	$(stamp)

$(VIEWS_OUT)/prach_lane/prach_lane.lef: $(VIEWS_OUT)/prach_lane/lef.sum
	@$(views_lane_routed)
	cp $(VIEWS_LANE_SOURCE)/prach_lane.lef $@.partial
	mv $@.partial $@

$(VIEWS_OUT)/prach_lane/liberty.sum: $(VIEWS_LANE_SOURCE)/libs.digest FORCE
	$(stamp)

$(VIEWS_LANE_LIBS): $(VIEWS_OUT)/prach_lane/liberty.sum
	@$(views_lane_routed)
	cp $(VIEWS_LANE_SOURCE)/$(@F) $@.partial
	mv $@.partial $@

# The top's LEF, and its Liberty at SS and FF, one session a corner
$(eval $(call view_written,prach_top,prach_top.lef,lef,,VIEW=lef))
$(foreach corner,SS FF,$(eval $(call view_written,prach_top,prach_top_$(call views_lower,$(corner)).lib,liberty_$(corner),\
  $(call views_spef,prach_top,$(corner)) constraints/prach_top.sdc $(VIEWS_FLOW)/prach_lane/views/libs.digest,\
  VIEW=liberty CORNER=$(corner) SPEF=$(call views_spef,prach_top,$(corner)))))

views_files = $(addprefix $(VIEWS_OUT)/$(1)/$(1),.gds .lef .v $(foreach corner,$(VIEWS_CORNERS),\
	_$(call views_lower,$(corner)).spef) $(foreach mode,$(VIEWS_MODES),_$(mode).sdc) \
	$(foreach corner,$(2),_$(corner).lib))

views: $(call views_files,prach_lane,ss tt ff) $(call views_files,prach_top,ss ff)

# Read-back: each view loaded by the tool that takes it, LEF and Liberty in
# OpenROAD, netlist, SPEF and SDC in sta, GDS in KLayout. A missing or
# unreadable view fails. Each check prints its VIEW lines, and every check
# runs before the target fails.
VIEWS_CHECKED ?= $(VIEWS_OUT)

# $(call views_check_run,LOG,COMMAND)
views_check_run = { $(2) > $(1) 2>&1; status=$$?; grep -h '^VIEW' $(1); exit $$status; }

# $(call views_check,BLOCK,FOLDER,LIBERTY CORNERS,PARTITION VIEWS): every
# check of one block's views, in a subshell that fails when any of them failed
views_check = ( export BLOCK=$(1) VIEWS=$(2) PARTITION_VIEWS=$(4) LIBERTY_CORNERS="$(3)" \
	  SPEF_CORNERS="$(call views_lower,$(VIEWS_CORNERS))"; \
	failed=0; \
	mkdir -p $(2)/check; \
	( $(call views_check_run,$(2)/check/gds.log,klayout -zz -rd block=$(1) -rd views=$(2) \
	  -r scripts/views/check_gds.py) ) || failed=1; \
	( $(call views_check_run,$(2)/check/lef.log,$(VIEWS_OPENROAD) -threads 1 scripts/views/check_lef.tcl) ) || failed=1; \
	( $(call views_check_run,$(2)/check/liberty.log,$(VIEWS_OPENROAD) -threads 1 scripts/views/check_liberty.tcl) ) \
	  || failed=1; \
	( $(call views_check_run,$(2)/check/netlist.log,$(VIEWS_STA) scripts/views/check_netlist.tcl) ) || failed=1; \
	( $(call views_check_run,$(2)/check/spef.log,$(VIEWS_STA) scripts/views/check_spef.tcl) ) || failed=1; \
	for mode in $(VIEWS_MODES); do \
	  ( $(call views_check_run,$(2)/check/sdc_$$mode.log,env MODE=$$mode $(VIEWS_STA) scripts/views/check_sdc.tcl) ) \
	    || failed=1; \
	done; \
	exit $$failed )

views-check:
	@failed=0; \
	$(call views_check,prach_lane,$(VIEWS_CHECKED)/prach_lane,ss tt ff,) || failed=1; \
	$(call views_check,prach_top,$(VIEWS_CHECKED)/prach_top,ss ff,$(VIEWS_CHECKED)/prach_lane) || failed=1; \
	exit $$failed

# The read-back must fail on spoiled copies of the partition's views, one
# fault a copy, each with its own FAIL line. The target passes only when
# every fault was caught.
VIEWS_CASES := $(VIEWS_OUT)/cases
VIEWS_CASE_SETTINGS := BLOCK=prach_lane LIBERTY_CORNERS="ss tt ff" SPEF_CORNERS="ss tt ff" MODE=func

# $(call views_bad_case,FAULT,CHECK,LINE): CHECK is a script run with the
# case's folder as VIEWS, and LINE a pattern that its FAIL line must match
views_bad_case = python3 tests/cases/views_bad.py --block prach_lane --source $(VIEWS_OUT)/prach_lane \
	  --fault $(1) --out $(VIEWS_CASES)/$(1) && \
	{ $(VIEWS_CASE_SETTINGS) VIEWS=$(VIEWS_CASES)/$(1) $(2) > $(VIEWS_CASES)/$(1).log 2>&1 \
	  && { echo "$(1): a bad view passed"; exit 1; }; \
	grep -E '^VIEW prach_lane $(strip $(3))' $(VIEWS_CASES)/$(1).log | sed 's/^/$(1): /' | grep . \
	  || { echo "$(1): no line matches $(strip $(3))"; exit 1; }; }

views-check-bad:
	@mkdir -p $(VIEWS_CASES)
	@$(call views_bad_case,gds_cut,klayout -zz -rd block=prach_lane -rd views=$(VIEWS_CASES)/gds_cut \
	  -r scripts/views/check_gds.py,gds prach_lane.gds FAIL)
	@$(call views_bad_case,lef_pin,$(VIEWS_OPENROAD) -threads 1 scripts/views/check_lef.tcl,\
	  lef prach_lane.lef FAIL .*pins differ)
	@$(call views_bad_case,liberty_syntax,$(VIEWS_OPENROAD) -threads 1 scripts/views/check_liberty.tcl,\
	  liberty prach_lane_ss.lib FAIL)
	@$(call views_bad_case,liberty_missing,$(VIEWS_OPENROAD) -threads 1 scripts/views/check_liberty.tcl,\
	  liberty prach_lane_tt.lib FAIL missing)
	@$(call views_bad_case,netlist_cell,$(VIEWS_STA) scripts/views/check_netlist.tcl,\
	  netlist prach_lane.v FAIL 1 instances)
	@$(call views_bad_case,spef_net,$(VIEWS_STA) scripts/views/check_spef.tcl,spef prach_lane_tt.spef FAIL 1 loaded)
	@$(call views_bad_case,sdc_port,$(VIEWS_STA) scripts/views/check_sdc.tcl,sdc prach_lane_func.sdc FAIL 1 warnings)

# The top's Liberty model at SS against the routed top's own timing at its
# ports, and the core clock's tree path in both models against the routed
# registers' latency
VIEWS_COMPARE := $(VIEWS_OUT)/compare

views-compare: $(VIEWS_OUT)/prach_top/prach_top_ss.lib $(VIEWS_OUT)/prach_top/prach_top_ff.lib
	@mkdir -p $(VIEWS_COMPARE)
	BLOCK=prach_top BUILD_DIR=$(VIEWS_FLOW)/prach_top CORNER=SS SPEF=$(call views_spef,prach_top,SS) \
	  OUTPUT=$(VIEWS_COMPARE)/prach_top_SS.tsv FLOW_THREADS=$(VIEWS_THREADS) $(VIEWS_OPENROAD) \
	  scripts/views/compare_model.tcl > $(VIEWS_COMPARE)/prach_top_SS.log 2>&1 \
	  || (tail -5 $(VIEWS_COMPARE)/prach_top_SS.log; exit 1)
	python3 scripts/views/compare_model.py --cell prach_top --model $(VIEWS_OUT)/prach_top/prach_top_ss.lib \
	  --routed $(VIEWS_COMPARE)/prach_top_SS.tsv --insertion $(VIEWS_OUT)/prach_top/prach_top_ff.lib \
	  | tee $(VIEWS_COMPARE)/prach_top_SS.txt
