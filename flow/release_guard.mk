# ============================================================================
# release_guard.mk
# Released levels against release 1.3
# ============================================================================

.PHONY: release-guard netlist-check-goshenite netlist-check-r2 netlist-check-eco1 netlist-check-release

# Sources, file lists, constraints and sign-off configuration of the
# released levels against the manifest of commit 414cdc2
release-guard:
	$(PYTHON) scripts/release_guard.py

# ----------------------------------------------------------------------------
# Synthesized netlists
# ----------------------------------------------------------------------------

# SHA-256 of each level's 1_2_yosys.v in the release 1.3 release run of
# commit 414cdc2 (route-14, r2-route-6 and eco1-4), attribute lines left
# out. goshenite's equals release 1.0.1's (RELEASED_NETLIST_SHA256).
# goshenite_eco1's is the synthesis of the patched copy (make eco1-synth).
# The targets read the netlists that synthesis left in FLOW_WORK and
# synthesize nothing themselves.
RELEASE_NETLIST_goshenite      = 714277ba6a3d7807fac6a5326806e3145221a5ced37c309d75d4bd5e5a3610d0
RELEASE_NETLIST_goshenite_r2   = 716e1db1da7fc21085b3bee739684c5706cdc61a3d143b9f66cde4a1f18626c8
RELEASE_NETLIST_goshenite_eco1 = 6fbeec8f0b495066d8b62a478c35c1ab4cfc64a929c27ac773063155b7225407

release_netlist_check = $(PYTHON) scripts/netlist_checksum.py \
  $(FLOW_WORK)/results/ihp-sg13g2/$(1)/base/1_2_yosys.v --expect $(RELEASE_NETLIST_$(1))

netlist-check-goshenite:
	$(call release_netlist_check,goshenite)

netlist-check-r2:
	$(call release_netlist_check,goshenite_r2)

netlist-check-eco1:
	$(call release_netlist_check,goshenite_eco1)

# Every comparison runs, and the target fails if any of them failed.
netlist-check-release:
	status=0; \
	for level in goshenite r2 eco1; do \
	  $(MAKE) --no-print-directory netlist-check-$$level || status=1; \
	done; \
	exit $$status
