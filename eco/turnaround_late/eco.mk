# ECO: STATUS bit 8, TURNAROUND_LATE, on a patched copy of the frozen sources
ECO_TURNAROUND := build/eco/turnaround_late
ECO_TURNAROUND_PATCHES := $(sort $(wildcard eco/turnaround_late/*.patch))
ECO_TURNAROUND_SOURCES := $(PACKAGES) $(prach_top_RTL) $(wildcard tb/*.sv tb/models/*.sv) \
	doc/interface.rst doc/specification.rst doc/design_review.rst doc/integration.rst design.json
ECO_TURNAROUND_NETLIST := $(ECO_TURNAROUND)/flow/prach_top/synth.v
ECO_TURNAROUND_REGISTER := u_regs.u_regs_file.turnaround_late
ECO_FROZEN_NETLIST ?= $(TOP)/synth.v

.PHONY: eco-turnaround-rtl eco-turnaround-synth eco-turnaround-diff eco-turnaround-diff-bad eco-held-route-checks

# the held routing's procedures on wires written by the test, with their
# bad inputs (no build folder needed)
eco-held-route-checks:
	openroad -no_init -no_splash -exit tests/cases/eco_held_route_checks.tcl

eco-turnaround-rtl: $(ECO_TURNAROUND)/patched.sum

$(ECO_TURNAROUND)/sources.sum: $(ECO_TURNAROUND_SOURCES) $(ECO_TURNAROUND_PATCHES) FORCE
	$(stamp)

# The copy keeps the repository's layout, so that a patch made against the
# repository applies to it with -p1. No fuzz is allowed, because a hunk that
# lands off its context is a different change.
$(ECO_TURNAROUND)/patched.sum: $(ECO_TURNAROUND)/sources.sum
	rm -rf $(ECO_TURNAROUND)/rtl $(ECO_TURNAROUND)/tb $(ECO_TURNAROUND)/doc
	mkdir -p $(ECO_TURNAROUND)/doc
	cp -r rtl tb $(ECO_TURNAROUND)/
	cp doc/interface.rst doc/specification.rst doc/design_review.rst doc/integration.rst $(ECO_TURNAROUND)/doc/
	for patch in $(ECO_TURNAROUND_PATCHES); do \
	  echo "applying $$patch"; \
	  patch -p1 --batch --forward --fuzz=0 --no-backup-if-mismatch -d $(ECO_TURNAROUND) < $$patch || exit 1; \
	done
	sed -E 's#"(rtl|tb|doc)/#"$(ECO_TURNAROUND)/\1/#' design.json > $(ECO_TURNAROUND)/design.json
	cd $(ECO_TURNAROUND) && find rtl tb doc -type f | LC_ALL=C sort | xargs sha256sum > patched.sum

# The sub-make sees the copy as the top's sources, so synth.sum and synth.v
# under the ECO's folder come from the same rule and script as the frozen
# top's. The partition stays a black box there, as in the frozen flow.
eco-turnaround-synth: $(ECO_TURNAROUND)/patched.sum
	$(MAKE) --no-print-directory BUILD=$(ECO_TURNAROUND)/flow \
	  PACKAGES="$(addprefix $(ECO_TURNAROUND)/,$(PACKAGES))" \
	  prach_top_RTL="$(addprefix $(ECO_TURNAROUND)/,$(prach_top_RTL))" \
	  $(ECO_TURNAROUND_NETLIST)

# new cells of the patched netlist against the frozen one, with the Liberty
# of the flavours that synthesis maps to
ECO_TURNAROUND_LIBERTY := $(wildcard $(ASAP7)/lib/NLDM/asap7sc7p5t_*_[LR]VT_SS_nldm_2*.lib*) \
	$(ASAP7)/lib/NLDM/fakeram_256x64.lib
netlist_diff = python3 eco/turnaround_late/netlist_diff.py --frozen $(ECO_FROZEN_NETLIST) --patched $(1) \
	--register $(ECO_TURNAROUND_REGISTER) --liberty $(ECO_TURNAROUND_LIBERTY) --black-box prach_lane --out $(2)

# The phony synthesis step makes this rule run every time, but the list is
# the same for the same netlists, and the stage below hashes its content.
$(ECO_TURNAROUND)/new_cells.txt: eco-turnaround-synth $(ECO_FROZEN_NETLIST) eco/turnaround_late/netlist_diff.py
	$(call netlist_diff,$(ECO_TURNAROUND_NETLIST),$@)

eco-turnaround-diff: $(ECO_TURNAROUND)/new_cells.txt

# The frozen netlist in place of the patched one must fail for want of the
# new register, and not for any other reason such as a crash.
eco-turnaround-diff-bad: $(ECO_FROZEN_NETLIST)
	@mkdir -p $(ECO_TURNAROUND)
	$(call netlist_diff,$(ECO_FROZEN_NETLIST),$(ECO_TURNAROUND)/new_cells_bad.txt) \
	  > $(ECO_TURNAROUND)/diff_bad.log; status=$$?; cat $(ECO_TURNAROUND)/diff_bad.log; \
	  [ $$status -ne 0 ] && grep -q "^FAIL the change must add exactly the register" $(ECO_TURNAROUND)/diff_bad.log

# The ECO on the frozen routed top starts from the frozen ECO stage's
# database and writes its own eco.odb, so that the frozen fill and final
# scripts and the stream rule carry it to GDS in the ECO's folder.
ECO_TURNAROUND_TOP := $(ECO_TURNAROUND)/flow/prach_top

# The synthesis sub-make sees this folder as the top's own, where the frozen
# rules already name these files.
ifneq ($(abspath $(TOP)),$(abspath $(ECO_TURNAROUND_TOP)))
.PHONY: eco-turnaround-route eco-turnaround-gds eco-turnaround-scan-shift eco-turnaround-signoff

$(ECO_TURNAROUND_TOP)/eco.sum: $(TOP)/eco.sum $(ECO_TURNAROUND)/new_cells.txt $(TOP)/scan_chains.txt \
	flow/prach_top/eco_turnaround.tcl flow/lib/eco_netlist.tcl flow/lib/eco_held_route.tcl flow/eco_held_route.tcl flow/eco_drc_check.tcl FORCE
	$(stamp)

$(ECO_TURNAROUND_TOP)/eco.odb: $(ECO_TURNAROUND_TOP)/eco.sum $(TOP)/eco.odb
	FROZEN_DIR=$(abspath $(TOP)) ECO_CHANGES=$(abspath $(ECO_TURNAROUND)/new_cells.txt) \
	  $(call OPENROAD,prach_top,$(ECO_TURNAROUND_TOP),prach_top/eco_turnaround)

$(eval $(call stage,prach_top,$(ECO_TURNAROUND_TOP),fill,eco,flow/fill.tcl))
$(eval $(call stage,prach_top,$(ECO_TURNAROUND_TOP),final,fill,flow/final.tcl))
$(eval $(call stream,prach_top,$(ECO_TURNAROUND_TOP),$(LANE)/final.gds))

eco-turnaround-route: $(ECO_TURNAROUND_TOP)/eco.odb
eco-turnaround-gds: $(ECO_TURNAROUND_TOP)/final.gds

ECO_TURNAROUND_SIGNOFF := build/signoff/prach_top_turnaround_late

eco-turnaround-signoff: $(ECO_TURNAROUND_TOP)/final.gds
	signoff run signoff/prach_top_turnaround_late.toml -j $(SIGNOFF_JOBS) --out $(ECO_TURNAROUND_SIGNOFF)

# The project's measurements of the changed top: its routed database, and
# the netlist and parasitics that its sign-off writes, with the frozen
# partition. The figures go to their own folder.
ECO_TURNAROUND_MEASURE := MEASURE_OUT=build/measure/eco_turnaround_late \
	MEASURE_TOP_DB=$(ECO_TURNAROUND_TOP)/final.odb \
	MEASURE_TOP_NETLIST=$(ECO_TURNAROUND_SIGNOFF)/layout/final.v \
	MEASURE_TOP_PARASITICS=$(ECO_TURNAROUND_SIGNOFF)/parasitics

.PHONY: eco-turnaround-measure-timing eco-turnaround-measure-layout
eco-turnaround-measure-timing:
	$(MAKE) -k $(ECO_TURNAROUND_MEASURE) $(MEASURE_TIMING)

eco-turnaround-measure-layout:
	$(MAKE) -k $(ECO_TURNAROUND_MEASURE) $(MEASURE_LAYOUT)

# every chain of the changed top, with the new flop in its chain
eco-turnaround-scan-shift: $(ECO_TURNAROUND_TOP)/final.odb
	scripts/scan_shift.sh --lane-netlist $(LANE)/final.v --top-netlist $(ECO_TURNAROUND_TOP)/final.v \
	  --top-chains $(ECO_TURNAROUND_TOP)/scan_chains.txt --work build/scan_shift/eco_turnaround_late top
endif
