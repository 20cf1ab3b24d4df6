# ============================================================================
# integration.mk
# Integration figures read from the final layout
# ============================================================================

INTEGRATION_WORK    = $(FINAL_REPORTS)/integration
INTEGRATION_REPORT  = $(FINAL_REPORTS)/integration.rpt
INTEGRATION_THREADS ?= 4
INTEGRATION_TIMEOUT ?= 900

INTEGRATION_CORNERS     = slow fast
INTEGRATION_CORNER_slow = slow_1p08V_125C
INTEGRATION_CORNER_fast = fast_1p32V_m40C

INTEGRATION_GDS       = $(FLOW_RESULTS)/6_final.gds
INTEGRATION_SIGNOFF   = $(SIGNOFF_OUT)/parasitics
INTEGRATION_LAYER_MAP = $(VIEWS_PLATFORM)/sg13g2.map
INTEGRATION_RULES     = $(PDK_ROOT)/ihp-sg13g2/libs.tech/klayout/tech/drc/rule_decks/sg13g2_tech_default.json
INTEGRATION_SRAM_LEFS = $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/lef

INTEGRATION_INPUTS = $(FINAL_DB) $(INTEGRATION_GDS) $(VIEWS_DIR)/$(VIEWS_NAME).lef $(VIEWS_DIR)/$(VIEWS_NAME).v \
                     $(foreach corner,$(INTEGRATION_CORNERS),$(VIEWS_DIR)/$(VIEWS_NAME)_$(corner).lib \
                       $(VIEWS_DIR)/$(VIEWS_NAME)_$(corner).spef $(VIEWS_DIR)/func_$(corner).sdc \
                       $(INTEGRATION_SIGNOFF)/$(INTEGRATION_CORNER_$(corner)).spef) \
                     $(INTEGRATION_LAYER_MAP) $(INTEGRATION_RULES) $(CONFIG)

# Steps in the order of the report. Only names defined here are used in
# targets, so the file may be included anywhere in the Makefile.
INTEGRATION_STEPS = lef layout netlist gds \
                    $(foreach step,clocks arcs spef,$(foreach corner,$(INTEGRATION_CORNERS),$(step)_$(corner)))

INTEGRATION_ENV = DESIGN_NAME=$(VIEWS_NAME) \
                  PROJECT_ROOT=$(CURDIR) \
                  CONSTRAINTS_DIR=$(CONSTRAINTS_DIR) \
                  PLATFORM_DIR=$(VIEWS_PLATFORM) \
                  SRAM_LIB_DIR=$(VIEWS_SRAM_LIBS) \
                  VIEWS_DB=$(abspath $(FINAL_DB)) \
                  VIEWS_DIR=$(abspath $(VIEWS_DIR))

INTEGRATION_OPENROAD = timeout $(INTEGRATION_TIMEOUT) openroad -no_init -no_splash -threads 1 -exit
INTEGRATION_PYTHON   = timeout $(INTEGRATION_TIMEOUT) $(PYTHON)

# Each step keeps its log and exit status beside its report and never
# stops make, so that the report can name every step that failed.
INTEGRATION_STEP = $(INTEGRATION_WORK)/$(@:integration-%=%)
INTEGRATION_KEEP = > $(INTEGRATION_STEP).log 2>&1; echo $$? > $(INTEGRATION_STEP).status

.PHONY: final-integration integration-inputs $(INTEGRATION_STEPS:%=integration-%)

final-integration: $(INTEGRATION_STEPS:%=integration-%)
	$(PYTHON) scripts/integration/report.py --work $(INTEGRATION_WORK) --parts "$(INTEGRATION_STEPS)" \
	  --config $(CONFIG) --inputs "$(INTEGRATION_INPUTS)" --report $(INTEGRATION_REPORT)

# A missing input fails here, before any step runs
integration-inputs:
	rm -rf $(INTEGRATION_WORK) $(INTEGRATION_REPORT)
	mkdir -p $(INTEGRATION_WORK)
	missing=0; \
	for file in $(INTEGRATION_INPUTS); do \
	  if [ ! -s $$file ]; then echo "final-integration: missing input $$file"; missing=1; fi; \
	done; \
	exit $$missing

# ============================================================================
# Hand-off abstract and netlist
# ============================================================================

integration-lef: integration-inputs
	$(INTEGRATION_PYTHON) scripts/integration/lef.py --lef $(VIEWS_DIR)/$(VIEWS_NAME).lef$(call level_option,--macro ) \
	  --report $(INTEGRATION_STEP).rpt $(INTEGRATION_KEEP)

integration-netlist: integration-inputs
	INTEGRATION_NETLIST=$(VIEWS_DIR)/$(VIEWS_NAME).v$(call level_option,DESIGN_NAME=) \
	  INTEGRATION_LEFS="$(VIEWS_PLATFORM)/lef/sg13g2_tech.lef $(VIEWS_PLATFORM)/lef/sg13g2_stdcell.lef" \
	  INTEGRATION_SRAM_LEFS=$(INTEGRATION_SRAM_LEFS) \
	  INTEGRATION_REPORT=$(INTEGRATION_STEP).rpt INTEGRATION_PORTS=$(INTEGRATION_STEP).ports \
	  $(INTEGRATION_OPENROAD) scripts/integration/layout.tcl $(INTEGRATION_KEEP)

# ============================================================================
# Final database and GDS
# ============================================================================

integration-layout: integration-inputs
	INTEGRATION_DB=$(FINAL_DB) INTEGRATION_REPORT=$(INTEGRATION_STEP).rpt \
	  INTEGRATION_PORTS=$(INTEGRATION_STEP).ports \
	  $(INTEGRATION_OPENROAD) scripts/integration/layout.tcl $(INTEGRATION_KEEP)

integration-gds: integration-inputs
	timeout $(INTEGRATION_TIMEOUT) klayout -b -r scripts/integration/gds.py -rd gds_file=$(INTEGRATION_GDS) \
	  -rd lef_file=$(VIEWS_DIR)/$(VIEWS_NAME).lef$(call level_option,-rd design=) -rd map_file=$(INTEGRATION_LAYER_MAP) \
	  -rd rules_file=$(INTEGRATION_RULES) -rd threads=$(INTEGRATION_THREADS) \
	  -rd report_file=$(INTEGRATION_STEP).rpt $(INTEGRATION_KEEP)

# ============================================================================
# Timing, by corner
# ============================================================================

$(INTEGRATION_CORNERS:%=integration-clocks_%): integration-clocks_%: integration-inputs
	$(INTEGRATION_ENV) VIEWS_CORNER=$* INTEGRATION_SPEF=$(INTEGRATION_SIGNOFF)/$(INTEGRATION_CORNER_$*).spef \
	  INTEGRATION_REPORT=$(INTEGRATION_STEP).rpt \
	  $(INTEGRATION_OPENROAD) scripts/integration/clocks.tcl $(INTEGRATION_KEEP)

# The model as write_timing_model gives it, against the hand-off model
$(INTEGRATION_CORNERS:%=integration-arcs_%): integration-arcs_%: integration-inputs
	( $(INTEGRATION_ENV) VIEWS_CORNER=$* INTEGRATION_LIB=$(abspath $(INTEGRATION_STEP)).lib \
	    $(INTEGRATION_OPENROAD) scripts/integration/model.tcl && \
	  $(INTEGRATION_PYTHON) scripts/integration/arcs.py --uncorrected $(INTEGRATION_STEP).lib \
	    --handoff $(VIEWS_DIR)/$(VIEWS_NAME)_$*.lib --corner $* --report $(INTEGRATION_STEP).rpt ) $(INTEGRATION_KEEP)

$(INTEGRATION_CORNERS:%=integration-spef_%): integration-spef_%: integration-inputs
	$(INTEGRATION_PYTHON) scripts/integration/spef.py --views $(VIEWS_DIR)/$(VIEWS_NAME)_$*.spef \
	  --signoff $(INTEGRATION_SIGNOFF)/$(INTEGRATION_CORNER_$*).spef --corner $* \
	  --report $(INTEGRATION_STEP).rpt $(INTEGRATION_KEEP)
