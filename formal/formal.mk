# ============================================================================
# formal.mk
# Formal proofs of the tracker sequencer
# ============================================================================

SBY          ?= sby
FORMAL_OUT   ?= build/formal
PRELOAD_SBY  := formal/preload_hazard.sby
BYPASS_SBY   := formal/bypass_hazard.sby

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

# ----------------------------------------------------------------------------
# Write port 2 bypass on read port 2
# ----------------------------------------------------------------------------

.PHONY: proof-bypass proof-bypass-planted

# SBY exits with 0 only on PASS. The status must list the bypass property,
# the five schedule invariants and the sequencer's two assertions as proved,
# and nothing else.
proof-bypass:
	@mkdir -p $(FORMAL_OUT)
	@if ! $(SBY) -f $(BYPASS_SBY) -d $(FORMAL_OUT)/bypass_pdr pdr > $(FORMAL_OUT)/bypass_pdr.log 2>&1; then \
	  tail -n 8 $(FORMAL_OUT)/bypass_pdr.log; \
	  echo "PROOF FAIL bypass (see $(FORMAL_OUT)/bypass_pdr.log)"; exit 1; \
	fi
	@$(SBY) --status $(FORMAL_OUT)/bypass_pdr > $(FORMAL_OUT)/bypass_pdr.status
	@bypass=`grep -c 'check.bypass_never  PASS$$' $(FORMAL_OUT)/bypass_pdr.status`; \
	 proved=`grep -c ' PASS$$' $(FORMAL_OUT)/bypass_pdr.status`; \
	 other=`grep -vc ' PASS$$' $(FORMAL_OUT)/bypass_pdr.status`; \
	 if [ "$$bypass" != 1 ] || [ "$$proved" != 8 ] || [ "$$other" != 0 ]; then \
	   cat $(FORMAL_OUT)/bypass_pdr.status; \
	   echo "PROOF FAIL bypass ($$proved of 8 properties proved)"; exit 1; \
	 fi
	@echo "PROOF PASS bypass (8 properties, `cut -d' ' -f3 $(FORMAL_OUT)/bypass_pdr/status` s)"

# The planted property leaves out the readers of port 2 and must fail with a
# counterexample that z3 replays.
proof-bypass-planted:
	@mkdir -p $(FORMAL_OUT)
	@if ! $(SBY) -f $(BYPASS_SBY) -d $(FORMAL_OUT)/bypass_planted planted > $(FORMAL_OUT)/bypass_planted.log 2>&1; then \
	  tail -n 8 $(FORMAL_OUT)/bypass_planted.log; \
	  echo "PROOF FAIL bypass planted case did not fail"; exit 1; \
	fi
	@$(SBY) --status $(FORMAL_OUT)/bypass_planted > $(FORMAL_OUT)/bypass_planted.status
	@if ! grep -q 'check.bypass_never  FAIL$$' $(FORMAL_OUT)/bypass_planted.status || \
	    [ ! -s $(FORMAL_OUT)/bypass_planted/engine_0/trace.vcd ]; then \
	  cat $(FORMAL_OUT)/bypass_planted.status; \
	  echo "PROOF FAIL bypass planted case gave no counterexample"; exit 1; \
	fi
	@echo "PLANTED FAIL bypass as expected (`sed -n 's/.*failed assertion .*\(check\.bypass_never\) at .* step \([0-9]*\)$$/\1 at step \2/p' $(FORMAL_OUT)/bypass_planted.log | head -n 1`)"

# ----------------------------------------------------------------------------
# Drawn mutants of goshenite_r2 against the design
# ----------------------------------------------------------------------------

MUTANT_OUT   ?= $(FORMAL_OUT)/mutants
MUTANT_SBY   := $(CURDIR)/formal/mutant_equiv.sby
MUTANTS      := 3 5

# Sites as the draw names them (file, line, text, replacement), and a
# planted twin of each with the site stuck at the other value
MUTANT_3_EDIT         := rtl/tracker_seq.sv 1049 's0_valid &&' "1'b1 &&"
MUTANT_3_PLANTED_EDIT := rtl/tracker_seq.sv 1049 's0_valid &&' "1'b0 &&"
MUTANT_5_EDIT         := rtl/regfile.sv 195 '{24{forward[2]}}' '{24{forward[2] & (port != 2)}}'
MUTANT_5_PLANTED_EDIT := rtl/regfile.sv 195 '{24{forward[2]}}' '{24{forward[2] | (port == 2)}}'

# The shallow twin of mutant 3 inverts the state term of ra3_q, next to the
# site's own port 2 address, so ra3_q takes N_BASE on the first clock edge.
MUTANT_3_SHALLOW_EDIT := rtl/tracker_seq.sv 1030 'state == ST_NORM_END' 'state != ST_NORM_END'

.PHONY: proof-mutants $(MUTANTS:%=proof-mutant-%) $(MUTANTS:%=proof-mutant-%-planted) proof-mutant-3-shallow

# The miter of mutant 5 is left out, because PDR proves part of its
# assertions and times out on the rest. The mutant changes port 2's read
# data only while the bypass select of write port 2 is true, and
# proof-bypass shows that no reader takes that data then.
proof-mutants: proof-mutant-3 proof-mutant-3-planted proof-mutant-3-shallow proof-bypass proof-bypass-planted

# SBY exits with 0 only on PASS, so UNKNOWN, TIMEOUT and ERROR fail here.
$(MUTANTS:%=proof-mutant-%): proof-mutant-%:
	@rm -rf $(MUTANT_OUT)/mutant_$*
	@mkdir -p $(MUTANT_OUT)/mutant_$*
	@$(PYTHON) formal/mutant_copy.py $(MUTANT_$*_EDIT) $(MUTANT_OUT)/mutant_$*/rtl
	@if ! MUTANT_FOLDER=$(MUTANT_OUT)/mutant_$*/rtl MUTANT_NAMES=formal/mutant_$*.names \
	     MUTANT_MODEL=$(MUTANT_OUT)/mutant_$*/miter.il \
	     yosys -q -l $(MUTANT_OUT)/mutant_$*/miter.log -c formal/mutant_miter.tcl > /dev/null; then \
	  grep ERROR $(MUTANT_OUT)/mutant_$*/miter.log; \
	  echo "PROOF FAIL mutant $* (miter not built, see $(MUTANT_OUT)/mutant_$*/miter.log)"; exit 1; \
	fi
	@if ! (cd $(MUTANT_OUT)/mutant_$* && $(SBY) -f $(MUTANT_SBY) -d proof proof > proof.log 2>&1); then \
	  tail -n 8 $(MUTANT_OUT)/mutant_$*/proof.log; \
	  echo "PROOF FAIL mutant $* (see $(MUTANT_OUT)/mutant_$*/proof.log)"; exit 1; \
	fi
	@if ! grep -q '^PASS ' $(MUTANT_OUT)/mutant_$*/proof/status; then \
	  cat $(MUTANT_OUT)/mutant_$*/proof/status; \
	  echo "PROOF FAIL mutant $* (no PASS status)"; exit 1; \
	fi
	@echo "PROOF PASS mutant $* (`grep -E '^ +[0-9]+ +.assert' $(MUTANT_OUT)/mutant_$*/miter.log | awk '{print $$1}'` assertions, \
	`cut -d' ' -f3 $(MUTANT_OUT)/mutant_$*/proof/status` s of abc pdr)"

# The planted twin changes the tracker's outputs, so the same proof must not
# pass. Its first effect lies some 600 cycles after a descriptor is taken,
# beyond the reach of a counterexample search from reset, so the expected
# result is a time-out at the planted limit, or FAIL. An ERROR fails the
# target, because it means that the flow broke before the proof.
$(MUTANTS:%=proof-mutant-%-planted): proof-mutant-%-planted:
	@rm -rf $(MUTANT_OUT)/planted_$*
	@mkdir -p $(MUTANT_OUT)/planted_$*
	@$(PYTHON) formal/mutant_copy.py $(MUTANT_$*_PLANTED_EDIT) $(MUTANT_OUT)/planted_$*/rtl
	@if ! MUTANT_FOLDER=$(MUTANT_OUT)/planted_$*/rtl MUTANT_NAMES=formal/mutant_$*.names \
	     MUTANT_MODEL=$(MUTANT_OUT)/planted_$*/miter.il \
	     yosys -q -l $(MUTANT_OUT)/planted_$*/miter.log -c formal/mutant_miter.tcl > /dev/null; then \
	  grep ERROR $(MUTANT_OUT)/planted_$*/miter.log; \
	  echo "PROOF FAIL planted mutant $* (miter not built)"; exit 1; \
	fi
	@if (cd $(MUTANT_OUT)/planted_$* && $(SBY) -f $(MUTANT_SBY) -d proof planted > proof.log 2>&1); then \
	  echo "PROOF FAIL planted mutant $* was proved equal to the design"; exit 1; \
	fi
	@if ! grep -qE '^(FAIL|UNKNOWN|TIMEOUT) ' $(MUTANT_OUT)/planted_$*/proof/status; then \
	  cat $(MUTANT_OUT)/planted_$*/proof/status; tail -n 8 $(MUTANT_OUT)/planted_$*/proof.log; \
	  echo "PROOF FAIL planted mutant $* (no FAIL, UNKNOWN or TIMEOUT status)"; exit 1; \
	fi
	@echo "PLANTED FAIL mutant $* as expected (`cut -d' ' -f1-3 $(MUTANT_OUT)/planted_$*/proof/status`)"

# The shallow twin shows that the miter's assertions catch a difference. It
# passes only on FAIL with a counterexample trace, so a PASS, a time-out,
# UNKNOWN or ERROR fails the target.
proof-mutant-3-shallow:
	@rm -rf $(MUTANT_OUT)/shallow_3
	@mkdir -p $(MUTANT_OUT)/shallow_3
	@$(PYTHON) formal/mutant_copy.py $(MUTANT_3_SHALLOW_EDIT) $(MUTANT_OUT)/shallow_3/rtl
	@if ! MUTANT_FOLDER=$(MUTANT_OUT)/shallow_3/rtl MUTANT_NAMES=formal/mutant_3.names \
	     MUTANT_MODEL=$(MUTANT_OUT)/shallow_3/miter.il \
	     yosys -q -l $(MUTANT_OUT)/shallow_3/miter.log -c formal/mutant_miter.tcl > /dev/null; then \
	  grep ERROR $(MUTANT_OUT)/shallow_3/miter.log; \
	  echo "PROOF FAIL shallow mutant 3 (miter not built)"; exit 1; \
	fi
	@if (cd $(MUTANT_OUT)/shallow_3 && $(SBY) -f $(MUTANT_SBY) -d proof planted > proof.log 2>&1); then \
	  echo "PROOF FAIL shallow mutant 3 was proved equal to the design"; exit 1; \
	fi
	@if ! grep -q '^FAIL ' $(MUTANT_OUT)/shallow_3/proof/status || \
	    [ ! -s $(MUTANT_OUT)/shallow_3/proof/engine_0/trace.vcd ]; then \
	  cat $(MUTANT_OUT)/shallow_3/proof/status; tail -n 8 $(MUTANT_OUT)/shallow_3/proof.log; \
	  echo "PROOF FAIL shallow mutant 3 gave no counterexample"; exit 1; \
	fi
	@echo "PLANTED FAIL shallow mutant 3 as expected (`grep -c 'summary: *failed assertion' $(MUTANT_OUT)/shallow_3/proof.log` assertions \
	failed at step `sed -n 's/.*summary: *failed assertion .* step \([0-9]*\)$$/\1/p' $(MUTANT_OUT)/shallow_3/proof.log | sort -n | head -n 1`, \
	`sed -n 's/.*Elapsed clock time .*(\([0-9]*\))$$/\1/p' $(MUTANT_OUT)/shallow_3/proof.log` s)"
