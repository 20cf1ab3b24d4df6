# ============================================================================
# Makefile
# Goshenite-RFN build, test and sign-off targets
# ============================================================================

SHELL        := /bin/bash
PYTHON       ?= python3
SIGNOFF      ?= signoff
CONFIG       := signoff/goshenite.toml
THREADS      ?= 8

.PHONY: all cases check-cases model-test bench mutants coverage xprop scan-shift clean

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

mutants:
	$(SIGNOFF) run $(CONFIG) --only mutants -j $(THREADS) --out build/signoff/mutants

coverage:
	$(SIGNOFF) run $(CONFIG) --only coverage -j $(THREADS) --out build/signoff/coverage

xprop:
	bash scripts/xprop.sh

# Shift through every chain of the placed database, or of a routed one
SCAN_DB ?= build/flow/results/ihp-sg13g2/goshenite/base/3_place.odb

scan-shift:
	$(PYTHON) scripts/scan_shift.py $(SCAN_DB) --out build/scan

# ----------------------------------------------------------------------------
# Physical flow
# ----------------------------------------------------------------------------

include flow/flow.mk

# ----------------------------------------------------------------------------
# Sign-off
# ----------------------------------------------------------------------------

clean:
	rm -rf build/flow build/signoff
