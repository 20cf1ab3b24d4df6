# ============================================================================
# Makefile
# Goshenite-RFN build, test and sign-off targets
# ============================================================================

SHELL        := /bin/bash
PYTHON       ?= python3
SIGNOFF      ?= signoff
THREADS      ?= 8

# Level: goshenite, the released RANK 1 design, goshenite_eco1, goshenite's
# routed block with the CANCEL change carried in as an ECO, goshenite_r2 at
# RANK 2, or goshenite_s150, the speed grade at 150 MHz. make signoff with
# no LEVEL rebuilds and signs off all four.
ifeq ($(origin LEVEL),undefined)
SIGNOFF_LEVELS = goshenite goshenite_eco1 goshenite_r2 goshenite_s150
endif
LEVEL        ?= goshenite

# Constraints by level: the speed grade has its own clock period
LEVEL_CONSTRAINTS = $(if $(filter goshenite_s150,$(LEVEL)),constraints/s150,constraints)
export CONSTRAINTS_DIR := $(CURDIR)/$(LEVEL_CONSTRAINTS)
CONFIG       := signoff/$(LEVEL).toml
FLOW_CONFIG  := $(if $(filter goshenite,$(LEVEL)),flow/config.mk,flow/$(LEVEL).mk)

.PHONY: all cases check-cases model-test bench rank2 derive check-derived netlist-check mutants coverage xprop scan-shift clean \
        signoff signoff-all signoff-level signoff-run final-reports final-scan final-utilization final-regfile final-clocks final-paths \
        final-rank2-registers final-clock-slew final-clock-spread final-clock-power

all: place

# ----------------------------------------------------------------------------
# Reference model and cases
# ----------------------------------------------------------------------------

cases:
	$(PYTHON) model/gen_cases.py

check-cases:
	$(PYTHON) model/gen_cases.py --check

model-test:
	$(PYTHON) -m pytest -q model/test_model.py

# ----------------------------------------------------------------------------
# Function
# ----------------------------------------------------------------------------

bench:
	$(SIGNOFF) run $(CONFIG) --only lock,design,bench --out build/signoff/bench

# The testbench on the same RTL built at RANK 2
rank2:
	RANK2_JOBS=$(THREADS) bash tb/rank2.sh

# The RANK 2 top level and testbench, derived from the released ones
derive:
	$(PYTHON) scripts/derive_r2.py

check-derived:
	$(PYTHON) scripts/derive_r2.py --check

# The synthesized netlist of goshenite against its release
netlist-check: netlist-check-goshenite

mutants:
	$(SIGNOFF) run $(CONFIG) --only mutants -j $(THREADS) --out build/signoff/mutants

coverage:
	$(SIGNOFF) run $(CONFIG) --only coverage -j $(THREADS) --out build/signoff/coverage

xprop:
	bash scripts/xprop.sh

# Shift through every chain of the placed database, or of a routed one
SCAN_DB ?= build/flow/results/ihp-sg13g2/$(LEVEL)/base/3_place.odb

scan-shift:
	$(PYTHON) scripts/scan_shift.py $(SCAN_DB) --out build/scan

# ----------------------------------------------------------------------------
# Physical flow
# ----------------------------------------------------------------------------

include flow/flow.mk
include flow/views.mk
include flow/clock_estimate.mk
include formal/formal.mk
include formal/s150.mk
include flow/integration.mk
include eco/eco.mk
include flow/eco1.mk
include flow/release_guard.mk
include flow/s150_bench.mk

# ----------------------------------------------------------------------------
# Sign-off
# ----------------------------------------------------------------------------

FINAL_DB      = $(FLOW_RESULTS)/6_final.odb
SIGNOFF_OUT   = build/signoff/$(LEVEL)
FINAL_REPORTS = build/final$(if $(filter goshenite,$(LEVEL)),,-$(LEVEL))

# The whole sign-off run, then the checks that the command does not make.
# Every step runs, and the target fails if any of them failed.
# The ECO level's layout is goshenite's routed database with the patch
# carried in (flow/eco1.mk).
LAYOUT_STEPS = $(if $(filter goshenite_eco1,$(LEVEL)),eco1-layout,finish eco)

ifdef SIGNOFF_LEVELS
signoff: signoff-all
else
signoff: signoff-level
endif

signoff-level:
	for step in $(LAYOUT_STEPS); do $(MAKE) --no-print-directory $$step || exit 1; done
	$(MAKE) --no-print-directory views
	status=0; \
	$(MAKE) --no-print-directory signoff-run || status=1; \
	if $(MAKE) --no-print-directory -k final-reports; then echo "FINAL REPORTS PASS $(LEVEL)"; \
	else echo "FINAL REPORTS FAIL $(LEVEL)"; status=1; fi; \
	exit $$status

# Every level in two chains side by side: goshenite and then goshenite_eco1,
# which starts from goshenite's routed database, and goshenite_r2 and then
# goshenite_s150. Each level keeps the thread count its layout was made
# with, because the placer and router give another layout at another
# count. Each level's output goes to its own log, and the target ends with
# one line per level.
SIGNOFF_LOGS           = build/signoff-logs
LEVEL_THREADS_goshenite      = 8
LEVEL_THREADS_goshenite_eco1 = 8
LEVEL_THREADS_goshenite_r2   = 7
LEVEL_THREADS_goshenite_s150 = 7

level_signoff = mkdir -p $(SIGNOFF_LOGS); \
  $(MAKE) --no-print-directory LEVEL=$(1) THREADS=$(LEVEL_THREADS_$(1)) FLOW_CORES=$(LEVEL_THREADS_$(1)) \
    signoff-level > $(SIGNOFF_LOGS)/$(1).log 2>&1; \
  echo $$? > $(SIGNOFF_LOGS)/$(1).status

signoff-all:
	rm -rf $(SIGNOFF_LOGS)
	@echo "signoff: logs in $(SIGNOFF_LOGS)/LEVEL.log"
	+( $(call level_signoff,goshenite); $(call level_signoff,goshenite_eco1) ) & \
	( $(call level_signoff,goshenite_r2); $(call level_signoff,goshenite_s150) ) & \
	wait
	@status=0; \
	for level in $(SIGNOFF_LEVELS); do \
	  log=$(SIGNOFF_LOGS)/$$level.log; \
	  code=$$(cat $(SIGNOFF_LOGS)/$$level.status 2>/dev/null || echo none); \
	  verdict=$$(grep -h -E '^SIGNOFF (PASS|FAIL)' $$log 2>/dev/null | tail -1); \
	  reports=$$(grep -h -E '^FINAL REPORTS (PASS|FAIL)' $$log 2>/dev/null | tail -1 | cut -d' ' -f3); \
	  echo "$$level: make exit $$code; $${verdict:-no sign-off verdict}; final reports $${reports:-not run}"; \
	  if [ "$$code" != 0 ] || [ "$$reports" != PASS ]; then status=1; fi; \
	  case "$$verdict" in "SIGNOFF PASS"*) ;; *) status=1 ;; esac; \
	done; \
	exit $$status

# SIGNOFF_FLAGS=--release applies the release bars
SIGNOFF_FLAGS ?=

signoff-run:
	$(SIGNOFF) run $(CONFIG) -D results=$(FLOW_RESULTS) -j $(THREADS) --out $(SIGNOFF_OUT) $(SIGNOFF_FLAGS)

# The RANK 1 register check has no meaning for a level at RANK 2.
final-reports: final-utilization final-regfile final-clocks final-clock-slew final-clock-spread final-clock-power \
               final-paths final-scan \
               $(if $(filter goshenite goshenite_eco1 goshenite_s150,$(LEVEL)),final-rank2-registers) \
               $(if $(filter goshenite_s150,$(LEVEL)),views-site) xprop views-models final-integration

$(FINAL_REPORTS):
	mkdir -p $@

final-utilization: | $(FINAL_REPORTS)
	openroad -python -exit scripts/utilization.py $(FINAL_DB) \
	  --report $(FINAL_REPORTS)/utilization.rpt

# Register-file group at both corners, with sign-off's parasitics
final-regfile:
	$(ORFS) run RUN_SCRIPT=$(CURDIR)/scripts/regfile_paths.tcl RUN_LOG_NAME_STEM=6_regfile_paths \
	  PATHS_STAGE=6_final \
	  PATHS_SPEF_SLOW=$(CURDIR)/$(SIGNOFF_OUT)/parasitics/slow_1p08V_125C.spef \
	  PATHS_SPEF_FAST=$(CURDIR)/$(SIGNOFF_OUT)/parasitics/fast_1p32V_m40C.spef

# Clock tree at both corners, with sign-off's parasitics
final-clocks:
	$(ORFS) run RUN_SCRIPT=$(CURDIR)/flow/clock_report.tcl RUN_LOG_NAME_STEM=6_clock_report \
	  CLOCK_STAGE=6_final \
	  CLOCK_SPEF_SLOW=$(CURDIR)/$(SIGNOFF_OUT)/parasitics/slow_1p08V_125C.spef \
	  CLOCK_SPEF_FAST=$(CURDIR)/$(SIGNOFF_OUT)/parasitics/fast_1p32V_m40C.spef

# Slew at every clock tree pin in each mode and corner, with sign-off's
# parasitics. The limit is read from the mode's constraints, and
# CLOCK_SLEW_LIMIT replaces it only to show the check failing.
CLOCK_SLEW_MODES    = func shift
CLOCK_SLEW_CORNERS  = slow fast
CLOCK_SLEW_SPEF_slow = $(abspath $(SIGNOFF_OUT)/parasitics/slow_1p08V_125C.spef)
CLOCK_SLEW_SPEF_fast = $(abspath $(SIGNOFF_OUT)/parasitics/fast_1p32V_m40C.spef)
CLOCK_SLEW_LIMIT    ?=

final-clock-slew: | $(FINAL_REPORTS)
	status=0; \
	for mode in $(CLOCK_SLEW_MODES); do \
	  for corner in $(CLOCK_SLEW_CORNERS); do \
	    report=$(abspath $(FINAL_REPORTS))/clock_slew_$${mode}_$${corner}.rpt; \
	    rm -f $$report; \
	    case $$mode in func) sdc="$(VIEWS_SOURCES_func)" ;; shift) sdc="$(VIEWS_SOURCES_shift)" ;; esac; \
	    case $$corner in slow) spef=$(CLOCK_SLEW_SPEF_slow) ;; fast) spef=$(CLOCK_SLEW_SPEF_fast) ;; esac; \
	    $(VIEWS_ENV) VIEWS_CORNER=$$corner CLOCK_MODE=$$mode CLOCK_SDC="$$sdc" CLOCK_SPEF=$$spef \
	      CLOCK_SLEW_REPORT=$$report CLOCK_SLEW_LIMIT=$(CLOCK_SLEW_LIMIT) \
	      openroad -no_init -no_splash -threads $(VIEWS_THREADS) -exit \
	      -log $(FINAL_REPORTS)/clock_slew_$${mode}_$${corner}.log flow/clock_slew.tcl > /dev/null || status=1; \
	    grep -q '^Over the limit: 0$$' $$report || status=1; \
	    cat $$report; \
	  done; \
	done; \
	exit $$status

# Clock network table at the slow corner in function mode, with
# sign-off's parasitics. The table is written aside and moved into place
# once complete, so that a failed run is never taken as up to date.
FINAL_CLOCK_TABLE = $(FINAL_REPORTS)/clock_network.tsv

$(FINAL_CLOCK_TABLE): $(FINAL_DB) $(CLOCK_SLEW_SPEF_slow) scripts/clock_network.tcl $(LEVEL_CONSTRAINTS)/func.sdc | $(FINAL_REPORTS)
	rm -f $@ $@.new
	$(VIEWS_ENV) VIEWS_CORNER=slow CLOCK_SPEF=$(CLOCK_SLEW_SPEF_slow) CLOCK_TABLE=$(abspath $@).new \
	  openroad -no_init -no_splash -threads $(VIEWS_THREADS) -exit \
	  -log $(FINAL_REPORTS)/clock_network.log scripts/clock_network.tcl > /dev/null \
	  || { tail -n 3 $(FINAL_REPORTS)/clock_network.log; exit 1; }
	mv $@.new $@

# Spread and clock power against the level's own bounds. The released
# levels have none and only print their figures. CLOCK_SPREAD_MAX and
# CLOCK_POWER_MAX replace a bound only to show the check failing.
CLOCK_SPREAD_BOUND_goshenite_r2   = 0.45
CLOCK_POWER_BOUND_goshenite_r2    = 15.7
CLOCK_SPREAD_BOUND_goshenite_s150 = 0.40
CLOCK_SPREAD_MAX ?= $(CLOCK_SPREAD_BOUND_$(LEVEL))
CLOCK_POWER_MAX  ?= $(CLOCK_POWER_BOUND_$(LEVEL))

final-clock-spread: $(FINAL_CLOCK_TABLE) | $(FINAL_REPORTS)
	report=$(FINAL_REPORTS)/clock_spread.rpt; rm -f $$report; status=0; \
	$(PYTHON) scripts/clock_spread.py $(FINAL_CLOCK_TABLE) --out $$report \
	  $(if $(CLOCK_SPREAD_MAX),--max $(CLOCK_SPREAD_MAX)) || status=1; \
	[ -f $$report ] || exit 1; \
	$(if $(CLOCK_SPREAD_MAX),,echo "No bound for $(LEVEL)" >> $$report;) \
	head -n 4 $$report; grep -E '^(Bound|No bound)' $$report; \
	exit $$status

final-clock-power: $(FINAL_CLOCK_TABLE) | $(FINAL_REPORTS)
	report=$(FINAL_REPORTS)/clock_power.rpt; rm -f $$report; status=0; \
	$(PYTHON) scripts/clock_power.py $(FINAL_CLOCK_TABLE) $(SIGNOFF_OUT) --out $$report \
	  $(if $(CLOCK_POWER_MAX),--max $(CLOCK_POWER_MAX)) || status=1; \
	[ -f $$report ] || exit 1; \
	$(if $(CLOCK_POWER_MAX),,echo "No bound for $(LEVEL)" >> $$report;) \
	grep -E '^(total|Sign-off|Bound|No bound)' $$report; \
	exit $$status

# Worst sign-off paths by class
final-paths: | $(FINAL_REPORTS)
	$(PYTHON) scripts/path_classes.py $(SIGNOFF_OUT) --out $(FINAL_REPORTS)/path_classes.rpt

final-scan: | $(FINAL_REPORTS)
	$(PYTHON) scripts/scan_shift.py $(FINAL_DB) --out $(FINAL_REPORTS)/scan

# The four-state run reads the top level and RTL of the level
xprop: export XPROP_CONFIG ?= $(CONFIG)
xprop: export XPROP_OUT    ?= build/bench/xprop$(if $(filter goshenite,$(LEVEL)),,-$(LEVEL))

# No flop of RANK 2 state in the synthesized or the final netlist
ifneq ($(filter goshenite goshenite_eco1 goshenite_s150,$(LEVEL)),)
final-rank2-registers: | $(FINAL_REPORTS)
	set -o pipefail; $(PYTHON) scripts/rank2_registers.py $(FLOW_RESULTS)/1_2_yosys.v | tee $(FINAL_REPORTS)/rank2_registers.rpt
	set -o pipefail; $(PYTHON) scripts/rank2_registers.py $(FLOW_RESULTS)/6_final.v | tee -a $(FINAL_REPORTS)/rank2_registers.rpt
else
final-rank2-registers:
	@echo "final-rank2-registers: a check of the RANK 1 netlist, not run for $(LEVEL)"; exit 1
endif

clean:
	rm -rf build/flow build/signoff
