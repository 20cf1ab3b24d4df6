# ============================================================================
# clock_estimate.mk
# Clock tree figures of a trial database
# ============================================================================

# The tree of one stage's database, with the placement estimate of its
# parasitics. Spread, mean insertion delay and clock pin slew are read at
# the slow corner in function mode, and the clock network power at the
# typical corner with the activity of a reference run (sign-off's
# activity/activity.tcl of an earlier tree). The figures are a trial
# reading and no part of sign-off.
CLOCK_ESTIMATE_STAGE ?= 4_cts
CLOCK_ACTIVITY       ?=
CLOCK_RC_TCL         ?=

CLOCK_ESTIMATE_DB   = $(FLOW_RESULTS)/$(CLOCK_ESTIMATE_STAGE).odb
CLOCK_ESTIMATE_BASE = $(abspath $(FLOW_REPORTS))/clock_estimate_$(CLOCK_ESTIMATE_STAGE)
CLOCK_ESTIMATE_ENV  = $(VIEWS_ENV) VIEWS_DB=$(abspath $(CLOCK_ESTIMATE_DB)) CLOCK_SPEF= CLOCK_ESTIMATE=placement \
                      CLOCK_RC_TCL=$(if $(CLOCK_RC_TCL),$(abspath $(CLOCK_RC_TCL)))
CLOCK_ESTIMATE_TOOL = openroad -no_init -no_splash -threads $(VIEWS_THREADS) -exit

# Clock-path slew limit of function mode
CLOCK_ESTIMATE_SLEW_LIMIT = $(shell sed -n 's/^ *set_max_transition \+\([0-9.]\+\) \+-clock_path.*/\1/p' $(LEVEL_CONSTRAINTS)/func.sdc)

.PHONY: clock-estimate

clock-estimate:
	@test -n "$(CLOCK_ACTIVITY)" || { echo "clock-estimate: CLOCK_ACTIVITY names no reference activity file"; exit 1; }
	@test -f "$(CLOCK_ACTIVITY)" || { echo "clock-estimate: no activity file at $(CLOCK_ACTIVITY)"; exit 1; }
	@test -f "$(CLOCK_ESTIMATE_DB)" || { echo "clock-estimate: no database at $(CLOCK_ESTIMATE_DB)"; exit 1; }
	@test -n "$(CLOCK_ESTIMATE_SLEW_LIMIT)" || { echo "clock-estimate: no clock-path slew limit in $(LEVEL_CONSTRAINTS)/func.sdc"; exit 1; }
	mkdir -p $(FLOW_REPORTS)
	rm -f $(CLOCK_ESTIMATE_BASE)_*

# Clock network table at the slow corner
	$(CLOCK_ESTIMATE_ENV) VIEWS_CORNER=slow CLOCK_TABLE=$(CLOCK_ESTIMATE_BASE)_network.tsv \
	  $(CLOCK_ESTIMATE_TOOL) -log $(CLOCK_ESTIMATE_BASE)_network.log scripts/clock_network.tcl > /dev/null \
	  || { tail -n 3 $(CLOCK_ESTIMATE_BASE)_network.log; exit 1; }

# Spread and mean insertion delay
	$(PYTHON) scripts/clock_spread.py $(CLOCK_ESTIMATE_BASE)_network.tsv --out $(CLOCK_ESTIMATE_BASE)_spread.rpt

# Worst clock pin slew, from the table's rising slew
	awk -F '\t' -v limit=$(CLOCK_ESTIMATE_SLEW_LIMIT) -v stage=$(CLOCK_ESTIMATE_STAGE) ' \
	  NR == 1 { for (i = 1; i <= NF; i++) column[$$i] = i; if (!("slew" in column) || !("pin" in column)) bad = 1; next } \
	  { slew = $$column["slew"]; if (slew !~ /^[0-9]+\.[0-9]+$$/) { bad = 1; exit } \
	    pins++; if (slew > limit) over++; if (slew > worst) { worst = slew; name = $$column["pin"] } } \
	  END { if (bad || !pins) exit 1; \
	        printf "Clock pin slew of %s, slow corner, function mode, rising edge, placement estimate\n\n", stage; \
	        printf "%-18s %9d\n", "Pins", pins; \
	        printf "%-18s %9.3f ns\n", "Limit", limit; \
	        printf "%-18s %9d\n", "Over the limit", over; \
	        printf "%-18s %9.3f ns  %s\n", "Worst", worst, name }' \
	  $(CLOCK_ESTIMATE_BASE)_network.tsv > $(CLOCK_ESTIMATE_BASE)_slew.rpt \
	  || { echo "clock-estimate: no slew column or an unparsed slew in $(CLOCK_ESTIMATE_BASE)_network.tsv"; exit 1; }

# Clock network power at the typical corner
	$(CLOCK_ESTIMATE_ENV) CLOCK_ACTIVITY=$(abspath $(CLOCK_ACTIVITY)) CLOCK_POWER_CELLS=$(CLOCK_ESTIMATE_BASE)_power_cells.tsv \
	  $(CLOCK_ESTIMATE_TOOL) -log $(CLOCK_ESTIMATE_BASE)_power.log scripts/clock_power_estimate.tcl > /dev/null \
	  || { tail -n 3 $(CLOCK_ESTIMATE_BASE)_power.log; exit 1; }
	$(PYTHON) scripts/clock_power.py $(CLOCK_ESTIMATE_BASE)_network.tsv --instances $(CLOCK_ESTIMATE_BASE)_power_cells.tsv \
	  --out $(CLOCK_ESTIMATE_BASE)_power.rpt

	@head -n 4 $(CLOCK_ESTIMATE_BASE)_spread.rpt
	@cat $(CLOCK_ESTIMATE_BASE)_slew.rpt
	@grep -E '^(total|Estimate)' $(CLOCK_ESTIMATE_BASE)_power.rpt
