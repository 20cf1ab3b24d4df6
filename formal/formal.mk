# ============================================================================
# formal.mk
# Formal proofs of the tracker sequencer
# ============================================================================

SBY          ?= sby
FORMAL_OUT   ?= build/formal
PRELOAD_SBY  := formal/preload_hazard.sby

PRELOAD_PROOFS := rank1_pdr rank2_pdr rank1_induction rank2_induction

.PHONY: proof-preload proof-preload-planted $(PRELOAD_PROOFS:%=proof-preload-%)

# ----------------------------------------------------------------------------
# Preload read-port hazard
# ----------------------------------------------------------------------------

proof-preload: $(PRELOAD_PROOFS:%=proof-preload-%) proof-preload-planted

# SBY exits with 0 only on PASS, so UNKNOWN, TIMEOUT and ERROR fail here.
# The status must also list the four hazard properties as proved, so that a
# property lost in elaboration cannot pass.
$(PRELOAD_PROOFS:%=proof-preload-%): proof-preload-%:
	@mkdir -p $(FORMAL_OUT)
	@if ! $(SBY) -f $(PRELOAD_SBY) -d $(FORMAL_OUT)/preload_$* $* > $(FORMAL_OUT)/preload_$*.log 2>&1; then \
	  tail -n 8 $(FORMAL_OUT)/preload_$*.log; \
	  echo "PROOF FAIL preload $* (see $(FORMAL_OUT)/preload_$*.log)"; exit 1; \
	fi
	@$(SBY) --status $(FORMAL_OUT)/preload_$* > $(FORMAL_OUT)/preload_$*.status
	@proved=`grep -c 'preload_never  PASS$$' $(FORMAL_OUT)/preload_$*.status`; \
	 other=`grep -vc '  PASS$$' $(FORMAL_OUT)/preload_$*.status`; \
	 if [ "$$proved" != 4 ] || [ "$$other" != 0 ]; then \
	   cat $(FORMAL_OUT)/preload_$*.status; \
	   echo "PROOF FAIL preload $* ($$proved of 4 hazard properties proved)"; exit 1; \
	 fi
	@echo "PROOF PASS preload $* (`grep -c '  PASS$$' $(FORMAL_OUT)/preload_$*.status` properties, `cut -d' ' -f3 $(FORMAL_OUT)/preload_$*/status` s)"

# The planted property leaves out the address compare and must fail with a
# counterexample that z3 replays.
proof-preload-planted:
	@mkdir -p $(FORMAL_OUT)
	@if ! $(SBY) -f $(PRELOAD_SBY) -d $(FORMAL_OUT)/preload_planted planted > $(FORMAL_OUT)/preload_planted.log 2>&1; then \
	  tail -n 8 $(FORMAL_OUT)/preload_planted.log; \
	  echo "PROOF FAIL preload planted case did not fail"; exit 1; \
	fi
	@$(SBY) --status $(FORMAL_OUT)/preload_planted > $(FORMAL_OUT)/preload_planted.status
	@if ! grep -q 'preload_never  FAIL$$' $(FORMAL_OUT)/preload_planted.status || \
	    [ ! -s $(FORMAL_OUT)/preload_planted/engine_0/trace.vcd ]; then \
	  cat $(FORMAL_OUT)/preload_planted.status; \
	  echo "PROOF FAIL preload planted case gave no counterexample"; exit 1; \
	fi
	@echo "PLANTED FAIL preload as expected (`sed -n 's/.*failed assertion .*\.\(g_stage.*preload_never\) at .* step \([0-9]*\)$$/\1 at step \2/p' $(FORMAL_OUT)/preload_planted.log | head -n 1`)"
