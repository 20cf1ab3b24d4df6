# ============================================================================
# views.mk
# Hand-off views of the routed block
# ============================================================================

FLOW_HOME ?= /opt/orfs/flow
PDK_ROOT  ?= /opt/pdk

VIEWS_RESULTS    ?= $(FLOW_RESULTS)
VIEWS_DB         ?= $(VIEWS_RESULTS)/6_final.odb
VIEWS_GDS        ?= $(VIEWS_RESULTS)/6_final.gds
VIEWS_DIR        ?= build/views$(if $(filter goshenite,$(LEVEL)),,-$(LEVEL))
VIEWS_THREADS    ?= 2
VIEWS_PLATFORM   = $(FLOW_HOME)/platforms/ihp-sg13g2
VIEWS_SRAM_LIBS  = $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/lib

# Parasitics are extracted from the routed database. A trial on a database
# that is not routed yet takes VIEWS_PARASITICS=placement.
VIEWS_PARASITICS ?= extract

# Every view, its cell and its top module take the name of the level. The
# ECO level replaces goshenite in place, so its views keep that name.
VIEWS_NAME    = $(if $(filter goshenite_eco1,$(LEVEL)),goshenite,$(LEVEL))
VIEWS_CORNERS = slow fast
VIEWS_MODES   = func shift
VIEWS_FILES   = $(VIEWS_NAME).gds $(VIEWS_NAME).lef $(VIEWS_NAME).v $(VIEWS_NAME)_power.v \
                $(foreach corner,$(VIEWS_CORNERS),$(VIEWS_NAME)_$(corner).lib $(VIEWS_NAME)_$(corner).spef) \
                $(foreach mode,$(VIEWS_MODES),$(foreach corner,$(VIEWS_CORNERS),$(mode)_$(corner).sdc))

# The checks take goshenite when no level is named, so this option is left
# empty for goshenite and its commands stay as released.
level_option = $(if $(filter goshenite,$(VIEWS_NAME)),, $(1)$(VIEWS_NAME))

VIEWS_ENV = DESIGN_NAME=$(VIEWS_NAME) \
            PROJECT_ROOT=$(CURDIR) \
            CONSTRAINTS_DIR=$(CONSTRAINTS_DIR) \
            PLATFORM_DIR=$(VIEWS_PLATFORM) \
            SRAM_LIB_DIR=$(VIEWS_SRAM_LIBS) \
            RCX_RULES=$(VIEWS_PLATFORM)/rcx_patterns.rules \
            VIEWS_DB=$(abspath $(VIEWS_DB)) \
            VIEWS_DIR=$(abspath $(VIEWS_DIR)) \
            VIEWS_PARASITICS=$(VIEWS_PARASITICS)

VIEWS_OPENROAD = $(VIEWS_ENV) openroad -no_init -no_splash -threads $(VIEWS_THREADS) -exit

.PHONY: views views-models views-compare

views: $(addprefix $(VIEWS_DIR)/,$(VIEWS_FILES))

$(VIEWS_DIR)/logs:
	mkdir -p $@

# ============================================================================
# Layout
# ============================================================================

$(VIEWS_DIR)/$(VIEWS_NAME).gds: $(VIEWS_GDS) | $(VIEWS_DIR)/logs
	cp $< $@

# The abstract is written beside its target and moved there only once the
# check has passed, so that a failed LEF is never taken as up to date.
$(VIEWS_DIR)/$(VIEWS_NAME).lef: $(VIEWS_DB) flow/views_lef.tcl flow/geometry.tcl scripts/check_lef.py | $(VIEWS_DIR)/logs
	VIEWS_LEF=$(abspath $@).new $(VIEWS_OPENROAD) -log $(VIEWS_DIR)/logs/lef.log flow/views_lef.tcl
	openroad -python -exit scripts/check_lef.py --db $(VIEWS_DB) --lef $@.new \
	  --report $(VIEWS_DIR)/logs/check_lef.rpt
	mv $@.new $@

$(VIEWS_DIR)/$(VIEWS_NAME).v $(VIEWS_DIR)/$(VIEWS_NAME)_power.v &: $(VIEWS_DB) flow/views_netlist.tcl | $(VIEWS_DIR)/logs
	$(VIEWS_OPENROAD) -log $(VIEWS_DIR)/logs/netlist.log flow/views_netlist.tcl

# ============================================================================
# Parasitics
# ============================================================================

$(VIEWS_DIR)/$(VIEWS_NAME)_%.spef: $(VIEWS_DB) flow/views_spef.tcl flow/views_design.tcl | $(VIEWS_DIR)/logs
	VIEWS_CORNER=$* $(VIEWS_OPENROAD) -log $(VIEWS_DIR)/logs/spef_$*.log flow/views_spef.tcl

# ============================================================================
# Constraints
# ============================================================================

# One file for each mode and corner, because the port delays carry the
# corner's mean clock arrival. Each is read alone in a fresh OpenSTA
# session before it takes its place.
VIEWS_SDC_INPUTS = $(VIEWS_DB) $(VIEWS_DIR)/$(VIEWS_NAME).v flow/views_sdc.tcl flow/views_design.tcl \
                   scripts/check_views_sdc.py

# The constraint files of each mode, as sign-off reads them
VIEWS_SOURCES_func  = $(LEVEL_CONSTRAINTS)/func.sdc constraints/regfile.sdc
VIEWS_SOURCES_shift = $(LEVEL_CONSTRAINTS)/shift.sdc

define views_sdc
	VIEWS_MODE=$(1) VIEWS_CORNER=$* VIEWS_SDC=$(abspath $@).new VIEWS_SOURCES="$(VIEWS_SOURCES_$(1))" \
	  $(VIEWS_OPENROAD) -log $(VIEWS_DIR)/logs/sdc_$(1)_$*.log flow/views_sdc.tcl
	$(PYTHON) scripts/check_views_sdc.py --mode $(1) --corner $* --sdc $@.new \
	  --views $(VIEWS_DIR) --platform $(VIEWS_PLATFORM) --sram-libs $(VIEWS_SRAM_LIBS) \
	  --threads $(VIEWS_THREADS) --work $(VIEWS_DIR)/logs/check_sdc_$(1)_$*$(call level_option,--design ) --source $(VIEWS_SOURCES_$(1))
	mv $@.new $@
endef

$(VIEWS_DIR)/func_%.sdc: $(VIEWS_SOURCES_func) $(VIEWS_DIR)/$(VIEWS_NAME)_%.spef $(VIEWS_SDC_INPUTS) | $(VIEWS_DIR)/logs
	$(call views_sdc,func)

$(VIEWS_DIR)/shift_%.sdc: $(VIEWS_SOURCES_shift) $(VIEWS_DIR)/$(VIEWS_NAME)_%.spef $(VIEWS_SDC_INPUTS) | $(VIEWS_DIR)/logs
	$(call views_sdc,shift)

# ============================================================================
# Timing models
# ============================================================================

# Each model is written from the corner's hand-off constraints of function
# mode, and kept once its pins and arcs match the netlist.
$(VIEWS_DIR)/$(VIEWS_NAME)_%.lib: $(VIEWS_DIR)/$(VIEWS_NAME)_%.spef $(VIEWS_DIR)/func_%.sdc $(VIEWS_DIR)/$(VIEWS_NAME).v \
    flow/views_timing.tcl flow/views_design.tcl scripts/check_views_lib.py $(CONFIG) | $(VIEWS_DIR)/logs
	VIEWS_CORNER=$* VIEWS_LIB=$(abspath $@).new \
	  $(VIEWS_OPENROAD) -log $(VIEWS_DIR)/logs/timing_$*.log flow/views_timing.tcl
	$(PYTHON) scripts/check_views_lib.py --lib $@.new --netlist $(VIEWS_DIR)/$(VIEWS_NAME).v \
	  --sdc $(VIEWS_DIR)/func_$*.sdc --config $(CONFIG) --report $(VIEWS_DIR)/logs/check_lib_$*.rpt$(call level_option,--design )
	mv $@.new $@

# Models against the flat netlist and a sign-off output of the same layout,
# which make views does not run because sign-off comes after it
VIEWS_SIGNOFF ?= $(SIGNOFF_OUT)

views-models: $(addprefix $(VIEWS_DIR)/,$(VIEWS_FILES))
	for corner in $(VIEWS_CORNERS); do \
	  $(PYTHON) scripts/views_models.py --views $(VIEWS_DIR) --corner $$corner --signoff $(VIEWS_SIGNOFF) \
	    --platform $(VIEWS_PLATFORM) --sram-libs $(VIEWS_SRAM_LIBS) --threads $(VIEWS_THREADS) \
	    --work $(VIEWS_DIR)/logs/models_$$corner$(call level_option,--design ) | tee $(VIEWS_DIR)/logs/models_$$corner.rpt; \
	  test $${PIPESTATUS[0]} -eq 0 || exit 1; \
	done

# ============================================================================
# Comparison
# ============================================================================

# The ECO level replaces goshenite in place, so its abstract, ports and
# model pins must equal those of goshenite's views.
VIEWS_BASE_DIR ?= build/views

# The speed grade is placed at goshenite's site, so its abstract must equal
# goshenite's but for the cell name.
VIEWS_SITE_REFERENCE ?= build/views/goshenite.lef

.PHONY: views-site
views-site: $(VIEWS_DIR)/$(VIEWS_NAME).lef
	$(PYTHON) scripts/compare_site.py $(VIEWS_SITE_REFERENCE) goshenite $< $(VIEWS_NAME) \
	  | tee $(VIEWS_DIR)/logs/site.rpt; test $${PIPESTATUS[0]} -eq 0

views-compare: $(addprefix $(VIEWS_DIR)/,$(VIEWS_FILES))
	$(PYTHON) scripts/compare_views.py $(VIEWS_BASE_DIR) $(VIEWS_DIR) | tee $(VIEWS_DIR)/logs/compare.rpt; \
	  test $${PIPESTATUS[0]} -eq 0
