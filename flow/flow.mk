# ============================================================================
# flow.mk
# Synthesis to GDS through OpenROAD-flow-scripts
# ============================================================================

FLOW_HOME    ?= /opt/orfs/flow
PDK_ROOT     ?= /opt/pdk
FLOW_WORK    ?= $(CURDIR)/build/flow
FLOW_VARIANT ?= base
FLOW_CORES   ?= 8

export FLOW_HOME PDK_ROOT

FLOW_RESULTS = $(FLOW_WORK)/results/ihp-sg13g2/$(LEVEL)/$(FLOW_VARIANT)
FLOW_REPORTS = $(FLOW_WORK)/reports/ihp-sg13g2/$(LEVEL)/$(FLOW_VARIANT)

ORFS = $(MAKE) --no-print-directory -C $(FLOW_HOME) \
         DESIGN_CONFIG=$(CURDIR)/$(FLOW_CONFIG) \
         WORK_HOME=$(FLOW_WORK) \
         FLOW_VARIANT=$(FLOW_VARIANT) \
         NUM_CORES=$(FLOW_CORES)

# A script run in the flow's own environment, with its log under logs/
ORFS_RUN = $(ORFS) run RUN_SCRIPT=$(CURDIR)/$(1) RUN_LOG_NAME_STEM=$(2)

.PHONY: synth floorplan place place-report place-route place-image check-floorplan ci-place \
        cts cts-report grt route finish route-image eco eco-round

# ============================================================================
# Stages
# ============================================================================

synth:
	$(ORFS) synth

floorplan:
	$(ORFS) floorplan

place:
	$(ORFS) place
	$(MAKE) --no-print-directory place-report place-route place-image check-floorplan

cts:
	$(ORFS) cts
	$(MAKE) --no-print-directory cts-report

grt:
	$(ORFS) grt

route:
	$(ORFS) route

finish:
	$(ORFS) finish
	$(MAKE) --no-print-directory route-image

# ============================================================================
# Repair after routing
# ============================================================================

# The routed block is repaired against the parasitics that sign-off extracts
# for each corner and routed again where it changed. This is done in rounds,
# each extracting the result of the one before, because detailed routing
# lays a repaired net other than global routing foresaw. The rounds stop
# once one finds nothing to repair, and the last is finished as before.
# goshenite_r2 gets six, because its fourth round still changed 37 nets in
# trial r2-trial-5, and a round's own changes are read with extraction only
# by the next round or by sign-off.
ECO_ROUNDS     ?= $(if $(filter goshenite_r2,$(LEVEL)),6,4)
ECO_PARASITICS  = build/signoff/eco-parasitics-$(LEVEL)-$(FLOW_VARIANT)

eco:
	rm -f $(FLOW_RESULTS)/6_eco.done
	for round in $$(seq 1 $(ECO_ROUNDS)); do \
	  $(MAKE) --no-print-directory eco-round ECO_ROUND=$$round || exit 1; \
	  if [ -f $(FLOW_RESULTS)/6_eco.clean ]; then break; fi; \
	done
	cp $(FLOW_RESULTS)/6_eco.odb $(FLOW_RESULTS)/6_1_fill.odb
	cp $(FLOW_RESULTS)/6_eco.sdc $(FLOW_RESULTS)/6_1_fill.sdc
	$(ORFS) do-6_report do-gds
	$(MAKE) --no-print-directory route-image
	touch $(FLOW_RESULTS)/6_eco.done

eco-round:
	$(SIGNOFF) run $(CONFIG) -D results=$(FLOW_RESULTS) --only parasitics -j $(FLOW_CORES) \
	  --out $(ECO_PARASITICS)-$(ECO_ROUND)
	$(ORFS) run RUN_SCRIPT=$(CURDIR)/flow/eco.tcl RUN_LOG_NAME_STEM=6_eco_$(ECO_ROUND) \
	  ECO_SPEF_SLOW=$(CURDIR)/$(ECO_PARASITICS)-$(ECO_ROUND)/parasitics/slow_1p08V_125C.spef \
	  ECO_SPEF_FAST=$(CURDIR)/$(ECO_PARASITICS)-$(ECO_ROUND)/parasitics/fast_1p32V_m40C.spef
	$(ORFS) run RUN_SCRIPT=$(CURDIR)/flow/port_nets.tcl RUN_LOG_NAME_STEM=6_port_nets_$(ECO_ROUND)
	cp $(FLOW_RESULTS)/6_eco.odb $(FLOW_RESULTS)/6_final.odb
	cp $(FLOW_RESULTS)/6_eco.sdc $(FLOW_RESULTS)/6_final.sdc

# ============================================================================
# Placement reports
# ============================================================================

place-report:
	$(call ORFS_RUN,scripts/regfile_paths.tcl,3_regfile_paths)

place-route:
	$(call ORFS_RUN,flow/route_trial.tcl,3_route_trial)

place-image:
	$(ORFS) 3_place.odb.def
	klayout -zz -r flow/image.py -rd def_file=$(FLOW_RESULTS)/3_place.odb.def \
	  -rd png_file=$(FLOW_REPORTS)/3_place.png

check-floorplan:
	openroad -python -exit scripts/check_floorplan.py --config $(FLOW_CONFIG) \
	  --floorplan $(FLOW_RESULTS)/2_floorplan.odb --placed $(FLOW_RESULTS)/3_place.odb \
	  --legalized --report $(FLOW_REPORTS)/3_check_floorplan.rpt

# ============================================================================
# Clock tree and layout reports
# ============================================================================

cts-report:
	$(call ORFS_RUN,flow/clock_report.tcl,4_clock_report)
	$(ORFS) run RUN_SCRIPT=$(CURDIR)/scripts/regfile_paths.tcl RUN_LOG_NAME_STEM=4_regfile_paths \
	  PATHS_STAGE=4_cts

route-image:
	klayout -zz -r flow/image.py -rd def_file=$(FLOW_RESULTS)/6_final.def \
	  -rd png_file=$(FLOW_REPORTS)/6_final.png -rd routed=1
	convert $(FLOW_REPORTS)/final_routing.webp.png -resize 1000x -colors 64 \
	  $(FLOW_REPORTS)/6_final_routing.png

# ============================================================================
# Continuous integration
# ============================================================================

# Synthesis through global placement, then the constraint, macro and supply
# checks in both modes, then the floorplan and scan targets.
ci-place:
	$(ORFS) $(FLOW_RESULTS)/3_3_place_gp.odb
	$(ORFS) run RUN_SCRIPT=$(CURDIR)/flow/ci_checks.tcl RUN_LOG_NAME_STEM=3_ci_checks_func CI_MODE=func
	$(ORFS) run RUN_SCRIPT=$(CURDIR)/flow/ci_checks.tcl RUN_LOG_NAME_STEM=3_ci_checks_shift CI_MODE=shift
	openroad -python -exit scripts/check_floorplan.py --config $(FLOW_CONFIG) \
	  --floorplan $(FLOW_RESULTS)/2_floorplan.odb --placed $(FLOW_RESULTS)/3_3_place_gp.odb \
	  --report $(FLOW_REPORTS)/3_ci_check_floorplan.rpt
