# Project measurements of the routed design, for inclusion in the Makefile.
# Each target prints its MEASURE lines and fails when a figure fails.

MEASURE_OUT ?= build/measure
MEASURE_LANE_DB ?= build/flow/prach_lane/final.odb
MEASURE_TOP_DB ?= build/flow/prach_top/final.odb
MEASURE_LANE_VIEWS ?= build/flow/prach_lane/views
MEASURE_LANE_NETLIST ?= build/signoff/prach_lane/layout/final.v
MEASURE_TOP_NETLIST ?= build/signoff/prach_top/layout/final.v
MEASURE_LANE_PARASITICS ?= build/signoff/prach_lane/parasitics
MEASURE_TOP_PARASITICS ?= build/signoff/prach_top/parasitics
SKEW_SCHEDULE ?= signoff/skew_schedule.tsv

# SS parasitics of the clock measurements; set both empty to estimate them
# from placement before routing
MEASURE_LANE_SPEF ?= $(MEASURE_LANE_PARASITICS)/SS.spef
MEASURE_TOP_SPEF ?= $(MEASURE_TOP_PARASITICS)/SS.spef

# threads of each OpenROAD or sta session
MEASURE_THREADS ?= 4
MEASURE_OPENROAD := openroad -no_init -no_splash -threads $(MEASURE_THREADS) -exit
MEASURE_STA := sta -no_init -no_splash -threads $(MEASURE_THREADS) -exit

# $(call measure_run,LOG,COMMAND): the command's log goes to LOG, its
# MEASURE lines to the terminal, and its status to make
measure_run = mkdir -p $(dir $(1)) && { $(2) > $(1) 2>&1; status=$$?; grep -h '^MEASURE' $(1); exit $$status; }

.PHONY: measure measure-utilization measure-slvt measure-clock measure-offsets measure-hold-buffers \
	hold-buffer-endpoints measure-channels measure-flat-timing measure-bad-cases skew-schedule-doc

# Figures of the routed databases alone, and figures that read the sign-off
# runs' netlists and parasitics, which make signoff runs after those runs
MEASURE_LAYOUT := measure-utilization measure-slvt measure-hold-buffers measure-channels
# Flat timing is one sta session a mode and corner, each its own target, so
# that make -j runs them side by side.
FLAT_TIMING_RUNS := func_SS func_FF shift_SS shift_FF
FLAT_TIMING_TARGETS := $(FLAT_TIMING_RUNS:%=measure-flat-timing-%)
MEASURE_TIMING := measure-clock measure-offsets $(FLAT_TIMING_TARGETS)
.PHONY: $(FLAT_TIMING_TARGETS)

measure: $(MEASURE_LAYOUT) $(MEASURE_TIMING)

measure-utilization:
	@$(call measure_run,$(MEASURE_OUT)/utilization_prach_lane.log,BLOCK=prach_lane DB=$(MEASURE_LANE_DB) \
	  $(MEASURE_OPENROAD) scripts/measure/utilization.tcl)
	@$(call measure_run,$(MEASURE_OUT)/utilization_prach_top.log,BLOCK=prach_top DB=$(MEASURE_TOP_DB) \
	  $(MEASURE_OPENROAD) scripts/measure/utilization.tcl)

measure-slvt:
	@$(call measure_run,$(MEASURE_OUT)/slvt_prach_lane.log,BLOCK=prach_lane DB=$(MEASURE_LANE_DB) \
	  $(MEASURE_OPENROAD) scripts/measure/slvt_share.tcl)
	@$(call measure_run,$(MEASURE_OUT)/slvt_prach_top.log,BLOCK=prach_top DB=$(MEASURE_TOP_DB) \
	  $(MEASURE_OPENROAD) scripts/measure/slvt_share.tcl)

measure-clock:
	@$(call measure_run,$(MEASURE_OUT)/partition_clock.log,DB=$(MEASURE_LANE_DB) SPEF=$(MEASURE_LANE_SPEF) \
	  OUTPUT=$(MEASURE_OUT)/partition_clock.tsv SKEW_SCHEDULE=$(SKEW_SCHEDULE) $(MEASURE_OPENROAD) scripts/measure/partition_clock.tcl)
	@$(call measure_run,$(MEASURE_OUT)/clock_tree.log,DB=$(MEASURE_TOP_DB) SPEF=$(MEASURE_TOP_SPEF) \
	  VIEWS=$(MEASURE_LANE_VIEWS) PARTITION_CLOCK=$(MEASURE_OUT)/partition_clock.tsv \
	  SKEW_SCHEDULE=$(SKEW_SCHEDULE) $(MEASURE_OPENROAD) scripts/measure/clock_tree.tcl)

# The schedule's groups inside the partition are measured on the partition's
# database, the top's own on the top's; each at SS and FF on that corner's
# sign-off parasitics. The target fails if any of the four failed.
measure-offsets:
	@failed=0; \
	for corner in SS FF; do \
	  ( $(call measure_run,$(MEASURE_OUT)/skew_offsets_prach_lane_$${corner}.log,LEVEL=prach_lane \
	    DB=$(MEASURE_LANE_DB) SPEF=$(MEASURE_LANE_PARASITICS)/$${corner}.spef SKEW_SCHEDULE=$(SKEW_SCHEDULE) \
	    CORNER=$$corner $(MEASURE_OPENROAD) scripts/measure/skew_offsets.tcl) ) || failed=1; \
	  ( $(call measure_run,$(MEASURE_OUT)/skew_offsets_prach_top_$${corner}.log,LEVEL=prach_top \
	    DB=$(MEASURE_TOP_DB) SPEF=$(MEASURE_TOP_PARASITICS)/$${corner}.spef VIEWS=$(MEASURE_LANE_VIEWS) \
	    SKEW_SCHEDULE=$(SKEW_SCHEDULE) CORNER=$$corner $(MEASURE_OPENROAD) scripts/measure/skew_offsets.tcl) ) || failed=1; \
	done; \
	exit $$failed

# The delivered schedule with its achieved offsets, from the OFFSET lines of
# the logs above. MEASURE_RUN names the run of the measured databases, and
# the target fails if a group lacks a measurement at either corner.
SKEW_SCHEDULE_DOC ?= doc/skew_schedule.rst

skew-schedule-doc:
	@test -n "$(MEASURE_RUN)" || { echo "skew-schedule-doc: set MEASURE_RUN to the run of the measured databases"; exit 1; }
	SKEW_SCHEDULE=$(SKEW_SCHEDULE) MEASURE_OUT=$(MEASURE_OUT) MEASURE_RUN="$(MEASURE_RUN)" OUT=$(SKEW_SCHEDULE_DOC) \
	  tclsh scripts/measure/skew_schedule_doc.tcl

measure-hold-buffers:
	@$(call measure_run,$(MEASURE_OUT)/hold_buffers_prach_lane.log,BLOCK=prach_lane DB=$(MEASURE_LANE_DB) \
	  $(MEASURE_OPENROAD) scripts/measure/hold_buffers.tcl)
	@$(call measure_run,$(MEASURE_OUT)/hold_buffers_prach_top.log,BLOCK=prach_top DB=$(MEASURE_TOP_DB) \
	  $(MEASURE_OPENROAD) scripts/measure/hold_buffers.tcl)

# The top's hold buffers by the endpoint, clock and master that each serves,
# on FF parasitics; a report with no limit, so it is not part of measure.
hold-buffer-endpoints:
	@mkdir -p $(MEASURE_OUT)
	@BLOCK=prach_top DB=$(MEASURE_TOP_DB) SPEF=$(MEASURE_TOP_PARASITICS)/FF.spef VIEWS=$(MEASURE_LANE_VIEWS) \
	  OUTPUT=$(MEASURE_OUT)/hold_buffer_endpoints_prach_top.tsv \
	  $(MEASURE_OPENROAD) scripts/measure/hold_buffer_endpoints.tcl > $(MEASURE_OUT)/hold_buffer_endpoints_prach_top.log 2>&1 \
	  || { tail -5 $(MEASURE_OUT)/hold_buffer_endpoints_prach_top.log; exit 1; }
	@sed -n '/^buffers /,$$p' $(MEASURE_OUT)/hold_buffer_endpoints_prach_top.log

measure-channels:
	@$(call measure_run,$(MEASURE_OUT)/channels.log,DB=$(MEASURE_TOP_DB) \
	  $(MEASURE_OPENROAD) scripts/measure/channels.tcl)

# Every mode and corner is a target of its own (measure-flat-timing-func_SS
# and so on); measure-flat-timing runs all four and fails if any of them
# failed (with -k, after all four have run).
measure-flat-timing: $(FLAT_TIMING_TARGETS)

$(FLAT_TIMING_TARGETS): measure-flat-timing-%:
	@$(call measure_run,$(MEASURE_OUT)/flat_timing_$*.log,MODE=$(word 1,$(subst _, ,$*)) \
	  CORNER=$(word 2,$(subst _, ,$*)) \
	  TOP_NETLIST=$(MEASURE_TOP_NETLIST) LANE_NETLIST=$(MEASURE_LANE_NETLIST) \
	  TOP_PARASITICS=$(MEASURE_TOP_PARASITICS) LANE_PARASITICS=$(MEASURE_LANE_PARASITICS) \
	  LANE_VIEWS=$(MEASURE_LANE_VIEWS) $(MEASURE_STA) scripts/measure/flat_timing.tcl)

# Each script must fail on its spoiled input. The databases and SPEF files
# are spoiled copies of the ones above, written under MEASURE_OUT/cases. Of
# the partition's SPEF, one copy has its wires from the pins 1000 times as
# resistive, and one has a net just over its driver's 92.16 fF (BUFx2 at
# SS), which sta's violator search does not count.
MEASURE_CASES := $(MEASURE_OUT)/cases

# $(call measure_bad_lines,NAME,REGEX,COMMAND): passes only when COMMAND
# fails and prints a line that REGEX matches
measure_bad_lines = { $(3) > $(MEASURE_CASES)/$(1).log 2>&1 && { echo "$(1): a bad input passed"; exit 1; }; \
	grep -E '$(2)' $(MEASURE_CASES)/$(1).log | sed 's/^/$(1): /' | grep . || \
	{ echo "$(1): no line matches $(2)"; exit 1; }; }

# $(call measure_bad_case,NAME,COMMAND): any FAIL or ERROR line
measure_bad_case = $(call measure_bad_lines,$(1),^MEASURE .*(FAIL$$|ERROR),$(2))

# $(call measure_bad_figure,NAME,FIGURE,COMMAND): FIGURE's own line fails, for
# a figure that the routed design passes while another figure of the same
# script fails
measure_bad_figure = $(call measure_bad_lines,$(1),^MEASURE $(2) .*FAIL$$,$(3))

# $(call measure_spoil_spef,NAME,SPEF,SETTINGS): a spoiled copy of a SPEF file
# in MEASURE_CASES/NAME, under the same file name
measure_spoil_spef = $(3) SPEF=$(2) OUT=$(MEASURE_CASES)/$(1)/$(notdir $(2)) tclsh tests/cases/measure_bad_parasitics.tcl \
	> $(MEASURE_CASES)/spoil_$(1).log 2>&1 || { tail -5 $(MEASURE_CASES)/spoil_$(1).log; exit 1; }

measure_spoil = CASE=$(1) DB=$(2) OUT=$(MEASURE_CASES)/$(1).odb $(MEASURE_OPENROAD) tests/cases/measure_bad_databases.tcl \
	> $(MEASURE_CASES)/spoil_$(1).log 2>&1 || { tail -5 $(MEASURE_CASES)/spoil_$(1).log; exit 1; }

measure-bad-cases:
	@mkdir -p $(MEASURE_CASES)
	@$(call measure_spoil,channel,$(MEASURE_TOP_DB))
	@$(call measure_spoil,partition_missing,$(MEASURE_TOP_DB))
	@$(call measure_spoil,partition_clock,$(MEASURE_TOP_DB))
	@$(call measure_spoil,clock_root,$(MEASURE_TOP_DB))
	@$(call measure_spoil,slvt,$(MEASURE_LANE_DB))
	@$(call measure_spoil,hold,$(MEASURE_LANE_DB))
	@$(call measure_bad_case,utilization,BLOCK=prach_top DB=$(MEASURE_CASES)/partition_missing.odb \
	  $(MEASURE_OPENROAD) scripts/measure/utilization.tcl)
	@$(call measure_bad_case,slvt,BLOCK=prach_lane DB=$(MEASURE_CASES)/slvt.odb \
	  $(MEASURE_OPENROAD) scripts/measure/slvt_share.tcl)
	@$(call measure_run,$(MEASURE_CASES)/partition_clock_good.log,DB=$(MEASURE_LANE_DB) SPEF=$(MEASURE_LANE_SPEF) \
	  OUTPUT=$(MEASURE_CASES)/partition_clock.tsv SKEW_SCHEDULE=$(SKEW_SCHEDULE) $(MEASURE_OPENROAD) scripts/measure/partition_clock.tcl)
	@$(call measure_bad_figure,clock,clock_skew_outside_schedule_ps,DB=$(MEASURE_CASES)/partition_clock.odb SPEF=$(MEASURE_TOP_SPEF) \
	  VIEWS=$(MEASURE_LANE_VIEWS) PARTITION_CLOCK=$(MEASURE_CASES)/partition_clock.tsv \
	  SKEW_SCHEDULE=$(SKEW_SCHEDULE) $(MEASURE_OPENROAD) scripts/measure/clock_tree.tcl)
	@$(call measure_bad_figure,clock_root,clock_insertion_top_ps,DB=$(MEASURE_CASES)/clock_root.odb SPEF=$(MEASURE_TOP_SPEF) \
	  VIEWS=$(MEASURE_LANE_VIEWS) PARTITION_CLOCK=$(MEASURE_CASES)/partition_clock.tsv \
	  SKEW_SCHEDULE=$(SKEW_SCHEDULE) $(MEASURE_OPENROAD) scripts/measure/clock_tree.tcl)
	@$(call measure_bad_case,offsets_missing,DB=$(MEASURE_TOP_DB) SPEF=$(MEASURE_TOP_SPEF) VIEWS=$(MEASURE_LANE_VIEWS) \
	  SKEW_SCHEDULE=$(MEASURE_CASES)/no_schedule.tsv $(MEASURE_OPENROAD) scripts/measure/skew_offsets.tcl)
	@$(call measure_bad_case,offsets,DB=$(MEASURE_TOP_DB) SPEF=$(MEASURE_TOP_SPEF) VIEWS=$(MEASURE_LANE_VIEWS) \
	  SKEW_SCHEDULE=tests/cases/skew_schedule_bad.tsv $(MEASURE_OPENROAD) scripts/measure/skew_offsets.tcl)
	@$(call measure_bad_case,offsets_partition,LEVEL=prach_lane DB=$(MEASURE_LANE_DB) SPEF=$(MEASURE_LANE_SPEF) \
	  SKEW_SCHEDULE=tests/cases/skew_schedule_bad_partition.tsv $(MEASURE_OPENROAD) scripts/measure/skew_offsets.tcl)
	@$(call measure_bad_case,hold_buffers,BLOCK=prach_lane DB=$(MEASURE_CASES)/hold.odb \
	  $(MEASURE_OPENROAD) scripts/measure/hold_buffers.tcl)
	@$(call measure_bad_case,channels,DB=$(MEASURE_CASES)/channel.odb \
	  $(MEASURE_OPENROAD) scripts/measure/channels.tcl)
	@$(call measure_bad_figure,flat_timing,flat_missing_spef_func_SS,MODE=func CORNER=SS TOP_NETLIST=$(MEASURE_TOP_NETLIST) \
	  LANE_NETLIST=$(MEASURE_LANE_NETLIST) TOP_PARASITICS=$(MEASURE_TOP_PARASITICS) \
	  LANE_PARASITICS=$(MEASURE_CASES)/no_parasitics LANE_VIEWS=$(MEASURE_LANE_VIEWS) \
	  $(MEASURE_STA) scripts/measure/flat_timing.tcl)
	@mkdir -p $(MEASURE_CASES)/tight_views
	@sed -E 's/(max_transition|max_capacitance) : [0-9.]+;/\1 : 1;/' $(MEASURE_LANE_VIEWS)/prach_lane_ss.lib \
	  > $(MEASURE_CASES)/tight_views/prach_lane_ss.lib
	@$(call measure_bad_figure,flat_boundary,flat_boundary_violations_func_SS,MODE=func CORNER=SS \
	  TOP_NETLIST=$(MEASURE_TOP_NETLIST) LANE_NETLIST=$(MEASURE_LANE_NETLIST) \
	  TOP_PARASITICS=$(MEASURE_TOP_PARASITICS) LANE_PARASITICS=$(MEASURE_LANE_PARASITICS) \
	  LANE_VIEWS=$(MEASURE_CASES)/tight_views $(MEASURE_STA) scripts/measure/flat_timing.tcl)
	@$(call measure_spoil_spef,port_wires,$(MEASURE_LANE_PARASITICS)/SS.spef,CASE=port_wires FACTOR=1000)
	@$(call measure_bad_figure,flat_boundary_wire,flat_boundary_cell_slew_violations_func_SS,MODE=func CORNER=SS \
	  TOP_NETLIST=$(MEASURE_TOP_NETLIST) LANE_NETLIST=$(MEASURE_LANE_NETLIST) \
	  TOP_PARASITICS=$(MEASURE_TOP_PARASITICS) LANE_PARASITICS=$(MEASURE_CASES)/port_wires \
	  LANE_VIEWS=$(MEASURE_LANE_VIEWS) $(MEASURE_STA) scripts/measure/flat_timing.tcl)
	@$(call measure_spoil_spef,overload,$(MEASURE_LANE_PARASITICS)/SS.spef,CASE=overload MASTER=BUFx2_ASAP7_75t_R TOTAL=0.0922)
	@$(call measure_bad_figure,flat_capacitance,flat_capacitance_violations_func_SS,MODE=func CORNER=SS \
	  TOP_NETLIST=$(MEASURE_TOP_NETLIST) LANE_NETLIST=$(MEASURE_LANE_NETLIST) \
	  TOP_PARASITICS=$(MEASURE_TOP_PARASITICS) LANE_PARASITICS=$(MEASURE_CASES)/overload \
	  LANE_VIEWS=$(MEASURE_LANE_VIEWS) $(MEASURE_STA) scripts/measure/flat_timing.tcl)
