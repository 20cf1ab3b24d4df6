# ============================================================================
# s150_bench.mk
# Speed grade sources, cases and bench
# ============================================================================

.PHONY: derive-s150 check-derived-s150 bench-s150 verify-s150

S150_CONFIG = signoff/goshenite_s150.toml

# ----------------------------------------------------------------------------
# Derived top level and testbench
# ----------------------------------------------------------------------------

derive-s150:
	$(PYTHON) scripts/derive_s150.py

check-derived-s150:
	$(PYTHON) scripts/derive_s150.py --check

# ----------------------------------------------------------------------------
# Bench, coverage and mutants
# ----------------------------------------------------------------------------

# The cases of tests/cases/goshenite_s150 are written by model/gen_cases.py
# with those of the released levels, so make cases and make check-cases
# cover them.
bench-s150:
	$(SIGNOFF) run $(S150_CONFIG) --only lock,design,bench -j $(THREADS) --out build/signoff/bench-s150

verify-s150:
	$(SIGNOFF) run $(S150_CONFIG) --only lock,design,bench,coverage,mutants -j $(THREADS) \
	  --out build/signoff/verify-s150
