# Workload power at TT of each level, broken down by category, unit, Vt
# flavour and clock gate, for inclusion in the Makefile. It reads what the
# level's sign-off wrote (netlist, TT parasitics, port loads, workload
# activity, instance power and report) and never runs sign-off itself.

POWER_OUT ?= build/power
POWER_SIGNOFF ?= build/signoff
POWER_LEVELS ?= prach_lane prach_top
POWER_THREADS ?= 2
POWER_TOLERANCE_PCT ?= 2
POWER_PYTHON ?= python3

POWER_TARGETS := $(POWER_LEVELS:%=power-breakdown-%)

.PHONY: power-breakdown power-breakdown-bad $(POWER_TARGETS)

power-breakdown: $(POWER_TARGETS)

# one openroad session a level, then the report writer on its tables
$(POWER_TARGETS): power-breakdown-%:
	@test -d $(POWER_SIGNOFF)/$* || { echo "power-breakdown: no sign-off folder $(POWER_SIGNOFF)/$*"; exit 1; }
	@mkdir -p $(POWER_OUT)/$*/session
	SIGNOFF_LEVEL=$(POWER_SIGNOFF)/$* OUT=$(POWER_OUT)/$*/session \
	  openroad -no_init -no_splash -threads $(POWER_THREADS) -exit scripts/power/breakdown.tcl \
	  > $(POWER_OUT)/$*/session.log 2>&1 \
	  || { grep -m1 -A5 '^Error' $(POWER_OUT)/$*/session.log || tail -5 $(POWER_OUT)/$*/session.log; exit 1; }
	$(POWER_PYTHON) scripts/power/report.py --level $* --signoff $(POWER_SIGNOFF)/$* \
	  --session $(POWER_OUT)/$*/session --config signoff/$*.toml --units scripts/power/units.tsv \
	  --out $(POWER_OUT)/$* --tolerance $(POWER_TOLERANCE_PCT) > $(POWER_OUT)/$*/report.log \
	  || { cat $(POWER_OUT)/$*/report.log; exit 1; }
	@head -3 $(POWER_OUT)/$*/breakdown.txt

# spoiled copies of a small made-up level, without a build folder
power-breakdown-bad:
	$(POWER_PYTHON) tests/cases/power_breakdown_bad.py
