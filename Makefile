# ============================================================================
# Makefile
# Goshenite-RFN build, test and sign-off targets
# ============================================================================

SHELL        := /bin/bash
PYTHON       ?= python3
SIGNOFF      ?= signoff
CONFIG       := signoff/goshenite.toml
THREADS      ?= 8

.PHONY: all cases check-cases model-test bench mutants xprop early ci signoff views clean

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

xprop:
	bash scripts/xprop.sh

# ----------------------------------------------------------------------------
# Physical flow
# ----------------------------------------------------------------------------

include flow/flow.mk

# ----------------------------------------------------------------------------
# Sign-off
# ----------------------------------------------------------------------------

clean:
	rm -rf build/flow build/signoff
