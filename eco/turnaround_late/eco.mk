# ECO: STATUS bit 8, TURNAROUND_LATE, on a patched copy of the frozen sources
ECO_TURNAROUND := build/eco/turnaround_late
ECO_TURNAROUND_PATCHES := $(sort $(wildcard eco/turnaround_late/*.patch))
ECO_TURNAROUND_SOURCES := $(PACKAGES) $(prach_top_RTL) $(wildcard tb/*.sv tb/models/*.sv) \
	doc/interface.rst doc/specification.rst doc/design_review.rst design.json
ECO_TURNAROUND_NETLIST := $(ECO_TURNAROUND)/flow/prach_top/synth.v
ECO_TURNAROUND_REGISTER := u_regs.u_regs_file.turnaround_late
ECO_FROZEN_NETLIST ?= $(TOP)/synth.v

.PHONY: eco-turnaround-rtl eco-turnaround-synth eco-turnaround-diff eco-turnaround-diff-bad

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
	cp doc/interface.rst doc/specification.rst doc/design_review.rst $(ECO_TURNAROUND)/doc/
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

eco-turnaround-diff: eco-turnaround-synth $(ECO_FROZEN_NETLIST)
	$(call netlist_diff,$(ECO_TURNAROUND_NETLIST),$(ECO_TURNAROUND)/new_cells.txt)

# The frozen netlist in place of the patched one must fail for want of the
# new register, and not for any other reason such as a crash.
eco-turnaround-diff-bad: $(ECO_FROZEN_NETLIST)
	@mkdir -p $(ECO_TURNAROUND)
	$(call netlist_diff,$(ECO_FROZEN_NETLIST),$(ECO_TURNAROUND)/new_cells_bad.txt) \
	  > $(ECO_TURNAROUND)/diff_bad.log; status=$$?; cat $(ECO_TURNAROUND)/diff_bad.log; \
	  [ $$status -ne 0 ] && grep -q "^FAIL the change must add exactly the register" $(ECO_TURNAROUND)/diff_bad.log
