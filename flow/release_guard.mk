# ============================================================================
# release_guard.mk
# Released levels against release 1.4
# ============================================================================

.PHONY: release-guard netlist-check-goshenite netlist-check-r2 netlist-check-eco1 netlist-check-s150 netlist-check-release

# Sources, file lists, constraints and sign-off configuration of the
# released levels against the manifest of release 1.4's commit
release-guard:
	$(PYTHON) scripts/release_guard.py

# ----------------------------------------------------------------------------
# Synthesized netlists
# ----------------------------------------------------------------------------

# SHA-256 of each level's 1_2_yosys.v in the runs of the repaired RTL
# (route-15, r2-route-7, eco1-6 and s150-trial-9), attribute lines left
# out. goshenite_eco1's is the synthesis of the patched copy (make
# eco1-synth). The targets read the netlists that synthesis left in
# FLOW_WORK and synthesize nothing themselves.
RELEASE_NETLIST_goshenite      = 24ea7c4b9daaabdb66bbfabedb3fd3ca724934a6c4a8a7d6116821799f06964a
RELEASE_NETLIST_goshenite_r2   = a7d7fa4d3470f743af3481344377480c6daa620bc365854b6b135c6158a5928f
RELEASE_NETLIST_goshenite_eco1 = 079e77784a22c87cc4c51301f5f246f38b5716e710b61ed6fc1bc4ddd8d2935a
RELEASE_NETLIST_goshenite_s150 = 457a1852fc232c7193ec448e62be873ec1cae37125725fa3606204c3499989ab

release_netlist_check = $(PYTHON) scripts/netlist_checksum.py \
  $(FLOW_WORK)/results/ihp-sg13g2/$(1)/base/1_2_yosys.v --expect $(RELEASE_NETLIST_$(1))

netlist-check-goshenite:
	$(call release_netlist_check,goshenite)

netlist-check-r2:
	$(call release_netlist_check,goshenite_r2)

netlist-check-eco1:
	$(call release_netlist_check,goshenite_eco1)

netlist-check-s150:
	$(call release_netlist_check,goshenite_s150)

# Every comparison runs, and the target fails if any of them failed.
netlist-check-release:
	status=0; \
	for level in goshenite r2 eco1 s150; do \
	  $(MAKE) --no-print-directory netlist-check-$$level || status=1; \
	done; \
	exit $$status
