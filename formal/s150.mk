# ============================================================================
# s150.mk
# Formal proofs for the speed grade's surviving mutants
# ============================================================================

SBY               ?= sby
S150_FORMAL_OUT   ?= build/formal-s150
S150_PRELOAD_SBY  ?= formal/s150/preload_hazard_s150.sby
S150_BYPASS_SBY   ?= formal/s150/bypass_hazard_s150.sby
S150_MUTANT_SBY   ?= $(CURDIR)/formal/s150/mutant_equiv_s150.sby
S150_MITER        := formal/s150/mutant_miter_s150.tcl

.PHONY: proof-s150

proof-s150: proof-s150-preload proof-s150-preload-planted \
            proof-s150-bypass proof-s150-bypass-planted \
            proof-s150-mutant-28 proof-s150-mutant-28-planted

# ----------------------------------------------------------------------------
# Preload hazard at RANK 1 (survivor 100)
# ----------------------------------------------------------------------------

# Both also prove the sequencer's own assertions, except that induction
# leaves out at_most_two_entries.
S150_PRELOAD_TASKS   := pdr induction
S150_PRELOAD_PROVED  := pdr:8 induction:7

.PHONY: proof-s150-preload proof-s150-preload-planted $(S150_PRELOAD_TASKS:%=proof-s150-preload-%)

proof-s150-preload: $(S150_PRELOAD_TASKS:%=proof-s150-preload-%)

# SBY exits with 0 only on PASS, so UNKNOWN, TIMEOUT and ERROR fail here.
# The status must also list the five stage properties and nothing else but
# PASS, so that a property lost in elaboration cannot pass.
$(S150_PRELOAD_TASKS:%=proof-s150-preload-%): proof-s150-preload-%:
	@mkdir -p $(S150_FORMAL_OUT)
	@rm -rf $(S150_FORMAL_OUT)/preload_$*
	@if ! $(SBY) -f $(S150_PRELOAD_SBY) -d $(S150_FORMAL_OUT)/preload_$* $* > $(S150_FORMAL_OUT)/preload_$*.log 2>&1; then \
	  tail -n 8 $(S150_FORMAL_OUT)/preload_$*.log; \
	  echo "PROOF FAIL s150 preload $* (see $(S150_FORMAL_OUT)/preload_$*.log)"; exit 1; \
	fi
	@$(SBY) --status $(S150_FORMAL_OUT)/preload_$* > $(S150_FORMAL_OUT)/preload_$*.status
	@expected=$(patsubst $*:%,%,$(filter $*:%,$(S150_PRELOAD_PROVED))); \
	 stages=`grep -c 'preload_never *PASS$$' $(S150_FORMAL_OUT)/preload_$*.status`; \
	 proved=`grep -c ' PASS$$' $(S150_FORMAL_OUT)/preload_$*.status`; \
	 other=`grep -vc ' PASS$$' $(S150_FORMAL_OUT)/preload_$*.status`; \
	 if [ "$$stages" != 5 ] || [ "$$proved" != "$$expected" ] || [ "$$other" != 0 ]; then \
	   cat $(S150_FORMAL_OUT)/preload_$*.status; \
	   echo "PROOF FAIL s150 preload $* ($$proved of $$expected properties proved)"; exit 1; \
	 fi
	@echo "PROOF PASS s150 preload $* (`grep -c ' PASS$$' $(S150_FORMAL_OUT)/preload_$*.status` properties, `cut -d' ' -f3 $(S150_FORMAL_OUT)/preload_$*/status` s)"

# The planted property leaves out the address compare and must fail with a
# counterexample that z3 replays.
proof-s150-preload-planted:
	@mkdir -p $(S150_FORMAL_OUT)
	@rm -rf $(S150_FORMAL_OUT)/preload_planted
	@if ! $(SBY) -f $(S150_PRELOAD_SBY) -d $(S150_FORMAL_OUT)/preload_planted planted > $(S150_FORMAL_OUT)/preload_planted.log 2>&1; then \
	  tail -n 8 $(S150_FORMAL_OUT)/preload_planted.log; \
	  echo "PROOF FAIL s150 preload planted case did not fail"; exit 1; \
	fi
	@$(SBY) --status $(S150_FORMAL_OUT)/preload_planted > $(S150_FORMAL_OUT)/preload_planted.status
	@if ! grep -q 'preload_never *FAIL$$' $(S150_FORMAL_OUT)/preload_planted.status || \
	    [ ! -s $(S150_FORMAL_OUT)/preload_planted/engine_0/trace.vcd ]; then \
	  cat $(S150_FORMAL_OUT)/preload_planted.status; \
	  echo "PROOF FAIL s150 preload planted case gave no counterexample"; exit 1; \
	fi
	@echo "PLANTED FAIL s150 preload as expected (`sed -n 's/.*failed assertion .*\.\(g_stage.*preload_never\) at .* step \([0-9]*\)$$/\1 at step \2/p' $(S150_FORMAL_OUT)/preload_planted.log | head -n 1`)"

# ----------------------------------------------------------------------------
# Write port 2 bypass on read port 2 at RANK 1 (survivor 4)
# ----------------------------------------------------------------------------

.PHONY: proof-s150-bypass proof-s150-bypass-planted

# SBY exits with 0 only on PASS. The status must list the bypass property,
# the four schedule invariants and the sequencer's three assertions as
# proved, and nothing else.
proof-s150-bypass:
	@mkdir -p $(S150_FORMAL_OUT)
	@rm -rf $(S150_FORMAL_OUT)/bypass_pdr
	@if ! $(SBY) -f $(S150_BYPASS_SBY) -d $(S150_FORMAL_OUT)/bypass_pdr pdr > $(S150_FORMAL_OUT)/bypass_pdr.log 2>&1; then \
	  tail -n 8 $(S150_FORMAL_OUT)/bypass_pdr.log; \
	  echo "PROOF FAIL s150 bypass (see $(S150_FORMAL_OUT)/bypass_pdr.log)"; exit 1; \
	fi
	@$(SBY) --status $(S150_FORMAL_OUT)/bypass_pdr > $(S150_FORMAL_OUT)/bypass_pdr.status
	@bypass=`grep -c 'check.bypass_never *PASS$$' $(S150_FORMAL_OUT)/bypass_pdr.status`; \
	 proved=`grep -c ' PASS$$' $(S150_FORMAL_OUT)/bypass_pdr.status`; \
	 other=`grep -vc ' PASS$$' $(S150_FORMAL_OUT)/bypass_pdr.status`; \
	 if [ "$$bypass" != 1 ] || [ "$$proved" != 8 ] || [ "$$other" != 0 ]; then \
	   cat $(S150_FORMAL_OUT)/bypass_pdr.status; \
	   echo "PROOF FAIL s150 bypass ($$proved of 8 properties proved)"; exit 1; \
	 fi
	@echo "PROOF PASS s150 bypass (8 properties, `cut -d' ' -f3 $(S150_FORMAL_OUT)/bypass_pdr/status` s)"

# The planted property leaves out the readers of port 2 and must fail with a
# counterexample that z3 replays.
proof-s150-bypass-planted:
	@mkdir -p $(S150_FORMAL_OUT)
	@rm -rf $(S150_FORMAL_OUT)/bypass_planted
	@if ! $(SBY) -f $(S150_BYPASS_SBY) -d $(S150_FORMAL_OUT)/bypass_planted planted > $(S150_FORMAL_OUT)/bypass_planted.log 2>&1; then \
	  tail -n 8 $(S150_FORMAL_OUT)/bypass_planted.log; \
	  echo "PROOF FAIL s150 bypass planted case did not fail"; exit 1; \
	fi
	@$(SBY) --status $(S150_FORMAL_OUT)/bypass_planted > $(S150_FORMAL_OUT)/bypass_planted.status
	@if ! grep -q 'check.bypass_never *FAIL$$' $(S150_FORMAL_OUT)/bypass_planted.status || \
	    [ ! -s $(S150_FORMAL_OUT)/bypass_planted/engine_0/trace.vcd ]; then \
	  cat $(S150_FORMAL_OUT)/bypass_planted.status; \
	  echo "PROOF FAIL s150 bypass planted case gave no counterexample"; exit 1; \
	fi
	@echo "PLANTED FAIL s150 bypass as expected (`sed -n 's/.*failed assertion .*\(check\.bypass_never\) at .* step \([0-9]*\)$$/\1 at step \2/p' $(S150_FORMAL_OUT)/bypass_planted.log | head -n 1`)"

# ----------------------------------------------------------------------------
# Drawn mutants against the design
# ----------------------------------------------------------------------------

# Each site is given as the draw gives it: a selection of one cell, its
# source line, and the Yosys mutation of one bit of one pin.
S150_MUTANT_28_CELLS   := w:sequencer.retry_q %ci1:+[Q]
S150_MUTANT_28_SOURCE  := rtl/s150/tracker_seq_s150.sv:637
S150_MUTANT_28_MODE    := inv
S150_MUTANT_28_PORT    := Q
S150_MUTANT_28_BIT     := 0
S150_MUTANT_28_NAMES   := formal/s150/mutant_28.names

# The planted twin inverts floored_q, which the same block clears on a start
# as it clears retry_q, but which the step reads at RANK 1.
S150_PLANTED_28_CELLS  := w:sequencer.floored_q %ci1:+[Q]
S150_PLANTED_28_SOURCE := rtl/s150/tracker_seq_s150.sv:637
S150_PLANTED_28_MODE   := inv
S150_PLANTED_28_PORT   := Q
S150_PLANTED_28_BIT    := 0
S150_PLANTED_28_NAMES  := formal/s150/mutant_28.names

S150_MUTANT_4_CELLS    := t:$$and w:operands.g_read[2].forward %co1 %i
S150_MUTANT_4_SOURCE   := rtl/s150/regfile_s150.sv:158
S150_MUTANT_4_MODE     := const0
S150_MUTANT_4_PORT     := A
S150_MUTANT_4_BIT      := 2
S150_MUTANT_4_NAMES    := formal/s150/mutant_4.names

# Miter of the tracker against one site, written into folder $(1)
s150_miter = MUTANT_CELLS='$(S150_$(2)_CELLS)' MUTANT_SOURCE=$(S150_$(2)_SOURCE) \
  MUTANT_MODE=$(S150_$(2)_MODE) MUTANT_PORT=$(S150_$(2)_PORT) MUTANT_BIT=$(S150_$(2)_BIT) \
  MUTANT_NAMES=$(S150_$(2)_NAMES) MUTANT_MODEL=$(1)/miter.il \
  yosys -q -l $(1)/miter.log -c $(S150_MITER) > /dev/null

.PHONY: proof-s150-mutant-28 proof-s150-mutant-28-planted proof-s150-mutant-4

# SBY exits with 0 only on PASS, so UNKNOWN, TIMEOUT and ERROR fail here.
# The two-step run on z3 must pass first. It ends in ERROR when the model
# has no start state, and in FAIL on a difference in its first two steps.
# The miter of mutant 4 is left out of proof-s150, because PDR proves 55 of
# its 57 assertions and times out on the rest. The mutant changes port 2's
# read data only while the bypass select of write port 2 is true, and
# proof-s150-bypass shows that no reader takes that data then.
proof-s150-mutant-28 proof-s150-mutant-4: proof-s150-mutant-%:
	@rm -rf $(S150_FORMAL_OUT)/mutant_$*
	@mkdir -p $(S150_FORMAL_OUT)/mutant_$*
	@if ! $(call s150_miter,$(S150_FORMAL_OUT)/mutant_$*,MUTANT_$*); then \
	  grep ERROR $(S150_FORMAL_OUT)/mutant_$*/miter.log; \
	  echo "PROOF FAIL s150 mutant $* (miter not built, see $(S150_FORMAL_OUT)/mutant_$*/miter.log)"; exit 1; \
	fi
	@if ! (cd $(S150_FORMAL_OUT)/mutant_$* && $(SBY) -f $(S150_MUTANT_SBY) -d start start > start.log 2>&1); then \
	  tail -n 8 $(S150_FORMAL_OUT)/mutant_$*/start.log; \
	  status=`cut -d' ' -f1 $(S150_FORMAL_OUT)/mutant_$*/start/status`; \
	  echo "PROOF FAIL s150 mutant $* (two-step run on z3 ended in $$status, see $(S150_FORMAL_OUT)/mutant_$*/start.log)"; exit 1; \
	fi
	@if ! (cd $(S150_FORMAL_OUT)/mutant_$* && $(SBY) -f $(S150_MUTANT_SBY) -d proof proof > proof.log 2>&1); then \
	  tail -n 8 $(S150_FORMAL_OUT)/mutant_$*/proof.log; \
	  echo "PROOF FAIL s150 mutant $* (see $(S150_FORMAL_OUT)/mutant_$*/proof.log)"; exit 1; \
	fi
	@if ! grep -q '^PASS ' $(S150_FORMAL_OUT)/mutant_$*/proof/status; then \
	  cat $(S150_FORMAL_OUT)/mutant_$*/proof/status; \
	  echo "PROOF FAIL s150 mutant $* (no PASS status)"; exit 1; \
	fi
	@echo "PROOF PASS s150 mutant $* (`grep -E '^ +[0-9]+ +.assert' $(S150_FORMAL_OUT)/mutant_$*/miter.log | awk '{print $$1}'` assertions, \
	`cut -d' ' -f3 $(S150_FORMAL_OUT)/mutant_$*/proof/status` s of abc pdr)"

# The twin passes only on FAIL with a counterexample trace, so a PASS, a
# time-out, UNKNOWN or ERROR fails the target.
proof-s150-mutant-28-planted:
	@rm -rf $(S150_FORMAL_OUT)/planted_28
	@mkdir -p $(S150_FORMAL_OUT)/planted_28
	@if ! $(call s150_miter,$(S150_FORMAL_OUT)/planted_28,PLANTED_28); then \
	  grep ERROR $(S150_FORMAL_OUT)/planted_28/miter.log; \
	  echo "PROOF FAIL s150 planted mutant 28 (miter not built)"; exit 1; \
	fi
	@if (cd $(S150_FORMAL_OUT)/planted_28 && $(SBY) -f $(S150_MUTANT_SBY) -d proof planted > proof.log 2>&1); then \
	  echo "PROOF FAIL s150 planted mutant 28 was proved equal to the design"; exit 1; \
	fi
	@if ! grep -q '^FAIL ' $(S150_FORMAL_OUT)/planted_28/proof/status || \
	    [ ! -s $(S150_FORMAL_OUT)/planted_28/proof/engine_0/trace.vcd ]; then \
	  cat $(S150_FORMAL_OUT)/planted_28/proof/status; tail -n 8 $(S150_FORMAL_OUT)/planted_28/proof.log; \
	  echo "PROOF FAIL s150 planted mutant 28 gave no counterexample"; exit 1; \
	fi
	@echo "PLANTED FAIL s150 mutant 28 as expected (`grep -c 'Assert failed' $(S150_FORMAL_OUT)/planted_28/proof.log` of \
	`grep -E '^ +[0-9]+ +.assert' $(S150_FORMAL_OUT)/planted_28/miter.log | awk '{print $$1}'` assertions failed at step `sed -n 's/.*Checking assertions in step \([0-9]*\)\.\.$$/\1/p' $(S150_FORMAL_OUT)/planted_28/proof.log | tail -n 1`, \
	`cut -d' ' -f3 $(S150_FORMAL_OUT)/planted_28/proof/status` s)"
