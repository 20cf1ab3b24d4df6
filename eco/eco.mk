# ============================================================================
# eco.mk
# Functional ECO of goshenite as level goshenite_eco1
# ============================================================================

ECO1_SRC     = build/eco1/src
ECO1_PATCHES = eco/cancel_last_cycle.patch $(wildcard eco/cancel_last_cycle_tb.patch)
ECO1_CONFIG  = signoff/goshenite_eco1.toml
ECO1_OUT    ?= build/eco1

.PHONY: eco1-src eco1-bench eco1-verify eco1-rank2 eco1-test-released

# The released RTL and bench are copied and patched, because rtl/ and tb/
# stay as release 1.0.1 left them. The copy is made again on every call.
eco1-src:
	rm -rf $(ECO1_SRC)
	mkdir -p $(ECO1_SRC)
	cp -r rtl tb $(ECO1_SRC)/
	for patch in $(ECO1_PATCHES); do \
	  patch -s -d $(ECO1_SRC) -p1 --no-backup-if-mismatch < $$patch || exit 1; \
	done

# ----------------------------------------------------------------------------
# Function of the patched copy
# ----------------------------------------------------------------------------

eco1-bench: eco1-src
	$(SIGNOFF) run $(ECO1_CONFIG) --only lock,design,bench --out $(ECO1_OUT)/bench

eco1-verify: eco1-src
	$(SIGNOFF) run $(ECO1_CONFIG) --only lock,design,bench,coverage,mutants -j $(THREADS) \
	  --out $(ECO1_OUT)/verify

# tb/rank2.sh reads the bench and cases relative to its own checkout, so it
# runs from a folder whose tb/ is the patched copy and whose other entries
# point back at this checkout.
ECO1_RANK2_ROOT = $(ECO1_OUT)/rank2-root

eco1-rank2: eco1-src
	rm -rf $(ECO1_RANK2_ROOT)
	mkdir -p $(ECO1_RANK2_ROOT)
	ln -s $(CURDIR)/$(ECO1_SRC)/tb $(ECO1_RANK2_ROOT)/tb
	ln -s $(CURDIR)/design.json $(ECO1_RANK2_ROOT)/design.json
	ln -s $(CURDIR)/tests $(ECO1_RANK2_ROOT)/tests
	RANK2_RTL_DIR=$(CURDIR)/$(ECO1_SRC)/rtl RANK2_OUT=$(CURDIR)/$(ECO1_OUT)/rank2 RANK2_JOBS=$(THREADS) \
	  bash $(ECO1_RANK2_ROOT)/tb/rank2.sh

# ----------------------------------------------------------------------------
# Patched bench on the released RTL
# ----------------------------------------------------------------------------

# The host race must fail on release 1.0.1 with the CANCEL message of the
# column 0 write. Any other outcome, a pass included, fails the target.
ECO1_RELEASED_RTL  = rtl
ECO1_RELEASED_OUT  = $(ECO1_OUT)/released
ECO1_RELEASED_RUN  = +test=host_race +case=single +proj_reads +period_ns=7.5
ECO1_RELEASED_FAIL = CANCEL after a write to column 0 granted in the step's last cycle: read of 010 gave
ECO1_SRAM_MODELS   = $(addprefix $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/verilog/RM_IHPSG13_1P_, \
                       core_behavioral_bm_bist.v 64x64_c2_bm_bist.v 256x32_c2_bm_bist.v 256x64_c2_bm_bist.v)
ECO1_RTL_FILES     = $(shell $(PYTHON) -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))')

eco1-test-released: eco1-src
	rm -rf $(ECO1_RELEASED_OUT)
	mkdir -p $(ECO1_RELEASED_OUT)
	verilator --binary --timing --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style \
	  -DFUNCTIONAL -DUNIT_DELAY= --x-initial unique --x-assign unique -j $(THREADS) \
	  --top-module goshenite_tb --Mdir $(ECO1_RELEASED_OUT)/obj -o bench \
	  $(ECO1_SRAM_MODELS) tb/sg13g2_slgcp_1.sv \
	  $(patsubst rtl/%,$(ECO1_RELEASED_RTL)/%,$(ECO1_RTL_FILES)) \
	  $(addprefix $(ECO1_SRC)/tb/,axis_checker.sv ahb_checker.sv proj_ram_count.sv proj_ram_probe.sv goshenite_tb.sv) \
	  > $(ECO1_RELEASED_OUT)/build.log 2>&1
	timeout 120 $(ECO1_RELEASED_OUT)/obj/bench $(ECO1_RELEASED_RUN) > $(ECO1_RELEASED_OUT)/run.log 2>&1 || true
	grep "^BENCH" $(ECO1_RELEASED_OUT)/run.log
	! grep -q "^BENCH PASS" $(ECO1_RELEASED_OUT)/run.log
	grep -q "^BENCH FAIL .*$(ECO1_RELEASED_FAIL)" $(ECO1_RELEASED_OUT)/run.log
	@echo "eco1-test-released: the patched bench fails on $(ECO1_RELEASED_RTL)/ as expected"
